Indexer run 001: first placement, scan ports timed in functional mode
=====================================================================

The indexer top (25,376 cells from synthesis, 8,655 flops) was floorplanned
at 540.432 x 339.660 um with the eight slices in two rows, its pins placed in
the order of the interface document, its power grid built, and placed and
repaired for setup. The slices were represented by a stand-in abstract made
from their RTL ports and the first-estimate size (126.144 x 138.24 um), with
60 ps of setup and 110 ps of clock-to-output at the slow corner. Every figure
below rests on that stand-in and is an estimate.

Setup missed by 308 ps. The worst endpoints were the scan outputs of the far
slices and the pivot chooser's range registers:

.. code-block:: text

   scan_out[15] (output)                 418.00  726.28 -308.28 (VIOLATED)
   scan_out[14] (output)                 418.00  723.42 -305.42 (VIOLATED)
   u_pivot.above_high[21]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  853.42 1042.87 -189.45 (VIOLATED)
   u_slice7/scan_in[1] (tsi_slice)       802.00  886.63  -84.63 (VIOLATED)

The functional constraints gave each scan port half of the core period. A
chain of slice 7 runs about 640 um from the north-east slice to the west edge,
which no buffered wire covers in 418 ps. In functional mode these ports carry
no data, because no scan flop takes its scan input while ``scan_en`` is low
and ``scan_out`` is read only while shifting. The functional constraints now
drop the setup check from ``scan_in`` and to ``scan_out`` and keep the hold
check. The shift mode still times them at 10 ns.

With the scan paths out of reach, the setup repair stopped while the pivot
chooser's paths still missed by 189 ps (a state register fanning out through a
25 fF wire into a chain of seven OA332 gates). The same RTL met once the scan
ports were fixed (run 002).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cell area (um²)
   * - 001
     - -308.3 ps
     - -6,995.0 ps
     - -9.5 ps
     - 4,994.4
   * - 002
     - +11.6 ps
     - 0.0 ps
     - -9.3 ps
     - 5,066.8

Not checked: hold (ideal clocks), the clock tree, routing and IR drop.
