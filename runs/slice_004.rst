Slice run 004: placement at four lanes and the first views
==========================================================

The slice (``LANES`` = 4, 18,717 cells from synthesis) was floorplanned at
126 x 138 um, with its power grid, well taps and scan flops, placed, and
repaired for setup with sizes and buffers only. It was timed at the slow corner
with ideal clocks, 5% OCV, 27 ps of setup uncertainty and the half-period port
budgets, as sign-off will time it. The placed netlist was then proved equal to
the RTL with ``scan_en`` held at 0, and the LEF and the timing views of three
corners were written for the top.

The worst setup paths run through the first adder stage of the dot-product
lanes:

.. code-block:: text

   u_score_array.g_lane[1].u_lane.half_sum[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  824.69  791.04   33.65 (MET)
   u_score_array.g_lane[2].u_lane.pair_sum[37]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  824.99  784.69   40.30 (MET)
   u_score_array.g_lane[1].u_lane.half_sum[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  837.74  796.24   41.49 (MET)

The worst slack inside the slice at each port group, with 444.5 ps left
outside for the top:

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Worst slack
   * - ``key_write``, ``key_pair``
     - in
     - 258.9 ps
   * - ``broadcast_data``
     - in
     - 336.2 ps
   * - ``command_*``
     - in
     - 326.1 ps
   * - ``core_rst_n``
     - in
     - 338.2 ps
   * - ``drain_ready``
     - in
     - 128.3 ps
   * - ``result_*``
     - out
     - 185.2 ps
   * - ``drain_valid``, ``drain_mask``, ``drain_offset``
     - out
     - 137.0 ps
   * - ``stall``
     - out
     - 219.1 ps

``drain_ready`` is the tightest input because it is not registered on entry.
It drives the drain's output logic directly, through two inverters with 24 and
30 loads. The scan ports carry no path until the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Cells
     - SLVT share
     - Cell area (um²)
     - Utilization
   * - floorplan (no wires)
     - 3.9 ps
     - 18,705
     - 8.8%
     - 3,057.6
     - 52.1%
   * - placement
     - 33.7 ps
     - 20,633
     - 16.3%
     - 3,233.7
     - 53.1%

A global route of the placed slice (M2 to M6, without the clock tree) used
14.2% of the tracks and left no overflow. The early sign-off check of both
modes' constraints and of the taps passed on the placed DEF. The placement is
the same from one run to the next for the same inputs.

Not checked: hold (ideal clocks, worst -8.2 ps before any tree), the clock
tree, routing and extraction. The timing views come from this placement
without a clock tree, so ``core_clk`` shows the load of every flop's clock pin
and the arcs hold no tree latency. They serve the top's first placement only.
