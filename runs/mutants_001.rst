Mutant run 001: survivors of the testbench at both levels
=========================================================

The sign-off mutant check was run at both levels with the nine runs of the
testbench. The slice level caught 23 of the 30 mutants drawn over all modules,
against a bar of 26, and the indexer level caught 26. At the slice level the
check mutates the ``tsi_slice`` module, so every one of the eight slices carries
the mutant. At the indexer level a mutant sits in one instance only.

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   survivor 13 (all): rtl/slice/tsi_slice_candidate_buffer.v:92: '|head_valid' stuck at 0, in the logic of u_pass_control.pipeline_busy
   survivor 104 (control): rtl/slice/tsi_slice.v:431: 'select_blocked || pass_lost' stuck at 0, in the logic of stall

Most survivors change something that the random cases never reach: only one
slice's timing, a pivot that a single sample decides, or a bucket that the
score pass refines only when the samples mislead it. Three runs were added and
one was extended:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does
   * - ``+test=single_slice``
     - N = 1,024, so that slice 0 holds every valid token. Its keys are shaped
       for two query vectors that read disjoint key elements. The first query
       commits 700 entries in set A and refines 324 that write set A while the
       drain reads it, so STALL_COUNT must rise. The second query is offered at
       the first query's first index beat, so its sample pass runs during that
       refine pass. The third query leaves five entries for set A while the
       drain reads it and then refines them.
   * - ``+test=sample_timing``
     - Slice 0 holds the deepest refinement case with N = 64. Sixteen rounds
       offer the next query 0 to 15 cycles after the running query's score
       pass ends, so that in some round its sample pass finishes in the same
       cycle as one of the ten short refine passes. ``query_ready`` is high
       only every other cycle, so the handshakes fall 0 to 14 cycles apart in
       steps of two.
   * - ``+test=pivot_samples``
     - Keys of slices 0 to 2 whose sampled offsets hold chosen scores: a score
       pass that refines above, with its lowest score only in slice 2, one
       that refines below, and one whose high pivot is sample 13 of slice 1.
   * - ``+test=reset_core``
     - A further core reset in the cycle after ``query_ready`` rises, while the
       acknowledge of the configuration refresh is still on its way to the
       APB side, followed by a query and a read of both registers.

The twelve runs take 16.6 s together in the two-state build.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - slice 5
     - samples start while a pass result is pending
     - Caught by ``sample_timing``. The samples group is dropped when it
       becomes ready in the cycle a pass ends, and the indexer hangs.
   * - slice 104
     - ``stall`` stuck at 0
     - Caught by ``single_slice``, which requires STALL_COUNT to rise during
       its first query. With every slice active the other runs cannot tell.
   * - slice 107
     - ``pivot_low`` loads in every cycle but the pass start
     - Caught by ``single_slice``. The pivot follows the next query's SAMPLE
       command in the middle of a refine pass, and PASS_COUNT differs.
   * - slice 2
     - ``request_valid`` of the refine reads resets to 1
     - Not caught. The request after reset has an empty mask, so the group it
       returns carries no valid entry and nothing at the ports changes.
   * - slice 13
     - a pass ends before its queued writes land
     - Not caught. Writes wait only while the drain reads their bank, and the
       top never lets a slice's drain read for more than 5 cycles running, so
       they land within about 12 cycles, before the decision and the next
       REFINE reach the slice. A slice-level testbench that holds
       ``drain_ready`` high and sends DECIDE and REFINE right after the RANGE
       beats would expose it.
   * - slice 18
     - ``head_below`` ignores ``head_above``
     - Not caught. It differs only when L > H, which neither pivot rule gives
       (v_(r+14) <= v_(r-14), and floor(w/3) <= floor(2w/3) - 1 for w >= 2),
       and the bucket rules leave L > H undefined.
   * - slice 19
     - bit 6 of the final pointer reads as 0 in its limit compare
     - Not caught. The compare can only turn true, the take count still stops
       the reads, and the extra reads have an empty mask. The slice ends its
       query two or three cycles late, well before the top sends the next
       SCORE. A slice-level testbench that sends SCORE in the cycle after the
       last drain word would expose it.
   * - slice 22
     - the reset does not clear ``sending_samples``
     - Not caught. A samples group ends by itself within six cycles, and the
       slice reset lasts at least 16 cycles, so no beat follows it. A
       slice-level testbench with a one-cycle reset inside a samples group
       would expose it.
   * - slice 24
     - sample slot 15 is also written by sample 11
     - Not caught. Sample 15 always lands after sample 11 of the same pass,
       and the group is sent only after it, so no output changes.
   * - slice 109
     - key bank 3 enabled in every cycle
     - Not caught. The extra reads go to a lane whose mask is clear. Only
       power changes.
   * - indexer 17
     - bit 13 of sample 13 of slice 1 stuck at 0
     - Caught by ``pivot_samples``, whose third query takes its high pivot
       from that sample.
   * - indexer 96
     - the above minimum of slice 2 keeps the last group's value
     - Caught by ``pivot_samples``. Its first query refines above, and only
       slice 2 holds the lowest above score, so the refine pivots move.
   * - indexer 5
     - the column's pair register loads in every cycle
     - Not caught. The broadcast pair changes only in a cycle with a valid
       key write, so the register holds the same value either way.
   * - indexer 24, 93
     - the core takes a register request in every cycle
     - Not caught. The held request does not change while a toggle is in
       flight, so the core takes the same value again, and every snapshot the
       APB side reads is a correct value. Only the time to ``apb_pready``
       changes.
   * - indexer 28
     - the first stage of the request synchronizer resets to 1
     - Not caught. After a crossing reset the core sees one false request.
       With the reset held for four ``apb_clk`` cycles the held request is
       already cleared and carries no write, and the two acknowledge toggles
       cancel while the APB side is idle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Nine runs
     - Twelve runs
     - Bar
   * - slice
     - all
     - 23 of 30
     - 24 of 30
     - 26 of 30
   * - slice
     - control
     - 17 of 20
     - 19 of 20
     - 14 of 20
   * - indexer
     - all
     - 26 of 30
     - 27 of 30
     - 26 of 30
   * - indexer
     - control
     - 18 of 20 (2 equivalent)
     - 19 of 20 (2 equivalent)
     - 14 of 20

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The slice level still misses its bar by two. Of its six survivors, three (13,
19 and 22) show only under command timing or a reset length that the top never
produces, and need a slice-level testbench driving ``tsi_slice`` directly.
That testbench has not been written, and the check stays failing until it is.
The other three (2, 18 and 24) change no output under any command sequence
that the interface defines.
