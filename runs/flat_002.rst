Flat run 002: both levels from their sign-off files
===================================================

This is the first flat timing run on the final layouts of both levels. It
reads the slice's final netlist and its SS and FF parasitics from the slice's
whole sign-off run (commit ``b852365``), and the top's from the top's first
whole sign-off run (run indexer_014, commit ``bc23a7c``), copied aside so that
a later sign-off run could not empty them. Each slice's parasitics are read
at its own instance. The command was::

    make flat-timing FLAT_TOP_NETLIST=... FLAT_TOP_PARASITICS=... \
        FLAT_SLICE_NETLIST=... FLAT_SLICE_PARASITICS=...

with the four paths pointing at the copies. Each of the four sessions (two
modes, two corners) took under a minute.

Slice ports
-----------

Every port group meets at every instance in both modes. The budget record in
the specification lists each group's worst slack, its late budget range and
every instance. The narrowest group is ``result_*``, with +121.1 ps of setup
at u_slice2, and the narrowest hold is ``command_*`` at u_slice3 (+38.4 ps).

Whole design
------------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +64.6 ps
     - +11.2 ps
   * - func, FF
     - +246.0 ps
     - -2.4 ps (1 endpoint)
   * - shift, SS
     - +195.3 ps
     - +11.2 ps
   * - shift, FF
     - +509.1 ps
     - -2.4 ps (1 endpoint)

The shift mode no longer fails at the ready outputs, since the shift
constraints bound the raw resets only up to the registers.

The one hold miss is the top's port ``scan_out[16]``, which carries a 0 ps
early budget in the functional mode too:

.. code-block:: text

   Endpoint                              Required  Actual   Slack
   scan_out[16] (output)                 321.7     319.3    -2.4 (VIOLATED)
   index_data[70] (output)               321.7     322.2     0.5 (MET)
   index_data[87] (output)               321.7     322.6     0.9 (MET)

The port budgets count from the mean clock arrival at the registers. In the
flat design that mean takes in the 31,984 slice registers, which the tree
clocks later than the top's own (296.7 against 281.7 ps at FF), so every top
output loses about 15 ps of hold against the top's own sign-off, which read
+8.5 ps. The check fails on this miss.

Clock tree of both levels
-------------------------

The flat sessions also measure the clock arrival at every ``core_clk``
register of both levels. The spread is that between the earliest early and
the latest late arrival, so it holds the 5% on-chip variation as well as skew.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Earliest
     - Latest
     - Mean
     - Spread
   * - SS
     - top, 8,989
     - 411.9 ps
     - 498.3 ps
     - 455.0 ps
     - 86.4 ps
   * - SS
     - slices, 3,998 each
     - 391.5 ps
     - 549.2 ps
     - 475.6 to 499.6 ps
     - 130.7 to 136.5 ps
   * - SS
     - all, 40,973
     - 391.5 ps
     - 549.2 ps
     - 477.7 ps
     - 157.7 ps
   * - FF
     - top
     - 253.6 ps
     - 307.6 ps
     - 281.7 ps
     - 53.9 ps
   * - FF
     - all
     - 232.3 ps
     - 352.5 ps
     - 296.7 ps
     - 120.2 ps

The slices' registers arrive 20 to 45 ps after the top's mean at SS, although
the top's tree aimed them at it from the slices' timing views. That costs the
paths from the slices into the strip setup slack and gives the paths into the
slices hold margin.

Not done
--------

The budgets were not revised, and no hold repair for ``scan_out[16]`` was
made.
