ECO run eco_slice_002: the slice trial on the base of run slice_011
===================================================================

The slice trial of run eco_slice_001 (the same RTL patch,
``eco/trials/slice_trial/``) was made again on the slice of run slice_011,
whose hold repair differs from slice_010's and whose spare modules stand in
the same places. Method, patch and the checks seen to fail are those of
``runs/eco_slice_001.rst``. The layout is commit ``7de34c3``.

Commands
--------

::

    make slice-trial-eco THREADS=4
    signoff run signoff/slice_trial.toml --only logic,layout,decks,timing -j 4 --out build/so_slice_trial

The make call took 1 min 37 s from the RTL patch to the GDS, with a top
sign-off run beside it. The patch took 14 spares again, on modules 3 (7
cells), 7 (6) and 8 (1):

::

    eco: 294 spares in 14 modules, 0 flops on another clock, free by master:
    eco: 26 nets changed their pins, 14 of them new
    eco: routed overflow 0.0 edges 0 violations 0 setup 3.8330993652343746 hold 3.955917358398437 tns 0.0
    eco: all 71941 instances as in the base
    eco: 26 nets rerouted, 0 of them with unchanged pins

Results
-------

The sign-off run left out only the function group, and took 13 min 40 s
beside the top's whole run:

::

    SIGNOFF PARTIAL slice_trial (not signed off): 22 passed; not applicable: antenna; not run: lock, design,
    bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check of the run passed: frozen, equiv, rtl, structure, crossings, size,
placement, macros, grid, routing, power, ir, drc (258 rules), lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 26
   * - base_layers, pins, pin_order, outline
     - 0 changes each

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Base (slice_011 whole run)
     - ECO, sign-off
   * - setup, func, SS
     - 52.115
     - 52.111
   * - hold, func, SS
     - 24.651
     - 24.651
   * - setup, func, FF
     - 153.546
     - 153.546
   * - hold, func, FF
     - 9.31
     - 9.31
   * - setup, shift, SS / FF
     - 4620.397 / 4776.612
     - 4620.41 / 4776.616
   * - hold, shift, SS / FF
     - 24.651 / 9.31
     - 24.651 / 9.31

The worst setup path of both is ``result_data[24]``, which the patch does not
touch; the 4 fs between them lie in the rerouted neighbourhood. Flat timing
was not run on the ECO layout in this run. It was run later, with the same
ECO layout at all eight instances under the top of release 1.3.1 (flat run
flat_010, ``runs/flat_010.rst``): FLAT PASS, setup +78.6 ps at SS and hold
+8.3 ps at FF, against +78.2 ps and +8.3 ps for the base (flat_009), with no
slice port value moving by more than 1.1 ps and ``stall`` unchanged.

Layers that changed
-------------------

A comparison of the NETS sections of the base's and the ECO's DEF (``python3 scripts/def_net_layers.py`` on both DEFs) finds 26 nets whose wiring differs,
exactly the 26 rerouted nets. Their wiring lies on M1 to M6 and the vias V1
to V5 (VIA12 to VIA56). M7 and above carry no signal wiring in the slice.

Not checked
-----------

The function group was left out, as in eco_slice_001, and the trial's own
behaviour was not simulated; ``rtl`` proves the layout equal to the trial's
RTL.
