Indexer run 006: slice views from the routed slice
==================================================

The slice's views were written again from its routed and extracted layout,
with a built clock tree, and synthesis of the top took the new slow view. The
top was then placed with the same scripts and settings as run 005. The die,
channels and pins did not change (539.136 x 339.660 um, channels of 9.648 and
9.960 um).

Setup now misses by 18.3 ps in 13 endpoints (TNS -123.9 ps), within the
placement target of -44 ps. The worst paths are the same near-critical logic
as before, in the pivot chooser, the decision unit and the drain:

.. code-block:: text

   u_pivot.above_high[4]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  853.50  871.84  -18.34 (VIOLATED)
   u_decision.count_final_3$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  844.16  861.96  -17.80 (VIOLATED)
   u_drain.beat_last$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  845.10  854.39   -9.28 (VIOLATED)

Between runs 005 and 006, and in a run between them that had the new
synthesis with the older views (-5.9 ps), the worst slack moved between +5.7
and -18.3 ps with no change to the flow.
These paths sit at the edge of the period in the netlist itself, so small
changes in synthesis or placement decide them. Margin has to come from the RTL
(registering the pivot chooser's phase decode, or splitting its compare chain)
rather than from the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow (tracks)
     - Nets across the strip's middle
   * - 005
     - placed slice, no tree
     - +5.7 ps
     - 0.0 ps
     - -10.3 ps
     - 95
     - 904
   * - 006
     - routed slice
     - -18.3 ps
     - -123.9 ps
     - -9.4 ps
     - 100
     - 840

The floorplan check passed on the placed DEF: eight slices at R0 in their
columns, channels at most 9.960 um, no top cell over a slice, 415 south pins
on M5 and 121 west pins on M4 in the interface document's order, signals at or
below M7 and the grid at or below M9. It fails, as intended, on a copy of the
DEF with one slice mirrored, one slice moved 3 um east and two query pins
swapped (four failures and a non-zero exit):

.. code-block:: text

   check: FAIL orientation/u_slice5: MY
   check: FAIL row/u_slice3: north neighbour 9.960 um away, columns -3.000 um apart
   check: FAIL channels: widest channel 12.648 um, limit 10 um
   check: FAIL pins/south: 415 pins on M5, out of order
   Error: check_floorplan.tcl, 375 check: 4 failed

Not checked: hold (ideal clocks), the clock tree, scan (not yet swapped or
stitched at the top), routing, DRC of the grid's vias and IR drop.
