Indexer run 020: the top's logic power back under release 1.1's
===============================================================

Release 1.3's top (run indexer_019) drew 18.19 mW of logic power at SS, over
release 1.1's 17.17 mW, which release 1.2 met with 17.00 mW. This run finds
the cause, changes the top's flow in two ways, and builds the top again over
the unchanged slice of run slice_011 (its DEF and views rebuilt to the same
bytes). The layout is commit ``1935173``; commit ``fc534b7`` records its
sign-off figures and is the release commit of ``runs/release_005.rst``.

Cause
-----

Release 1.2 was built again from its tag ``v1.2`` (commit ``9226a0d``) in a
clean clone, to GDS at both levels, and its top was given the same power run
as release 1.3's (``signoff run signoff/indexer.toml --only power`` on each
layout, its own ``--out``). It read 273.00 mW, 17.00 mW of logic, with clock,
sequential, combinational and leakage power of 4.68, 7.38, 4.94 and 1.43 mW:
the figures of release 1.2's record. Sign-off's ``power/instances.tsv`` of
both runs, summed by cell class:

.. list-table:: Logic power at SS by class (mW), sustained workload
   :header-rows: 1

   * - Class
     - Release 1.2 (rebuilt)
     - indexer_019
     - This run
   * - clock cells, SLVT (count)
     - 4.30 (509)
     - 5.16 (559)
     - 4.36 (476)
   * - clock cells, LVT (count)
     - 0.35 (57)
     - 0.37 (53)
     - 0.22 (42)
   * - logic, LVT
     - 2.81
     - 2.36
     - 3.34
   * - logic, SLVT (count)
     - 2.02 (7,557)
     - 2.60 (8,525)
     - 1.14 (3,875)
   * - registers
     - 7.41
     - 7.47
     - 7.39
   * - hold buffers (count)
     - 0.11 (4,551)
     - 0.13 (5,828)
     - 0.11 (4,818)
   * - spare cells (flops)
     - none
     - 0.12 (94)
     - 0.08 (62)
   * - leakage, all classes
     - 1.43
     - 1.55
     - 1.18
   * - total
     - 17.00
     - 18.19
     - 16.64

The register tree of ``core_clk`` held 92 ``BUFx12f`` in indexer_019 against
19 in release 1.2 (1.02 mW against 0.28 mW), and the top's mean latency was
24.8 ps longer. 32 of the 94 spare flops stood in the modules between the
slice rows, 146 to 192 um from any other register, where the channel holds
only repeaters. The tree builder gave them branches of their own and, to
balance those within its skew bound, padded the rest of the tree.

Changes
-------

* **Far spare flops out** (``flow/common/spares.tcl``, ``drop_far_spare_flops``,
  called in ``flow/indexer/place.tcl``). Once the pool is legalized, a module
  with no register within 60 um of the centre of its other cells loses its
  two flops. 16 modules, all between the slice rows, lost 32 flops; 62 stay
  (48 needed). The slice keeps all its flops.
* **Threshold recovery** (``flow/indexer/thresholds.tcl``, called in the
  finish stage). SLVT logic cells move to LVT, most slack first, where the
  setup slack through the cell and through its inputs' drivers stays over
  25 ps in the router's timing; a last pass takes back the swaps that later
  ones pushed under the margin (coupling and slew reach beyond the cell). Cells
  on paths into or out of a slice, clock cells, spares and held cells stay.

First variant, and the check that it failed
-------------------------------------------

The first build (commit ``efb6455``, its own build folder; ``indexer_020_first``
in ``runs/runs.csv``) chose the modules
without flops at their sites, before legalization. Its top read 273.06 mW
(17.06 mW of logic, clock 4.61 mW), setup +77.5 ps and hold +8.3 ps
(``--only power`` and ``--only slack,clocks,electrical``), and its recovery
moved 4,669 cells. But legalization had put three of its 19 flop-less modules
(24, 42 and 46) into the strip's top rows beside registers, so the rule was
broken as built. ``make sizes`` on that layout, with the pool check as it now
stands, failed::

    spares, indexer final: FAIL spares/modules: 47 modules, 47 ties, 16 without flops (nearest register 1.1 um, over 60 um needed), incomplete: 24 42 46

Commit ``1935173`` takes the flops out after legalization instead.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, both corners)
     - indexer_019
     - This run
   * - tree: chain buffers, top mean at SS and FF
     - 6
     - 12 (all SLVT), 430.7 ps and 287.1 ps
   * - global route: setup, TNS, hold
     - -44.6 ps, -1,754.5 ps, +3.4 ps
     - -22.7 ps, -58.3 ps, +3.5 ps
   * - global route: cells
     - 47,870
     - 46,572
   * - threshold recovery
     - none
     - 3,495 cells to LVT, 447 kept for slack (126 of them taken back), 3,428 kept on slice paths
   * - final: setup, TNS, hold
     - +31.7 ps, 0.0 ps, +2.8 ps
     - +24.0 ps, 0.0 ps, +3.7 ps

From the placement to the GDS the flow took 16 min at 8 threads, 5 min of it
in the finish stage, which the recovery lengthens.

Sign-off figures
----------------

``signoff run signoff/indexer.toml --only timing,placement,routing,power
--record`` (its own ``--out``): 11 checks passed (placement, parasitics,
electrical, slack, corners, power, routing, constrained, clocks, exceptions,
sdc), and the figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - indexer_019
     - This run
   * - power at SS; logic (less 256 mW for the slices)
     - 274.19; 18.19 mW
     - 272.64; 16.64 mW
   * - clock, sequential, combinational, leakage power
     - 5.55, 7.55, 5.09, 1.55 mW
     - 4.61, 7.44, 4.59, 1.18 mW
   * - setup, hold (worst of both modes and corners)
     - +90.4 ps, +8.6 ps
     - +78.3 ps, +8.3 ps
   * - mean clock latency of ``core_clk`` at SS, skew
     - 462.1 ps, 23.2 ps
     - 435 ps, 20 ps (sign-off gives both to the picosecond)
   * - cell area
     - 7,140.0 um2
     - 7,003.0 um2
   * - wire length
     - 682,541 um
     - 675,539 um

Pool and hold buffers (``make sizes``)
--------------------------------------

::

    spares, indexer final: PASS spares/count: 955 spares in 47 modules, 2.12% of 45094 placed cells (at least 1.0%), 62 flops (at least 48)
    spares, indexer final: PASS spares/modules: 47 modules, 47 ties, 16 without flops (nearest register 146.4 um, over 60 um needed), incomplete:
    spares, indexer final: PASS spares/distance: farthest cell 45.0 um from a module (load_slew20914), at most 50 um
    spares, indexer final: PASS spares/class: within 60 um of u_apb u_bridge u_sequencer u_drain (1603 cells): flops 54/32, ao22 54/32, xor 81/16, nor 81/19, nand 81/18, inv 81/16, buf 27/2

The top places 45,157 cells besides its spares (46,247 in indexer_019), with
4,736 hold buffers (5,935); the whole design 234,541 and 26,712
(``runs/hold_classes_r13.txt`` keeps indexer_019's table).

What this leaves
----------------

* The recovery spends slack that a later metal-only fix might have used. The
  top trial's patch on this base put 14.4 fF on a register's output and read
  -34.6 ps of setup in the flow's own report of the ECO layout, where the same
  patch on indexer_019 read +33.7 ps. Sign-off read that layout at +78.3 ps
  (``runs/eco_indexer_003.rst``), so the flow's report is about 50 ps more
  pessimistic there, as on the base.
* The slice was not changed: its tree keeps every spare flop, and its power
  (8.66 mW) is under its own bars.
