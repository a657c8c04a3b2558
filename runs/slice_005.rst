Slice run 005: scan chains and clock tree
=========================================

The placed slice (3,986 scan flops) was stitched into two chains and given
its clock tree, with setup and hold repaired at the slow and fast corners
together. Tool log lines are in ``tools/logs/slice_005.txt``.

Scan chains
-----------

Chain 0 takes the west half of the flops and chain 1 the east half, 1,993
each. Each chain runs north through the strip nearer the middle of the slice
and back south through the outer strip, so that both ends lie at the south
edge. A first order walked the strip one row at a time. A row of 0.27 um holds
about two flops of a strip, so nearly every hop crossed the strip and the
slack fell from 33.7 to -22.7 ps. Snaking in bands of about 3.6 um brought a
chain down to 3,524 um of hops, but the slack was then -42.7 ps, because a
hop across the key bank row loads a critical flop output:

.. code-block:: text

   u_score_array.g_lane[2].u_lane.key_sketch[48]$_DFF_P_/QN  cap 2.0 fF -> 7.7 fF, 52.7 ps -> 132.1 ps
   next in chain: u_score_issue.read_row[26]$_DFF_P_/SI, 26.7 um north

The stitch stage now repairs setup once more after the chains are connected,
which buffers such hops, and the slack came back to 42.6 ps. The same stage
puts a buffer on every input that meets a gate (``command_valid``,
``key_write``, ``drain_ready``), see slice run 006.

Clock tree
----------

The tree is built from BUFx12 and BUFx16f cells under a BUFx24 root, priced on
M5, with the skew bounded at 20 ps. The twelve banks are taken off the clock
net before the tree is built. Three ways of hanging them back on were tried.

.. list-table::
   :header-rows: 1

   * - Banks hung on
     - Bank clock (SS)
     - Hold buffers
     - Setup slack
     - Hold slack
   * - nearest leaf net
     - up to 305 ps, flops from 204 ps
     - 4,747
     - 2.1 ps
     - -45.4 ps
   * - nearest net two levels above the leaves
     - a leaf driver slowed from 44 to 111 ps
     - 4,778
     - 1.0 ps
     - -65.9 ps
   * - a BUFx4 of its own, fed from depth 3
     - 205 to 254 ps, flops up to 283 ps
     - 5,703
     - 3.5 ps
     - 2.8 ps

On a leaf net, key bank 3 sat 45 um from its driver and took its clock 100 ps
after the first flops, so every bank input needed its 50 ps of library hold
plus that lateness. On a net of the upper levels, four candidate banks loaded
one driver with about 110 um of wire and slowed the leaves under it. With a
buffer of its own, each candidate bank takes its clock 20 to 40 ps before the
mean of the flops, and the key banks, whose taps lie 50 to 100 um away, about
with it. The bank address inputs keep over 100 ps of setup slack.

The hold buffers are mostly paid at the fast corner. In a trial tree with the
banks on buffers of their own, 1,798 ends missed hold there before repair: 592
bank inputs, 222 port registers, whose input delay is 0 ps at the mean
arrival, and about 980 short paths between flops, where the 5% derates on
230 ps of tree and the 8 ps of uncertainty outweigh a clock-to-output delay of
about 25 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion at flops and banks
     - Bank clocks
   * - slow
     - 179.2 to 282.5 ps
     - 204.5 to 254.0 ps
   * - fast
     - 107.5 to 178.3 ps
     - 122.5 to 158.8 ps

The tree builder gives 240.7 to 249.8 ps of latency and 9.1 ps of skew before
derates, with 216 buffers in 7 levels and at most 46.2 ps of slew at a
register. The ranges above include the early bank clocks, the clock gates and
the early and late derates. On the final layout, sign-off reads 22.2 ps of
skew between registers, 13.9 ps between port registers and the mean arrival,
and 31.9 ps of clock slew at the typical corner (limit 60 ps).

Not checked: the share of the hold buffers that a shorter tree would save was
not measured. The placement of the bank buffers is legalized but not tuned.
