Slice run 001: scan enable in the functional mode
=================================================

Two placements of the slice were made from one floorplan database (126 x 138
um, 3,986 flops, all swapped for scan flops), with the functional constraints
at the slow corner, 5% OCV, 27 ps of setup uncertainty and ideal clocks. They
differ only in ``scan_en``. In run A the functional constraints hold it at 0 by
case analysis. In run B it is a plain input with the same 444.5 ps budget as
the other ports, so that the functional mode would also time the scan paths.

In run B the placement repair built a tree of up to seven inverters and
buffers from ``scan_en`` to the 3,986 scan enables and the 28 clock gates, and
every enable met its setup. The worst of them, and the path to a clock gate:

.. code-block:: text

   u_select.above_min[11]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  785.37  721.46   63.91 (MET)
    444.5  444.5 ^ input external delay
     10.6  455.1 ^ scan_en (in)
    ...
      2.3  653.6 ^ u_sample_store.g_sample[6].u_gate.u_cell/SE (ICGx1_ASAP7_75t_R)
    -62.2  799.8   library setup time
                   146.2   slack (MET)

The tree costs slack and SLVT cells for a signal that never changes in the
functional mode, and the top would have to deliver ``scan_en`` to every slice
within the same budget.

.. list-table::
   :header-rows: 1

   * - Run
     - ``scan_en`` in the functional mode
     - Worst setup slack
     - SLVT share
     - Cells
   * - A
     - held at 0
     - 39.7 ps
     - 18.7%
     - 20,759
   * - B
     - free, 444.5 ps budget
     - 23.7 ps
     - 24.9%
     - 20,830

Decision: the functional constraints hold ``scan_en`` at 0 and the shift
constraints hold it at 1. The scan paths between flops are then timed only in
the shift mode, so their hold must be repaired in a pass of its own after the
clock tree, with ``scan_en`` left free. The placement still gives ``scan_en``
a buffer tree (``repair_design -case_ports``).

Not checked: the spread of these figures from one placement to the next was
not measured, so the difference in slack and SLVT share is only indicative.
Hold is not judged before the clock tree. The hold pass for the scan paths is
not written yet.
