Indexer run 004: real slice views, grid vias and the repair's price
===================================================================

From run 003 on, the top is placed against the slice's own views (LEF and the
slow and fast timing models from slice run 004, placed without a clock tree).
The die follows the slice's 126 x 138 um and comes to 539.136 x 339.660 um,
with channels of 9.648 um between columns and 9.960 um between rows.

Run 003 missed setup by 17.9 ps in three endpoints of the pivot chooser. Its
grid, however, joined the M2 rails to the M7 straps with V6 arrays whose cuts
stood 34 nm apart, against the 45 nm that the DRC deck asks for:

.. code-block:: text

   - via6_7_544_36_1_8_66_66 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 34 34 ...

Run 004 gave that connection a cut pitch of 0.078 um (46 nm spacing, 7 cuts
instead of 8). The placement moved with the changed blockages, and setup then
missed by 59.3 ps, in the decision unit and again in the pivot chooser:

.. code-block:: text

   u_decision.wanted_3[13]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  845.53  904.84  -59.31 (VIOLATED)
   u_pivot.above_low[16]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  853.17  878.69  -25.52 (VIOLATED)

The repair log showed why it stopped short:

.. code-block:: text

   [INFO RSZ-9933] Room was not short (24327 um^2 free, 462.3 % of the cells): further steps gained less than they cost
   [INFO RSZ-9960] The target was taken to be out of reach: ... Fewer steps were taken

The strip holds about five times more free area than cells, so area costs
little there. Run 005 sets the repair's price of speed higher (the tool's own
setting stands in the tools folder), and met setup with 0.1% more cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow (tracks)
     - Cell area (um²)
   * - 003
     - real slice views
     - -17.9 ps
     - -22.3 ps
     - -10.1 ps
     - 103
     - 5,205.0
   * - 004
     - V6 cut pitch in the rail stack
     - -59.3 ps
     - -458.0 ps
     - -9.2 ps
     - 107
     - 5,165.0
   * - 005
     - repair spends area for speed
     - +5.7 ps
     - 0.0 ps
     - -10.3 ps
     - 95
     - 5,218.7

The trial global route of run 005 leaves 95 gcell edges one track over their
adjusted capacity, all near the strip's middle (x about 300 um, y 39 to 45 um),
with free tracks on every one. 904 nets cross the strip's vertical mid-line,
where the plan estimated about 720. The worst remaining paths are the pivot
chooser's compare chain (a 44-load phase decode, then six OA332 gates in
series) and the decision unit's prefix sums, both within a few picoseconds.

Not checked: hold (ideal clocks, -10.3 ps before any tree), the clock tree,
scan (the top's flops are not yet swapped or stitched, and the slice views have
no arc on ``scan_out``), routing, DRC of the grid's vias, and IR drop. The
slice views carry no clock tree latency, so these figures are estimates.
