Slice run 011: the slice's outputs held past its mean clock
===========================================================

This run takes the slice of run slice_010 and changes one thing in its flow:
before each hold repair (after the clock tree and on the global routes),
``flow/slice/output_hold.tcl`` sets a minimum output delay of -40 ps on the
``result_*``, ``drain_valid``, ``drain_mask``, ``drain_offset`` and ``stall``
outputs, against the same reference pin at the mean clock arrival that the
SDC uses. Hold repair then keeps those outputs at least 48 ps (40 ps and the
8 ps hold uncertainty) past the slice's mean clock. The SDC, which sign-off
reads, keeps the early budget of 0 ps. The layout is commit ``7de34c3``.

Cause
-----

Run indexer_018 put 4,068 hold buffers on the slice outputs into the strip,
where indexer_017 had put 1,154, and their delay at SS took the top's shares
of ``result_*``, ``drain_*`` and ``stall`` over their budgets (flat run
flat_007). The top's flow was the same but for the pool, so the slice's
timing views were compared. In the fast view of release 1.2's slice, the
earliest clock-to-output of each output group was 15 to 40 ps later than in
slice_010's. Timing both slices' netlists with their FF parasitics and the
same SDC showed why: release 1.2's slice had delay cells on its output paths
(``hold7705``, an HB4, between the ``result_valid`` register and its output
inverter; ``hold7657`` on ``stall``, ``hold7776`` on ``drain_valid``,
``hold7703`` on ``result_data[0]``), and slice_010 had none. The registers'
clock arrived at the same time in both (91 to 92 ps from the port at FF). The
SDC never asked for those cells: at an early budget of 0 ps the outputs meet
hold by over 100 ps. Why release 1.2's flow placed them was not found; they
paid the top's hold there by chance, and the pool's new placement and tree
removed that chance.

Earliest and latest clock-to-output of the slice's fast view (ps, at the
smallest slew and load of the tables), by output group:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (slice_009)
     - slice_010
     - This run
   * - ``result_data``
     - 130.3 to 154.4
     - 108.8 to 131.8
     - 136.2 to 151.7
   * - ``result_valid``, ``result_kind``
     - 148.6, 153.9
     - 110.3, 114.2
     - 144.7, 142.9
   * - ``drain_offset``
     - 129.3 to 148.4
     - 114.7 to 129.7
     - 155.7 to 175.6
   * - ``drain_mask``, ``drain_valid``
     - 137.6, 144.7
     - 120.5, 130.9
     - 147.1, 167.0
   * - ``stall``
     - 141.4
     - 117.4
     - 171.3

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - slice_010
     - This run
   * - setup slack, SS
     - +76.8 ps
     - +52.1 ps
   * - hold slack, FF
     - +8.3 ps
     - +9.3 ps
   * - hold buffers (``make sizes``)
     - 2,609
     - 2,747, of which 200 on the output ports
   * - placed cells without spares (``make sizes``)
     - 23,610
     - 23,673
   * - spares (modules, flops), farthest cell
     - 294 (14, 28), 35.9 um
     - 294 (14, 28), 35.9 um
   * - mean clock latency, SS / FF
     - 162.0 / 105.4 ps
     - 162.7 / 106.0 ps
   * - clock skew
     - 36.9 ps
     - 36.7 ps
   * - power at SS, logic (less 60.09 mW in the macros)
     - 68.63, 8.54 mW
     - 68.75, 8.66 mW
   * - static IR drop at SS
     - 0.469%
     - 0.470% (limit 0.5%)
   * - cell area, utilization
     - 3,591.0 um2, 50.9%
     - 3,594.6 um2, 50.9%

The worst setup path is now ``result_data[24]``, whose two delay cells take
90 ps at SS; sign-off holds it to the 610 ps budget.

The first whole run with the release bars failed only ``record`` (setup slack
+52.1 ps against the recorded +76.8 ps); ``runs/signoff.csv`` took its
figures in commit ``7de34c3``.

::

    SIGNOFF FAIL slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
