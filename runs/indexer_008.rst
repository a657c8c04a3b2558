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

Whole sign-off runs of run 014
------------------------------

The first whole run (``signoff run signoff/indexer.toml --record``) failed
five checks, each of the configuration or of the slice's RTL:

- ``structure``: the two low bits of ``apb_paddr`` are unread. They are now
  listed under ``[[allow]]`` with the reason.
- ``gatesim``: all 24 runs stopped in the first cycle on an assertion of
  ``tsi_slice_select``, because the top's gate-level runs simulate the slices
  as RTL from random register states. The slice's checks now wait for a long
  reset (commit ``b852365``). The slice's layout did not change.
- ``sdc``: the 4,889 ps bound of the shift mode exceeded one period. It was
  taken out.
- ``rebuilt``: the bump list had not been regenerated for the wider die.
- ``levels``: the slice's own whole run was being repeated at the time.

The second whole run, on commit ``4805df1``, passed every check but the
static drop:

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 93 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  gatesim      24 of 24 items passed, 282 s
   PASS  power        4 of 4 items passed, 395 s
           note: each tsi_slice counts with the 67.97 mW of its own run
   PASS  mutants      2 of 2 items passed, 502 s
   FAIL  ir           0 of 2 items passed, 564 s
           fail drop/VDD: 3.5693 % (at most 2), 25 mV at u_slice6 (350.298, 275.164)
           fail drop/VSS: 3.0506 % (at most 2), 21.4 mV at u_slice4 (68.634, 274.78)
   PASS  lvs          7 of 7 items passed, 572 s
   PASS  drc          3 of 3 items passed, 1465 s
           note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL indexer (not signed off): 29 passed; failed: ir

Each slice draws 67.97 mW in the top's analysis, 59.97 mW of it in its 12
macros. The limits give the macros' power as ``macro_mw`` 2.5 and 1.5, which
sign-off adds to the power that the fakeram Liberty views give, while the
specification takes 2.5 mW for each 256x64 macro and 1.5 mW for each 256x32
macro in all. With those figures a slice draws 30.0 mW (8.0 mW of logic and
22 mW of macros). A run of the ``ir`` check alone, from a scratch
configuration that includes ``signoff/indexer.toml`` and sets
``power.macro_mw.tsi_slice = 30.0``, read 1.58% on VDD and 1.88% on VSS, within
the top's 2%. The two items stand in ``signoff/pending``.

The top's mutant score is 27 of 30 and 19 of 20 in control logic. Coverage
reaches every line and branch but the two points of ``tsi_sequencer`` that the
configuration excludes with their reason.

A third whole run, on commit ``500831b`` with those items in
``signoff/pending``, ended as follows:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 621 s
   SIGNOFF OPEN indexer (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
