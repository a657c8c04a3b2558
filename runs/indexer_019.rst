Indexer run 019: the top over the slice of run slice_011, and flat run 008
=========================================================================

This run builds the top of run indexer_018 again over the slice of run
slice_011, whose outputs are held 40 ps past its mean clock by the slice's own
hold repair. The top's flow did not change; its synthesis ran again against
the new slice views. The layout is commit ``7de34c3``, and the release commit
``405ffb7`` rebuilt it to the same DEF (``runs/release_004.rst``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, both corners)
     - indexer_018
     - This run
   * - synthesis cells
     - 27,063
     - 27,156
   * - global route: setup, TNS, hold
     - -52.5 ps, -3,402.2 ps, +2.5 ps
     - -44.6 ps, -1,754.5 ps, +3.4 ps
   * - global route: cells
     - 50,439
     - 47,870
   * - final: setup, TNS, hold
     - -10.4 ps, -14.2 ps, -4.6 ps
     - +31.7 ps, 0.0 ps, +2.8 ps

The flow took 12 min 54 s from synthesis to GDS at 8 threads.

Pool and hold buffers (``make sizes``)
--------------------------------------

The top got 47 modules (987 spares, 94 flops; 1,034 cells with their ties),
2.14% of its 46,184 other placed cells. The farthest placed cell lies 44.8 um
from a module. Within 60 um of the register block, register bridge,
sequencer and drain arbiter stand 52 spare flops and 53 AO22 multiplexers,
against the 32 of each that the top's class of change needs.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - indexer_017
     - indexer_018
     - This run
   * - top, all
     - 4,860
     - 8,265
     - 5,935
   * - on the slice outputs into the strip
     - 1,154
     - 4,068
     - 1,857
   * - whole design (top and eight slices)
     - 24,196
     - 29,137
     - 27,911

Sign-off
--------

The whole run with the release bars on this layout (``build/signoff/indexer``
of the working tree, 32 min 39 s) failed ``record`` (cell area 7,140 um2
against 7,488.1, setup +90.4 ps against +72.2) and ``levels``, which read the
slice's run of the same hour that had failed its own ``record``. Every other
check passed. ``runs/signoff.csv`` then took both levels' figures, and the
release run signed both off (``runs/release_004.rst``).

::

    SIGNOFF FAIL indexer (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - indexer_017
     - indexer_018
     - This run
   * - setup, hold slack
     - +78.0, +7.4 ps
     - +72.2, +7.3 ps
     - +90.4, +8.6 ps
   * - mean clock latency at SS, skew
     - 437.3, 21.0 ps
     - 453.5 ps
     - 462.1, 23.2 ps
   * - power at SS; logic (less 256 mW for the slices)
     - 273.00; 17.00 mW
     - 273.90; 17.90 mW
     - 274.19; 18.19 mW
   * - clock, sequential, combinational, leakage power
     - 4.68, 7.38, 4.94, 1.43 mW
     - 
     - 5.55, 7.55, 5.09, 1.55 mW
   * - static IR drop at SS, VDD / VSS
     - 2.077%
     - 
     - 2.078% / 1.776% (limit 2.5%)
   * - cell area
     - 6,934.0 um2
     - 7,488.1 um2
     - 7,140.0 um2

Top logic power
---------------

The top's logic power (18.19 mW) is over release 1.1's 17.17 mW, which
release 1.2 met (17.00 mW). 0.87 mW of the 1.19 mW rise is clock power. The
tree grew from 468 to 505 buffers: 11 of its leaf nets drive spare flops
alone, and 29 more drive spare flops among others. OpenROAD's
``report_power`` on this layout at SS (its own default activity, so only the
clock's share compares) gives the 94 spare flops 0.110 mW and the 11 leaf
buffers that serve only them 0.113 mW. The rest of the rise follows the
longer tree: its mean latency rose by 24.8 ps at SS. No change was tried for
this figure in this session, so it stays missed; taking the spare flops off
the tree (a tie on their clock pins, and the clock joined by the metal-only
change that uses them) is the change that the figures point to, and would
recover at most the 0.22 mW above plus the leaves' share of the trunk.

Flat run 008
------------

``make flat-timing`` with this layout's sign-off parasitics
(``signoff run signoff/indexer.toml --only parasitics``, 1 min 57 s) and
slice_011's whole run gave FLAT PASS in both modes. The release run repeated
it on the same layouts (``runs/release_004.rst``).

::

    flat: func SS whole design setup worst 90.4 ps, 0 endpoints below 0
    flat: func SS whole design hold worst 23.6 ps, 0 endpoints below 0
    flat: func FF whole design setup worst 266.5 ps, 0 endpoints below 0
    flat: func FF whole design hold worst 8.6 ps, 0 endpoints below 0
    flat: shift SS whole design setup worst 250.1 ps, 0 endpoints below 0
    flat: shift SS whole design hold worst 23.6 ps, 0 endpoints below 0
    flat: shift FF whole design setup worst 534.7 ps, 0 endpoints below 0
    flat: shift FF whole design hold worst 8.6 ps, 0 endpoints below 0

Each slice's registers lie within -2.8 to +7.5 ps of the top's mean at SS
(462.1 ps) and -2.1 to +7.0 ps at FF (304.0 ps).

.. list-table:: Top's share of each slice port group, functional mode: start of the late range (ps)
   :header-rows: 1

   * - Group
     - Budget
     - flat_006 (release 1.2)
     - flat_007 (indexer_018)
     - flat_008 (this run), whole late range
   * - ``result_*``
     - 610
     - 510.4
     - 661.6
     - 579.2 to 652.5
   * - ``drain_*``
     - 444.5
     - 422.2
     - 538.9
     - 424.5 to 575.0
   * - ``stall``
     - 444.5
     - 368
     - 551.9
     - 366.0 to 592.5
   * - ``key_write``, ``key_pair``
     - 444.5
     - 291
     - within
     - 305.4 to 653.8
   * - ``broadcast_data``
     - 444.5
     - 375
     - within
     - 357.7 to 614.3
   * - ``command_*``
     - 444.5
     - 386
     - within
     - 354.5 to 641.9
   * - ``drain_ready``
     - 444.5
     - 316
     - within
     - 257.5 to 493.3
   * - ``core_rst_n``
     - 444.5
     - 240
     - within
     - 274.9 to 658.8

Every late range begins within its budget again. ``runs/flat_008_ports.txt``
gives every port at every instance.
