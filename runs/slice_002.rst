Slice run 002: threshold mix under sign-off timing
==================================================

The slice may use at most 25% SLVT cells. Synthesis reads LVT before SLVT and
gave 7.7% SLVT. Four placements were made from one floorplan database
(19,997 to 21,284 cells after repair) to see how the placement repair moves
that share. Run A used the plain placement timing. Runs B to D time every
stage as sign-off will, which the place and route tool does from a setting
after the constraints are read (see the tool notes in ``tools/``).

In run B the setup repair changed the threshold of 5,477 cells and left 24.6%
SLVT, only just under the cap, before any clock tree or hold buffer. Run C
forbade threshold swaps in setup repair, so it had to size and buffer instead.
It ended with more slack and 20.5% SLVT. The share still rose from 7.7%,
because the repair inside the timing-driven global placement buffers with both
thresholds. Run D let the repair swap and then gave all spare slack back as
power, which swaps cells back to LVT.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing
     - Setup repair
     - Worst setup slack
     - SLVT share
     - Cells
   * - A
     - plain
     - sizes, buffers, threshold swaps
     - 42.8 ps
     - 8.1%
     - 19,997
   * - B
     - as sign-off
     - sizes, buffers, threshold swaps
     - 26.0 ps
     - 24.6%
     - 20,480
   * - C
     - as sign-off
     - sizes and buffers only
     - 46.4 ps
     - 20.5%
     - 21,284
   * - D
     - as sign-off
     - as B, then power recovery
     - 8.8 ps
     - 13.9%
     - 20,419

Decision: every stage times as sign-off will, and the placement's setup repair
makes no threshold swaps (run C). Power recovery is kept for the last stage,
where it can spend the slack that is left, if the clock tree and hold buffers
have not already brought the share down far enough.

Not checked: each variant ran once, so the spread between placements is
unknown. The share was counted over all cells but taps and macros. It has
still to be counted after the clock tree, routing and hold repair.
