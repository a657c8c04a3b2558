Mutant run 002: a slice-level testbench
=======================================

Run 001 left the slice at 24 of 30 mutants over all modules, against a bar of
26. Three of its six survivors (13, 19 and 22) showed only under command
timing or reset lengths that the top never produces. A second testbench,
``tb/tsi_slice_tb.sv``, now drives ``tsi_slice`` directly as the top would.
It sends commands as early as the slice interface allows, holds
``drain_ready`` high, random or low in bursts, and resets the slice for one to
three cycles. It keeps its own key store and scores every token by brute
force. Every result beat is checked against the counts and ranges that it
computes from the pivots it sent, and every drained offset is checked against
the regions that its decisions committed. It joins the mutant and coverage
checks of the slice as an extra bench.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it does
   * - ``random`` (seeds 1 to 3)
     - 30 queries with random token counts, pivots and decisions, including
       decisions that only other slices could cause (empty refine regions,
       partial takes), with key writes during refine passes and drains
   * - ``early_decide`` (seeds 1 and 2)
     - DECIDE in the cycle after the last RANGE beat and REFINE in the cycle
       after DECIDE, while the drain of about 700 committed entries keeps the
       destination set busy. The first refine pass of each query must raise
       ``stall``.
   * - ``final_drain``
     - final regions of 60 to 140 entries in above, between and below, with
       the next query's SCORE one idle cycle after the last drain word
   * - ``short_reset``
     - resets of one to three cycles at every beat of a samples group, with
       SAMPLE one cycle after release, and resets inside passes and drains
   * - ``ties``
     - five distinct scores, so that the final take is a tie in every bucket
   * - ``corner_count``
     - a sample pass at every token count from 0 to 1,024, and queries at 0,
       1, 15, 16, 17, 63 to 65, 255 and 1,023 tokens
   * - ``backpressure``
     - ``drain_ready`` low for up to 60 cycles at a time
   * - ``sample_timing``
     - the next SAMPLE at 0 to 47 cycles after a score pass, against short
       refine passes

The eleven runs take 1.5 s together in the two-state build and pass in both
the two-state and the four-state simulator (``make slice-bench`` and
``make slice-sim``).

Results
-------

The check was run on the configuration of the slice with the extra bench
added, with ``--only lock,design,bench,mutants``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 71 s
   FAIL  mutants      2 of 3 items passed, 227 s
         fail pending/all: nothing fails under the pending row slice:mutants:all: remove the row
         note: all: 80.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 001, twelve runs
     - This run
     - Bar
   * - all
     - 24 of 30
     - 26 of 30 (86.7 %)
     - 26 of 30
   * - control
     - 19 of 20
     - 19 of 20 (95 %)
     - 14 of 20

Both bars are met. The only failing item is the pending row, which still
lists the all-modules draw as failing and must be removed.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Mutant
     - Outcome
   * - 13
     - Caught by ``early_decide``. A refine pass at the thirds writes most of
       its entries into the set that the drain is reading. With the mutant
       its COUNTS beat comes before the last in-place writes land, and the
       DECIDE that commits between at once lets the drain read stale entries.
       About one query in ten hits this, so the run has 60 such queries.
   * - 22
     - Caught by ``short_reset``: SAMPLES beats continue after a one-cycle
       reset. It is also caught in every run from a random start.
   * - 19
     - Survives. It is seen only when SCORE comes in the cycle right after the
       last drain word, and the unmutated slice fails that too (its assertion
       "SCORE before the previous query ended", then drained offsets that
       belong to no region). With one idle cycle the mutant's late end is
       absorbed, for every final region size from 60 to 140 entries.
   * - 2
     - Survives. The spurious refine request after a reset finds every bank
       free, even after resets of one cycle.
   * - 18
     - Survives. It differs only when L > H + 1, which the bucket rules leave
       undefined.
   * - 24
     - Survives. Sample 15 lands after sample 11 at every token count from 0
       to 1,024.
   * - 109
     - Survives (control draw). Only power changes.

Findings
--------

Two timing needs of the slice are not written in the interface
specification. The testbench keeps one idle cycle in both places
(``+score_spacing`` and ``+release_spacing``, default 1), and setting either
to 0 fails on the unmutated slice:

* SCORE must not come in the cycle right after the last drain word of the
  previous query. The slice ends its query one cycle after that word.
* A command in the first cycle after ``core_rst_n`` rises is lost, because
  the registered reset still clears the command register at that edge
  (``+test=short_reset +release_spacing=0``: "no SAMPLES group within 3000
  cycles of SAMPLE"). The top holds its commands back for longer than that.

At a release the extra bench does not count, and the indexer bench alone
still catches 24 of 30 (80 %).

Not run
-------

Coverage, gate-level simulation and every later check were not run in this
pass. The extra bench also counts for coverage, so the slice coverage figure
should be taken again.
