Slice run 007: outline for 53% and the first passing sign-off
=============================================================

The slice of run 006 read 56.9% utilization after routing, against the target
of 53%, because the clock tree and about 6,200 hold buffers came after the
floorplan had been sized at 53.1%. The outline was grown by about 4% in each
direction, from 126 x 138 um to 131.22 x 143.64 um (2,430 sites by 532 rows),
and the slice was rebuilt from synthesis to GDS and its abstract at eight
threads, in under two minutes. The netlist is the one of run 006. Rebuilding
twice gave the same final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (126 x 138 um)
     - Run 007 (131.22 x 143.64 um)
   * - core area
     - 16,816.3 um²
     - 18,259.4 um²
   * - cells after routing, without taps and fill
     - 27,558
     - 26,678
   * - cell area
     - 3,873.1 um²
     - 3,839.1 um²
   * - utilization (cells and macros over the core)
     - 56.9%
     - 52.3%
   * - SLVT share
     - 10.2%
     - 10.8%
   * - setup slack, SS, extracted
     - +67.1 ps
     - +68.6 ps
   * - hold slack, FF, extracted
     - +8.8 ps
     - +9.7 ps
   * - static IR drop
     - 0.30%
     - 0.31%
   * - wire length
     -
     - 195,017 um, no router violation

The figures of run 007 come from the whole sign-off run below, and the
utilization also from the project's target check, which read 52.3% (cells
3,927.3 um² with taps, macros 5,617.9 um², core 18,259.4 um²).

Whole sign-off run
------------------

``signoff run signoff/slice.toml --record`` on commit ``8dafb0a`` passed every
check. The slice-level testbench, an extra bench of this configuration,
catches the mutants that the top's bench leaves (26 of 30 and 19 of 20 in
all).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 508 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: the deck ran on 42 of the die's 210 windows; --seed draws others
           note: 20398 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 558 s
   PASS  ir           2 of 2 items passed, 609 s
   figures: bench_query_cycles=908 synth_cells=18705 die_area_um2=18848 core_area_um2=18259
     cell_area_um2=3839.1 wire_length_um=1.9502e+05 power_mw=67.966 period_ns=0.889
     setup_slack_ns=0.068565 hold_slack_ns=0.009677 timed_endpoints=17378 exceptions=2
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The shift mode has 4.62 ns of setup slack at SS and the same hold slack as the
functional mode. Clock skew across the slice's registers is 18.7 ps, with a
latency of 227.7 ps at SS and 137.3 ps at FF.

Not checked here
----------------

DRC ran on 42 of the die's 210 windows, as the sign-off deck chooses for a
block of this size. The fakeram macros have no layout and enter DRC and LVS as
black boxes.
