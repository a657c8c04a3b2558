Indexer run 018: the spare pool at the top, and flat run 007
============================================================

This run adds the spare pool to the top of run indexer_017 and takes the
slice of run slice_010. Nothing else in the top's flow changed, but its
synthesis ran again against the new slice views. The layout was built from
the working tree of commit ``1736b4a`` with the scan order's deeper walk,
which commit ``5fb2d06`` holds.

The top got 48 modules (1,008 spares, 96 flops; 1,056 cells with their
ties), 2.08% of its 48,492 other placed cells. The farthest placed cell lies
41.8 um from a module, and 36 modules (72 flops, 72 multiplexers) lie within
60 um of the register block, register bridge, sequencer and drain arbiter.

Failed attempts
---------------

The first build stopped in the clock tree step: "scan order: scan_in[16]
ends at _01226_, which reaches scan_out[16] through no buffer". Setup repair
had strung five buffers (``load_slew12217`` onwards) between chain 16's last
flop and the buffer of its scan output, past the chain walk's bound of four
levels. The bound is now 16.

A trial build of the same flow, which kept release 1.2's top synthesis
(``build/sp_indexer``), gave the flow's final figures of +19.1 ps setup and
+4.5 ps hold. With the top synthesized again against the new slice views the
flow's figures were -10.4 ps and -4.6 ps, and sign-off's +72.2 ps and
+7.3 ps.

Sign-off
--------

The first whole run failed only ``record`` (cell area 7,488.1 um2 against
6,934). After ``runs/signoff.csv`` took that run's figures, a second whole
run with the release bars was started on the same layout. It was stopped
after 26 minutes, before its DRC, mutants, levels and record checks, to leave
the machine to the trial ECO's sign-off and to CI; the 20 checks that it had
finished passed (rebuilt, lock, size, structure, placement, design, equiv,
bench, crossings, coverage, grid, parasitics, electrical, slack, corners,
macros, gatesim, power, rtl, routing). So the top has no SIGNOFF PASS with
the pool yet.

::

    SIGNOFF FAIL indexer (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - indexer_017
     - This run
   * - setup, hold slack (sign-off)
     - +78.0, +7.4 ps
     - +72.2, +7.3 ps
   * - hold buffers (``make sizes``)
     - 4,860
     - 8,265
   * - hold buffers on slice outputs into the strip
     - 1,154
     - 4,068
   * - power at SS, logic (less 256 mW for the slices)
     - 273.00, 17.00 mW
     - 273.90, 17.90 mW
   * - cell area
     - 6,934.0 um2
     - 7,488.1 um2

Flat run 007
------------

``make flat-timing`` on both whole runs' parasitics gave FLAT PASS in both
modes (``runs/flat_007_ports.txt``). Each slice's registers lie within
-5.8 to +5.3 ps of the top's mean at SS (453.5 ps) and -1.9 to +6.9 ps at FF
(297.3 ps).

The top's shares of three slice port groups now exceed their fixed budgets:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - flat_006
     - flat_007
   * - ``result_*``
     - 610 ps
     - 510.4 ps
     - 661.6 ps
   * - ``drain_*``
     - 444.5 ps
     - 422.2 ps
     - 538.9 ps
   * - ``stall``
     - 444.5 ps
     - within
     - 551.9 ps

The hold buffers on the slice outputs into the strip rose from 1,154 to
4,068, and they stand on these groups' paths. The slice's outputs now reach
the top earlier at FF against the top's registers than in release 1.2, so
hold repair padded them; the cause of that shift (the slice's new tree, or
the top's new synthesis) was not found in this session. Flat timing still
meets at every port because the slice side of each path has the margin.
This target is missed.
