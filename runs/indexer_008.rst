Indexer runs 008 to 014: the last RTL changes and the channel blockage
======================================================================

The grown slice (slice run 007) makes the die 559.872 x 350.460 um, with
channels of 9.612 um between columns and 9.720 um between the rows. The top
was taken from synthesis to GDS seven times at eight threads, about twelve
minutes a run. Each run below changed one thing against the one before, and
each change answers a path that the run before had reported. The flow's own
timing after extraction times coupling on early edges and reads hold 20 to
60 ps worse than sign-off. The sign-off figures come from
``signoff run signoff/indexer.toml --only slack`` on the run's final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Place WNS
     - Tree WNS, TNS
     - Global route WNS, TNS
     - Sign-off setup, hold
   * - 008
     - the grown slice, RTL of the first pass
     - -23.6 ps
     - -165.3 ps, -38.7 ns
     - -101.7 ps, -22.1 ns
     - not run (flow: -31.8 ps)
   * - 009
     - every reset synchronizer output registered, no early reset clock
     - -56.5 ps
     - -89.8 ps, -10.0 ns
     - +1.2 ps, 0
     - +83.6 ps, +8.2 ps
   * - 010
     - bypass terms kept as nets, registered one-hot pivot group select
     - +22.2 ps
     - -80.1 ps, -2.0 ns
     - +19.5 ps, 0
     - met (slack check only)
   * - 011
     - only the core's own synchronizer registered
     - -3.0 ps
     - -231.6 ps, -55.1 ns
     - -129.1 ps, -19.4 ns
     - -23.8 ps, +8.3 ps
   * - 012
     - sample beats staged, index skid written on every beat
     - -307.5 ps
     - -360.8 ps, -163.8 ns
     - -130.3 ps, -61.7 ns
     - not run (flow: +35.3 ps)
   * - 013
     - drain buffer read and written by pointers
     - -78.8 ps
     - -98.8 ps, -2.6 ns
     - -245.6 ps, -1.7 ns, 2 edges short
     - not run, 16 router markers
   * - 014
     - soft placement blockage over the channel between the slice rows
     - +52.4 ps
     - -79.1 ps, -2.2 ns
     - -1.2 ps, -3.4 ps
     - +88.2 ps, +8.5 ps

Core reset
----------

In run 008 the worst paths started at the raw ``core_rst_n``. Synthesis had
mapped the test bypass of the core reset synchronizer to an OA222 that holds
the mux's consensus term, so the raw reset stayed sensitized with
``test_mode`` held low and reached all 8,700 core registers through the
synchronizer's output net. Hold repair then padded that net, which every
register and, through the enables, every clock gate reads:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_index.index_data[27]$_DFFE_PP_
     31.6 v _26833_/Y (INVx3)      71.0 v _27652_/Y (OA222x2)
     ... 26 hold and rebuffer cells on the reset net ...
   -85.9   slack (VIOLATED)

The synchronizer now writes both terms of the bypass as kept nets, and the
core's own synchronizer has a registered third stage, so the raw reset ends at
one flop. The registered stage also takes the place of the early clock that
run indexer_007 gave the synchronizer's last stage. Registering every
synchronizer (run 009) made the APB side two ``apb_clk`` cycles slower, and
``query_ready`` then rose 60 to 89 core cycles after a core reset in place of
39 to 49, so run 011 keeps the registered stage in the core's synchronizer
alone.

Pivot chooser, sample store, index port and drain arbiter
---------------------------------------------------------

Run 009 missed at placement from the pivot chooser's phase counter through
the beat-group decode and the 16-bit compares (-149 ps). A registered one-hot
select for each slice took the decode out of that cycle.

Run 011 missed by 232 ps at the tree from slice 7's ``result_kind`` pin to the
pivot chooser's beat gates, which see the clock about 200 ps before the flops,
and at sign-off by 23.8 ps from ``index_ready`` to the index port. Run 012
registers each sample beat in front of the store, and the index skid entries
now load on every beat, so ``index_ready`` reaches only the output register.

That run moved the worst path into the drain arbiter, whose two-word buffers
shifted on a pop. The pick, some 15 logic levels behind the occupancy
registers, reached 704 entry enables (-361 ps at the tree). Run 013 reads and
writes the buffers through one-bit pointers.

Channel between the slice rows
------------------------------

In run 013 about 920 of the upper slices' sample-store flops sat in the
9.72 um channel under the upper row's pins. Global routing left two gcell
edges short of tracks there, at (368, 200) um, and detailed routing ended
with 16 markers after four calls:

.. code-block:: text

   route: 2107 markers after call 1
   route: 875 markers after call 2
   route: 16 markers after call 3
   16 violations: 10 Short, 2 Corner Spacing, 2 Lef58SpacingEndOfLine, ...

A soft blockage over the channel keeps global placement out of it and leaves
it to the tree and repair. In run 014 no gcell edge is short of tracks (the
tightest spot, at the strip's top edge under slice 2, is at 110%), and the
router closed with no marker in its first call.

Run 014 at the end of the flow
------------------------------

.. code-block:: text

   final: setup slack 92.0 ps, tns 0.0 ps, hold slack -17.1 ps, 164726 cells,
          9114 flops, 16.6% SLVT, 30940.6 um2 of cells
   PASS  equiv        6 of 6 items passed, 28 s
   PASS  crossings    7 of 7 items passed, 51 s
   PASS  electrical   13 of 13 items passed, 145 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 549 s
   figures: period_ns=0.889 setup_slack_ns=0.088151 hold_slack_ns=0.008538

The shift mode has 195.8 ps of setup slack at SS. The core clock reaches the
registers with 455.0 ps of latency at SS and 18.0 ps of skew. The scan shift
test passed on all 18 chains of the final netlists (chain 16 holds 8,985 core
flops and chain 17 121 APB flops), and the four-state reset test passed on the
RTL.

The cell counts of the flow line include fill and decap cells. The top has
53,448 cells and 7,650.2 um² after global routing, 15.8% of them SLVT.
