Slice run 010: the spare pool in the base layers
================================================

This run adds a pool of spare cells to the slice of run slice_009 and changes
nothing else in its flow. The layout is commit ``452aa37``; the release commit
rebuilds it to the same DEF.

The pool is placed after global placement (``flow/common/spares.tcl``): a
module of 21 LVT spares and a tie cell at the centre of the logic in every
36 um square that holds at least 100 cells, and more modules until each cell
lies within 44 um of one. The slice got 14 modules. The spares carry
``dont_touch`` and their tie nets too, and the spare flops only from the tree
on, because the tree builder stops on a sink that may not be touched. They
stay off the scan chains.

Failed attempt
--------------

The first run connected no clock to the spare flops: the module script took
only pins of signal type, and ``CLK`` is of clock type. The placement step's
run record stopped on "28 clock pin(s) of registers have no clock". The
script now takes both types.

The second run stopped at the scan order after the tree with "scan_in[0] ends
at _03068_, which reaches scan_out[0] through no buffer". Setup repair had
put an inverter pair on one hop (``rebuffer554``), and the walk along the
chain passed buffers only. It now passes inverters, and removes idle ones
with idle buffers. On the top, a chain end reached its scan output through
five repair buffers, past the walk's bound of four levels, which is now 16.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_009
     - This run
   * - spares (modules, flops)
     - none
     - 294 (14, 28)
   * - farthest placed cell from a module
     - no module
     - 35.9 um (limit 50 um)
   * - placed cells without spares, ``make sizes``
     - 23,474
     - 23,610
   * - hold buffers
     - 2,417
     - 2,609
   * - setup slack, SS (sign-off)
     - +44.2 ps
     - +76.8 ps
   * - hold slack, FF (sign-off)
     - +8.8 ps
     - +8.3 ps
   * - mean clock latency, SS / FF
     - 161.3 / 106.1 ps
     - 162.0 / 105.4 ps
   * - clock skew
     - 24.2 ps
     - 36.9 ps
   * - power at SS, logic (less 60.09 mW in the macros)
     - 68.66, 8.57 mW
     - 68.63, 8.54 mW
   * - clock tree power
     - 1.69 mW
     - 1.79 mW
   * - static IR drop at SS
     - 0.363%
     - 0.469% (limit 0.5%)
   * - utilization (cells with taps and macros)
     - 50.5%
     - 50.9%, of which the spares take 0.3 points

The setup figure rose because sign-off now holds ``result_*`` to the budget
record's 610 ps, where the first-matching entry had held it to 444.5 ps
before. The 28 spare flops lie within the spread of the other sinks (149.8
to 185.4 ps against 148.8 to 185.7 ps at SS), so the wider skew comes from a
tree that the new placement built differently, not from the spares. The IR
drop rose by 0.106 points with the same power; the cause was not found.

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first whole run failed only ``record`` (setup slack and cell area off
``runs/signoff.csv``); the slice's rows were updated from that run and the
second run passed.
