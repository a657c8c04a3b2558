Indexer run 007: scan chains and the core clock tree
====================================================

The top's flops were swapped for scan flops on the placed database, except
the eight flops of the reset synchronizers, and stitched by location into two
chains. Chain 16 holds the 8,528 ``core_clk`` flops (17,840 um between them)
and chain 17 the 121 ``apb_clk`` flops (281 um). Each toggle synchronizer's
second stage follows its first stage, so no chain ends on a first stage. After
the swap and the repair of the new hops, setup missed by 20.5 ps (TNS
-165.6 ps) on the decision unit's prefix sums, as before the swap.

First tree: slices as sinks
---------------------------

With the eight slice clock pins left on ``core_clk``, the tree builder
balanced every flop against the slices' insertion delay (186 ps at the slow
corner, from their timing views) plus the long way to the upper row. The tree
grew to 20 levels:

.. code-block:: text

   [INFO CTS-0901]  Latency 355.2 - 610.8 ps, skew 255.7 ps, largest slew at a register 49.7 ps
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 222.3 ps before its last register.

The top's flops came out at a mean of 588 ps. The clock gates of the decision
unit, 200 ps ahead of their flops, then missed their enable check by 400 ps
on the path from the core reset synchronizer, and hold repair stopped at its
buffer limit (RSZ-0060) after 14,994 buffers. The stage was not saved.

Second tree: slices hung on branches
------------------------------------

The slice pins are now taken off the net, the register trees are built alone
(372 to 399 ps, 27 ps of skew), and each slice gets a repeated branch from the
root along the middle of the strip. Because the branches to the east slices
arrive later than the slices' insertion delay allows, seven buffers under the
root hold the register tree back by 122 ps, and small buffers in front of each
pin make up the rest. The slices' registers then sit within 22 ps of the top's
mean at the slow corner and within 17 ps at the fast one:

.. code-block:: text

   slow: top flops' mean arrival 498.2 ps, slice insertion 185.8 ps
     u_slice0: pin 291.0 ps, registers 476.8 ps, -21.4 ps from the top's mean
     u_slice7: pin 311.9 ps, registers 497.7 ps, -0.5 ps from the top's mean
   fast: top flops' mean arrival 308.5 ps, slice insertion 116.9 ps
     u_slice7: pin 205.0 ps, registers 321.9 ps, +13.4 ps from the top's mean

The core reset reaches every flop and, through the enables, every clock gate
from one synchronizer flop. That flop was then given an early clock, and three
amounts were tried:

.. list-table::
   :header-rows: 1

   * - Reset synchronizer clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells
   * - with the other flops
     - -239.2 ps
     - -93.5 ns
     - +0.2 ps
     - 46,719
   * - 120 ps early (kept)
     - -129.0 ps
     - -19.5 ns
     - +1.7 ps
     - 50,412
   * - 250 ps early
     - -82.5 ps
     - -21.8 ns
     - -115.7 ps
     - 50,305

At 250 ps hold repair padded the reset paths of 5,664 flops and still missed
by 116 ps. The 120 ps setting is kept. The remaining misses after the tree are
the reset into the clock gates of slices 6 and 7 (-129 ps), the raw
``core_rst_n`` into the same tree through the synchronizer's test bypass
(-117 ps against its 889 ps bound), the drain occupancy from slice 6
(-125 ps) and the decision unit's remaining count (-119 ps).

Global route
------------

Global routing with the repair on its wires reached a setup slack of
-40.4 ps (TNS -3.2 ns) and a hold slack of +2.7 ps with 54,744 cells, 23.6 %
of them SLVT. No gcell edge is short of tracks. 837 edges exceed the capacity
less the 15 % adjustment, and the tightest spot is in the channel between the
slice rows near x = 376 um (134 % of what the detailed router can fill,
0.4 % of the die above 100 %).

The enable check of the clock gates cannot be met by the tree alone. The RTL
ORs the synchronous reset, straight from its synchronizer, into every clock
gate's enable, so one flop drives about 8,700 loads across the strip within a
cycle that the gates shorten by 200 ps. A registered copy of the reset for
each group of clock gates would remove the path.

Detailed route and finish
-------------------------

The first detailed route stopped with 8 markers (shorts and end-of-line
spacing on M2 to M4) in the channel between the slice rows above slice 2,
the spot that global routing had named. A second call that went on from
those wires closed the route with no marker and no antenna violation. The
route stage now repeats the call while markers remain.

After fill and extraction the setup slack is +76.6 ps (TNS 0) and the hold
slack -33.5 ps, with 19.6 % SLVT cells. The GDS was merged with the kit's
cells and the slice's GDS.

Not run: the sign-off of the indexer, the equivalence of the final netlist
with the RTL, and a scan shift simulation through the chains. The hold miss
after extraction is not yet diagnosed.
