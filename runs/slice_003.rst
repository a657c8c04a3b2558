Slice run 003: trial synthesis and LANES
========================================

The slice RTL was synthesized at 2, 3 and 4 lanes with the functional
constraints at the slow corner (``make slice-trial``). The logic was optimized
across module borders while the cells were still counted by module, so the
score array is counted alone. Cells include the 12 SRAM macros. Logic cells
leave out buffers and tie cells. The cell area is the standard cells alone,
without the 5,617.9 um² of the macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Logic cells
     - Score array cells
     - Flops
     - Cell area (um²)
     - SLVT share
   * - 2
     - 15,581
     - 15,566
     - 3,574
     - 3,580
     - 2,207.6
     - 7.4%
   * - 3
     - 17,554
     - 17,539
     - 5,226
     - 3,783
     - 2,474.8
     - 8.0%
   * - 4
     - 18,717
     - 18,702
     - 6,342
     - 3,986
     - 2,652.9
     - 8.7%

All three met the 889 ps clock by the synthesis estimate of the layout (0, 1
and 5 ps to spare). The third lane costs more than the fourth (1,652 against
1,116 score array cells), because three lanes walk the four key banks in
rotation.

Decision: ``LANES`` stays 4, the count nearest the 24,000 cells of the size
estimate. The slice comes out smaller than estimated, so the outline was not
enlarged. With the scan flops, the well taps and the macros, the 126 x 138 um
die (a core of 123.8 x 135.8 um) is 52.1% full at the floorplan and 53.1% after
placement repair, against the target of 53%.

Not checked: the RTL was still changing while these runs were made, so the
counts hold for that snapshot only. The clock tree, hold buffers and routing
will add to the utilization.
