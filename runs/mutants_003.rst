Mutant run 003: the slice-level testbench as the slice's own bench
===================================================================

A release counts no extra bench. With the top-level testbench as the slice's
own bench and ``tb/tsi_slice_tb.sv`` as an extra bench (run 002), a release
would have rested on the top-level bench alone, which catches 24 of the 30
mutants over all modules against a bar of 26. The slice-level testbench is now
the slice's own bench in the slice's design file, with twelve runs, and no
extra bench is left. The slice's power now comes from its ``workload`` run,
which sends eight sustained queries as the top gives them to one slice (256
indices of 8,192 tokens, pivots 14 samples on either side, decisions after the
8-cycle turnaround, ``drain_ready`` high a quarter of the time).

Two directed checks were added for survivors of the top-level bench. Both were
seen to fail on a hand-made copy of their mutant, outside the RTL folder.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Place and change
     - Answer
   * - 13
     - candidate buffer, ``|head_valid`` stuck at 0
     - caught by ``early_decide``
   * - 22
     - result stage, reset lost on ``sending_samples``
     - caught by ``workload`` and ``short_reset``
   * - 18
     - select, ``head_below`` ignores ``head_above``
     - caught by ``corner_count``, which now sends pivots with the low pivot
       above the high one in score and refine passes; the expected counts
       follow the reference model, which counts a score above the high pivot
       as above even when it also lies below the low one
   * - 19
     - drain, bit 6 of ``final_pointer`` read as 0 in the compare with
       ``final_limit``
     - caught by ``final_drain``, which now sends a final DECIDE whose take
       exceeds the between region, for regions of 60 to 140 entries, and
       expects every valid entry to drain before the next SCORE

Three mutants survive, which the bar allows for:

* 2, ``request_valid`` of the refine read set by reset. The extra request
  after reset carries an empty mask, so only the latency of one pass result
  changes, and no latency is specified.
* 24, sample slot 15 also written by sample 11. Sample 15 always overwrites
  the slot before the samples group is sent.
* 109 (control), key bank 3 enabled on every cycle. Only power changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines
     - Branches
   * - slice, top-level bench alone
     - 24
     - 19
     - 100%
     - 100%
   * - slice, own slice-level bench
     - 28
     - 19
     - 100%
     - 100%
   * - indexer, own bench (unchanged)
     - 27
     - 19
     - 100%
     - 100%

The figures come from ``signoff run ... --only design,bench,coverage,mutants``
at both levels on commit ``9327bee``'s sources. With no extra bench listed,
such a run counts what a release counts; ``--release`` itself runs every check
and can't be combined with ``--only``. The twelve slice runs take 1.2 s
together on the RTL, and gate-level simulation of all twelve passes on the
synthesis and final netlists (107 s).

The indexer's survivors are 5 (broadcast column), 25 and 93 (register
bridge) and 28 (synchronizer); they were not answered, as the indexer meets
its bars.
