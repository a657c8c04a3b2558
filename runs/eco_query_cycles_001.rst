ECO run eco_query_cycles_001: the query time change on the release 1.3.2 top
============================================================================

The query time change (``eco/changes/query_cycles``, LAST_QUERY_CYCLES at
0x01C and ID 0x54534902) was built as a metal-only ECO of the top of release
1.3.2 (``build/indexer``, whose ``final.def`` equals that of the release run
``rel_1_3_2`` byte for byte). This record covers the stage's first runs on the
change. None of them gave a routed layout that meets the change's own limits,
so the change has not yet been signed off.

Commands
--------

::

    make query-cycles-eco THREADS=8
    signoff run signoff/indexer_query_cycles.toml --only lock,design,bench --out build/so_qc_bench2

The bench of the ECO configuration passed at RTL (16 of 16 items,
``bench_query_cycles`` 908). With the patch for the second update edge it
also passed coverage (100% of 1,383 lines and 564 branches) and mutants (29
of 30, 20 of 20 in control). The one survivor inverts the reset value of the
request synchronizer's first stage, in released logic. A second draw with
``--seed 2`` caught 26 of 30 and 18 of 20, with every survivor in released
logic.

The patch
---------

Synthesis of the patched RTL gives 41 new registers on ``core_clk`` and 21
endpoints (``word_q[2]``, ``write_data_q[0]`` and ``request_control`` on the
APB side, ``apb_prdata[1:0]`` for the ID, and ``response_data[15:0]``). The
stage maps the cones onto the spares' masters as 263 cells:

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
   * - ``SDFHx1`` (as ``DFFHQNx1``)
     - 41
   * - ``NAND2x1``, ``INVx1``, ``NOR2x1``
     - about 45 each
   * - ``AO22x1``
     - about 40
   * - ``OAI21x1``, ``AOI21x1``, ``BUFx2``
     - 10 to 15 each
   * - ``XOR2x1``, ``AOI22x1``, ``OAI22x1``
     - 1 to 3 each

The top's pool holds 62 spare flops, so the 41 flops take 21 of the 31
modules with flops, which lie along the whole strip. The patch therefore
spans about 400 um whatever the assignment does.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Stage and patch
     - Result
   * - 1
     - cones written from the cells' functions (leaf limit 64), 300 cells,
       12 gates a module, patch cells moved off spares under markers; 252
       cells (start and capture not registered)
     - 0 markers and every instance as in the base, but 5 clock nets
       (``_09897_``, ``clknet_7_13__f_core_clk``, ``clknet_7_5__f_core_clk``,
       ``clknet_7_8__f_core_clk``, ``clknet_leaf_8_core_clk``) rerouted
       with unchanged pins. Patch timing -2,250.0 ps at SS and -635.1 ps at
       FF in the functional mode
   * - 2
     - clock nets held as special wiring, with blockages for their wider
       spacing
     - 22,630 router violations at the first route, stopped
   * - 3
     - clock nets held as special wiring, no blockages
     - pins shut in by the held clock wires (DRT-0073) in four rounds,
       stopped
   * - 4
     - start and capture registered (263 cells), clock nets routed
     - 2,374 markers at the first route (more nets than tracks at modules
       15, 17 and 33, which held 14 patch cells each), stopped
   * - 5
     - 8 gates a module, all pins without access read from the router's
       warnings
     - 30 markers at the first route, then 47, 42 and 35 after three
       rounds of moving cells, stopped with 35 markers
   * - 6
     - 6 gates a module, six rounds of marker moves
     - see below

Cause and fix
-------------

The first layout failed timing by far. The path from the query port's
accept (``u_query.ready_seen``) through the start decode to the count's
spares passed eight gates spread over seven modules, and x1 gates drove
20 to 57 fF of wire with slews of 260 to 650 ps:

::

    u_query.ready_seen$_DFF_P_/QN (SDFHx1)   20.4 fF  167.7 ps
    spare_10_nor0/Y (NOR2x1)                 50.4 fF  262.5 ps
    spare_12_aoi22_0/Y (AOI22x1)             17.3 fF  265.8 ps
    ...
    spare_16_inv0/Y (INVx1)                  56.8 fF  434.0 ps
    ...                                      slack -2250.0 ps (func, SS)

The start and the capture enable were then registered in the RTL patch
(``query_start_q``, ``query_done_q``), so that every long enable net starts
at a flop and has a whole cycle, and the register takes its figure at the
second edge after the last beat. The interface specification and the
testbench follow that edge.

The router moves a clock net's segments to make room, because a clock net
keeps its wider spacing only as a routed net and cannot be held as special
wiring. Holding it, with or without blockages for its spacing, shut in the
pins of the spares next to it. The stage now notes each clock net's wiring
before the route, builds the wire of any that moved again from its record in
the base's DEF (a rebuild of all 173 clock nets of the base from its DEF gave
a DEF equal to the base's), holds it and routes the patch nets that meet it
again. ``scripts/eco_clock_spacing.py`` then measures the changed nets'
wires against the clock nets' rule spacing, and fails on a wire closer than
the rule (seen to fail on a DEF with a patch segment 20 units from a clock
segment on M3, against the rule's 36). No run has yet reached that step with
the query time change.

The modules' spares sit side by side, and a module that gave 12 to 14 of its
gates to the patch left more nets than tracks at its pins. At 8 gates a
module the first route left 30 markers, but moving the cells under markers
to the nearest free spare did not converge.

The trials
----------

Both trials were built again with the reworked stage on the release 1.3.2
layouts. The slice trial took 14 spares, rerouted 25 nets with 0 of them
with unchanged pins, and every patch slack met (+215.8 ps setup and +19.8 ps
hold at FF). The top trial took 14 spares and rerouted 32 nets (30 in run
eco_indexer_004, the stage of release 1.3.2), 0 with unchanged pins. The
clock spacing check found no wire closer than the rule in either. The stage's
patch timing on the top trial's earlier layout read every design figure within
3.1 ps of sign-off's (func FF setup, 257.6 against 254.5 ps), the patch path
at +82.0 ps against sign-off's +80.2 ps.

Open
----

- The change has no routed layout that meets the stage's limits, so its
  patch timing (F5 on this change), frozen figures, flat timing and whole
  sign-off were not run.
- The testbench run ``apb_phase`` fails in three of nine phases of
  ``apb_rst_n`` against ``core_clk``: ``query_ready`` stays high into a
  fourth ``core_clk`` cycle, against the interface specification's three.
  The same happens on release 1.3.2's RTL. The run stays in the testbench
  patch as a listed miss, outside the twelve sign-off runs
  (``make query-cycles-sim-apb_phase``).
- The patch's gate-level simulation, equivalence and DRC were not run.
