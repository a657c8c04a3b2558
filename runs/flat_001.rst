Flat run 001: both levels at all eight slices, top wires estimated
==================================================================

This is the first flat timing run of the indexer. It reads the slice's final
netlist and its extracted SS and FF parasitics from the slice's whole
sign-off run, links them under every ``u_slice`` instance of the top, and
times the flat design with the indexer constraints of both modes. The top was
not yet routed, so its netlist and parasitics come from its global-route
database (``make flat-timing-estimated``), with the wires estimated from the
global routes. Every figure below therefore rests on estimated top wires and
is an estimate. The slice macros keep their typical-only Liberty with the
10% derate of the slice constraints.

Each mode and corner runs in a session of its own, in about 25 s and under
1 GB. Setup is judged at SS and hold at SS and FF.

Slice ports
-----------

Every port group meets at every instance, in both modes. The slack of a group
at an instance is that of the worst path through any of its pins.

.. list-table:: Worst flat slack of each port group, functional mode
   :header-rows: 1

   * - Port group
     - Worst setup, SS
     - Worst hold, SS and FF
   * - ``key_write``, ``key_pair``
     - +258.3 ps (u_slice7)
     - +94.5 ps (u_slice2)
   * - ``broadcast_data``
     - +261.2 ps (u_slice4)
     - +86.3 ps (u_slice2)
   * - ``command_*``
     - +278.1 ps (u_slice4)
     - +67.3 ps (u_slice2)
   * - ``drain_ready``
     - +207.4 ps (u_slice7)
     - +89.4 ps (u_slice1)
   * - ``core_rst_n``
     - +336.2 ps (u_slice7)
     - +92.2 ps (u_slice1)
   * - ``result_*``
     - +221.3 ps (u_slice6)
     - +42.4 ps (u_slice5)
   * - ``drain_valid``, ``drain_mask``, ``drain_offset``
     - +245.5 ps (u_slice6)
     - +54.0 ps (u_slice1)
   * - ``stall``
     - +305.3 ps (u_slice6)
     - +52.7 ps (u_slice0)

In the shift mode the scan links between the top's ports and the slices have
at least 4,908 ps of setup slack and 71.1 ps of hold slack (``scan_in`` of
u_slice0).

Budget ranges
-------------

For every path the script also finds the outside budgets at which both sides
would meet: at least the share that the top's wire uses, and at most what the
slice's own path leaves. The table intersects these ranges over all paths of
all eight instances. The budget today is 444.5 ps late and 0 ps early on every
port.

.. list-table:: Late budget ranges at SS
   :header-rows: 1

   * - Port group
     - Top uses up to
     - Slice allows up to
     - Middle of the range
   * - ``key_write``, ``key_pair``
     - 373.1 ps
     - 604.6 ps
     - 489.0 ps
   * - ``broadcast_data``
     - 391.1 ps
     - 635.2 ps
     - 513.0 ps
   * - ``command_*``
     - 378.4 ps
     - 614.4 ps
     - 496.5 ps
   * - ``drain_ready``
     - 306.3 ps
     - 501.8 ps
     - 404.0 ps
   * - ``core_rst_n``
     - 314.6 ps
     - 641.8 ps
     - 478.0 ps
   * - ``result_*``
     - 483.9 ps
     - 664.8 ps
     - 574.5 ps
   * - ``drain_valid``, ``drain_mask``, ``drain_offset``
     - 462.1 ps
     - 667.0 ps
     - 564.5 ps
   * - ``stall``
     - 394.3 ps
     - 688.7 ps
     - 541.5 ps

The outputs ``result_*`` and ``drain_*`` do not fit their budget today. The
top's wire from the slice's south edge to the decision and drain registers in
the strip takes up to 484 ps of the period, where the budget leaves it
444.5 ps. The flat paths meet only because the slice's own output paths use
less than their half. At u_slice6 the top's side of ``result_*`` misses its
budget by 39.4 ps while the slice's side keeps 232.3 ps. The early ranges all
contain 0 (the narrowest is -8.5 to 17.6 ps, for ``result_*``), so the early
budgets can stay.

The middle of each range gives both sides the same margin. The budgets may be
revised only once, so they should be revised from the run on the routed top,
not from these estimates.

Whole design
------------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +54.0 ps
     - +19.7 ps
   * - func, FF
     - +226.9 ps
     - +7.8 ps
   * - shift, SS
     - -3,319.0 ps (3 endpoints)
     - +19.7 ps
   * - shift, FF
     - -3,229.7 ps (3 endpoints)
     - +7.8 ps

Every other endpoint meets. The worst setup path ends in the top's index
port (``u_index.skid[0][4]``) and the worst hold path in its count adder
(``u_decision.pair_sum[0][1][4]``). Inside the slices the worst hold at FF is
8.8 ps at every instance (the scan input of ``u_select.held_below[2]``),
the same as in the slice's own sign-off. The three failing endpoints are the
ready and valid outputs. The shift
constraints bound the raw reset inputs with ``set_max_delay 889``, and that
bound also runs through the gates that force ``query_ready``, ``key_ready``
and ``index_valid`` low, where the outputs carry 4,000 ps of output delay:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: key_ready (output port clocked by core_clk)
   Path Group: path delay
                      208.0   data arrival time
               889.0  889.0   max_delay
              -4000.0 -3111.0   output external delay
                     -3319.0   slack (VIOLATED)

In the functional mode the same bound leaves 534 ps after the 355 ps output
delay, so it passes there. The fix belongs in the shift constraints, for
example by bounding the reset inputs only up to registers. The top's own
sign-off will read the same path.

The indexer constraints take their port budgets from the register nearest the
mean clock arrival. On the flat design that mean counts the 31,984 slice
registers as well, and the reference became a slice register
(``u_slice4/in_broadcast[40]``), so the top's own port slacks here differ from
those of the top's sign-off. The slice boundary paths run from register to
register and do not depend on it.

Development run and cross-check
-------------------------------

The script was first run on the top's clock-tree database, with its wires
estimated from the placement. Hold then failed at 25 top registers, all in
``u_decision``, ``u_sequencer`` and ``u_drain``, before the top's hold repair
after the tree, and 63 tie nets had no parasitics. Both were gone at the
global-route database.

.. list-table::
   :header-rows: 1

   * - Top database
     - Setup, func SS
     - Hold, func FF
     - Nets without parasitics
     - Worst slice port
   * - clock tree, placement estimate
     - +10.4 ps
     - -24.9 ps (25 endpoints)
     - 63
     - hold +35.1 ps, ``result_*`` at u_slice6
   * - global route, route estimate
     - +54.0 ps
     - +7.8 ps
     - 0
     - hold +42.4 ps, ``result_*`` at u_slice5

On the clock-tree inputs OpenSTA (``sta``) timed the func SS session once for
comparison. It took 7 minutes where the place-and-route tool took 25 s.
Slacks through the ``u_slice3`` inputs agreed within 0.1 ps (``key_pair``
+341.2 ps setup and +216.5 ps hold). OpenSTA read 8.6 ps more setup slack on
``result_*`` (+223.3 against +214.7 ps), and the whole design +13.3 ps setup
and -17.0 ps hold against +10.4 and -25.1 ps. The script's timer is therefore
the more pessimistic of the two here.

Checks seen to fail
-------------------

Each check was run once on a bad input made in scratch:

- Flat timing with the core clock at 600 ps failed on 34 items, among them
  ``drain_ready`` of u_slice0 at -43.5 ps and the whole design at -278.6 ps
  (18,207 endpoints). With a missing parasitics folder every session stopped
  and the summary failed all four.
- The target check failed a slice netlist with every LVT cell renamed to SLVT
  (99.9% SLVT), an indexer report whose drop of 2.9% brought the sum to
  3.197%, and a report without the ``ir_drop_pct`` figure.
- The four-state reset test failed an RTL copy whose index port resets only
  ``index_data``: 459 samples had ``index_last`` and ``index_count`` unknown.

Other checks of the same session
--------------------------------

The four-state reset test passed with the slice as RTL and as its final
netlist. No control output was unknown from the end of the minimum reset
through the release, a core reset alone and an APB reset alone, and
``query_ready`` rose 44 core clock cycles after the APB reset was released.

The target check on the slice's final layout read 56.9% utilization against
the target of 53% (3,955.8 um² of cells with taps and 5,617.9 um² of macros
over a core of 16,816.3 um²), and 10.2% SLVT. The slice's static drop is
0.297% of its 1% share. The top's netlist of its detailed-routed database
(07:35, not yet finished) holds 23.6% SLVT cells of 54,744, close to the cap
of 25%. Its extraction stopped on six shorts left by the router, so no flat
run was made on it.

Routed top, extracted before the finish step
--------------------------------------------

Later the top's detailed-routed database (08:37) extracted without faults, so
the flat run was repeated on its netlist and parasitics, extracted with the
kit's rules as the flow's finish step does, but before fill. Every slice port
group still meets at every instance. The worst are ``drain_ready`` at
u_slice7 for setup (+254.9 ps) and ``command_*`` at u_slice2 for hold
(+50.6 ps). The late ranges moved little: ``result_*`` needs 480.5 to
668.6 ps and ``drain_*`` 462.7 to 670.7 ps, against 444.5 ps today.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +38.0 ps
     - +8.1 ps
   * - func, FF
     - +218.8 ps
     - -6.1 ps (28 endpoints)
   * - shift, SS
     - -3,302.3 ps (3 endpoints)
     - +8.1 ps

The new hold misses are 28 bits of the ``index_data`` output at FF (worst
``index_data[99]``, -6.1 ps). Their 0 ps early budget counts from the
reference register that the flat session picks among all registers, slices
included, so the top's own sign-off may read them differently. They were not
analysed further.

Not run
-------

The top's finish step and whole sign-off run had not run, so the flat run on
the sign-off files, the top's
threshold mix from its final netlist, the IR-drop sum and the floorplan check
of the final indexer layout (channel widths, pin order, chains) were not run.
