Slice run 009: a shorter tree and hold paid at its causes
=========================================================

Release 1.1 placed 6,021 hold buffers in each slice for 3,986 flops, and the
tree reached the flops after 7 levels and 221.4 ps at SS. The hold buffers of
that layout were classed by the endpoint they protect
(``runs/hold_classes_r11.txt``, written by ``make sizes``): 2,141 on scan hops,
1,697 ahead of bank inputs, 1,073 between flops and 1,030 behind input ports.
This run takes each class at its cause. The layout is commit ``f9b1095``.

Causes
------

* **The clock gates set the depth of the tree.** Half of the flops sit behind
  one of 28 RVT ``ICGx1`` gates, and the tree builder balances the free flops
  to the gated ones. The gate took 38 ps at SS and its own subtree three more
  levels, so the free flops got seven levels too. SLVT tree buffers alone
  brought the mean (at global route) from 238.9 to 215.0 ps. With the gates on
  the SLVT ``ICGx2`` the tree fell to 4 or 5 levels and 183.7 ps.
* **Scan hops crossed clock leaves.** The chains were stitched by location
  before the tree existed. A hop between two leaves carries their skew and the
  derates of both branches, while a hop on one leaf meets hold on the flop's
  own clock-to-output by about 4 ps at FF. After the tree is built, each chain
  is now ordered leaf by leaf (``flow/common/scan_order.tcl``). That keeps 126
  leaf changes on the two chains and cut the scan-hop buffers from 1,488 to
  150 in the same layout.
* **The banks took their clock with the flops.** The macros want 50 ps of hold
  at every corner. Their bank buffers (``BUFx4``) hung on a net four levels
  above the leaves and drove 50 to 150 um of wire, so the banks were clocked
  only 10 to 25 ps ahead of the flops at FF. The bank pins have at least 98 ps
  of setup slack at SS, so each bank now gets a ``BUFx12f`` SLVT buffer beside
  its pin, fed two levels below the port.
* **Hold was paid with plain buffers.** The dont-use list bars the kit's delay
  cells with the other weak cells. Hold repair now frees ``HB1xp67`` to
  ``HB4xp67`` and bars them again afterwards, and the router reached their pins
  at global and detailed route with no violation. On the release 1.1 tree
  alone they cut the slice's hold buffers from 6,021 to 3,995 cells.

The flow's timer removes common clock path pessimism as sign-off does.
``sta::crpr_enabled`` reads 1, nothing in the flow turns it off, and every path of
the final hold report carries the credit (19.4 ps on the lane 1 scan hop
``key_sketch[57]`` to ``key_sketch[59]`` at FF, which would miss by 15.3 ps
without it). The repair therefore does not pay for clock path that both ends
share.

Attempts
--------

Each attempt ran from the placed and stitched slice of release 1.1 to global
route or to the final layout, at fixed threads. The figures are the flow's own
(mean register arrival at SS on global routes, or extracted for the final
layout). None of these scratch layouts was committed. The last row is this run.

.. list-table::
   :header-rows: 1

   * - Change
     - Mean at SS
     - Hold buffers
   * - release 1.1 tree, global route
     - 238.9 ps
     - 6,021
   * - SLVT tree buffers
     - 215.0 ps
     - 7,013
   * - clusters of 40 sinks and 60 um, 200 um between buffers (LVT)
     - 246.2 ps
     - 6,953
   * - ``-clone_clock_gates`` (no gate was copied)
     - 238.9 ps
     - 6,021
   * - SLVT, sink slew 62 ps
     - 221.8 ps
     - 5,879
   * - SLVT, clusters up to 90 um
     - 217.8 ps
     - 6,064
   * - SLVT, 90 um, gates on ``ICGx2`` SLVT
     - 183.7 ps
     - 5,841
   * - the same with delay cells, final
     - 166.1 ps
     - 3,992
   * - delay cells on the release 1.1 tree
     - 238.1 ps
     - 3,995
   * - the same as the final row above, chains ordered by leaf, final
     - 166.9 ps
     - 2,777
   * - bank buffers ``BUFx12f`` on the root's own net, final
     - 174.4 ps
     - 1,906
   * - banks from a root of their own, buffers at the pins, final
     - 161.3 ps
     - 2,468
   * - banks from a root of their own, buffers at that root, final
     - 160.6 ps
     - 2,059
   * - banks from two row drivers, final
     - 160.5 ps
     - 3,408
   * - ``BUFx24`` in the tree's cell list, final
     - 179.1 ps
     - 1,869
   * - tree skew bound 14 or 10 ps in place of 20, final
     - 179.1 ps
     - 2,644
   * - **bank buffers two levels below the port, final (this run)**
     - **161.2 ps**
     - **2,417**

The bank buffers on the root's own net gave the fewest hold buffers but slowed
every leaf by 7 ps. Buffers placed at a separate root drove 150 um of wire
each, and key bank 0 saw a clock slew of 153.6 ps. Row drivers shared one long
wire among the banks of a row and clocked them latest of all.

Hold buffers by class
---------------------

From ``make sizes`` on the final layouts (the release 1.1 column is
``runs/hold_classes_r11.txt``).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (slice_008)
     - This run
   * - bank inputs
     - 1,697
     - 707
   * - scan hops
     - 2,141
     - 194
   * - port registers at slice inputs
     - 1,030
     - 551
   * - slice output ports
     - 33
     - 123
   * - reset and removal
     - 47
     - 56
   * - flop-to-flop
     - 1,073
     - 786
   * - all
     - 6,021
     - 2,417

The class script stops on a hold buffer that fits no class. It was run on two
bad copies of the release 1.1 slice. With ``hold4917``'s input moved to a
tie cell's net, ``make sizes`` ended with exit code 2 and wrote no table::

   Error: count_cells.tcl, 249 sizes: 5 hold buffers of slice final fit no class, first hold4917 (starts: constant; ends: register)

With the DEF's ``NETS`` section deleted, it ended with ``sizes: hold buffer
hold10000 of slice final has nothing on pin A``.

Of the 2,417, 2,334 are delay cells. The output ports gained hold buffers
because the shorter tree now launches them earlier against their zero minimum
budget.

Sign-off
--------

``signoff run signoff/slice.toml --record`` on ``f9b1095`` passed every check.

.. code-block:: text

   figures: synth_cells=18447 die_area_um2=18848 core_area_um2=18259 cell_area_um2=3512
     wire_length_um=1.9458e+05 power_mw=68.656 period_ns=0.889 setup_slack_ns=0.044167
     hold_slack_ns=0.008774 timed_endpoints=17378 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (slice_008)
     - This run
   * - mean clock latency, SS
     - 221.4 ps
     - 161.3 ps
   * - mean clock latency, FF
     - 133.2 ps (the flow's reading of the same parasitics)
     - 106.1 ps
   * - clock skew
     - 18.0 ps
     - 24.2 ps
   * - setup slack, SS
     - +58.4 ps
     - +44.2 ps
   * - hold slack, FF
     - +9.1 ps
     - +8.8 ps
   * - power at SS
     - 69.08 mW
     - 68.66 mW
   * - logic power (power less the macros' 60.09 mW)
     - 8.99 mW
     - 8.57 mW
   * - clock tree power
     - 1.65 mW
     - 1.69 mW
   * - placed cells
     - 27,187
     - 23,474
   * - utilization
     - 52.5%
     - 50.5%
   * - static IR drop
     - 0.320%
     - 0.363%

The skew rose from 18.0 to 24.2 ps, against the aim of keeping it at 18.0 ps
or less. Four attempts on the layout of this run, each judged by sign-off's
``clocks`` check on its own final layout (``--only parasitics,clocks``),
found none that keeps the latency under 170 ps:

.. list-table::
   :header-rows: 1

   * - Change to this run
     - Skew
     - Mean latency at SS
     - Hold buffers
   * - tree skew bound 14 or 10 ps in place of 20 (the same tree both times)
     - not judged
     - 179.1 ps (flow)
     - 2,644
   * - tree evened out after the bank buffers (``repair_clock_tree -max_skew 12``)
     - 21.5 ps
     - 162.8 ps
     - 2,390
   * - skew bound 15 ps, sink clusters up to 60 um
     - 29.7 ps
     - 183.4 ps
     - 2,507
   * - sink slew 40 ps in place of 50
     - 30.8 ps
     - 160.0 ps
     - 2,600

The free flops reach their leaves through three or four buffers and the
gated flops through the gate and one or two, so the builder balances
branches of different make-up within its 20 ps bound, where the release 1.1
tree gave every branch the same seven levels. The best figure, 21.5 ps, came
from evening out the tree after it was built; it also left the flow's final
hold at +0.2 ps. This run keeps 24.2 ps. The clock tree's power rose by 0.04 mW with its SLVT cells, and the logic
power fell by 0.42 mW with the buffers that went. Utilization fell from 52.5%
to 50.5% against the 53% target, because the outline is frozen and 3,700 cells
went.

Not checked here
----------------

DRC ran on 42 of the die's 210 windows, as sign-off chooses for a block of
this size. The SRAMs have typical views only, so the bank paths, power and IR
drop are estimates.
