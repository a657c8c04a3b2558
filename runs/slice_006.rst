Slice run 006: routing, GDS and the first sign-off runs
=======================================================

The slice of run 005 was routed globally on M2 to M6 with no overflow, repaired
on the global routes at both corners, routed in detail to no violation, filled
and streamed to GDS with the kit's cell layouts. The fakeram macros ship no
layout and stay empty cells. Tool log lines are in ``tools/logs/slice_006.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Cells
     - Cell area (um²)
     - SLVT share
   * - stitch
     - 50.9 ps
     - -8.7 ps (ideal clock)
     - 20,407
     - 3,245.2
     - 13.9%
   * - clock tree
     - 0.4 ps
     - 3.0 ps
     - 26,423
     - 3,770.9
     - 10.7%
   * - global route
     - 21.2 ps
     - 3.4 ps
     - 27,558
     - 3,873.1
     - 10.2%
   * - sign-off, extracted
     - 67.1 ps (SS)
     - 8.8 ps (FF)
     - 27,558
     - 3,873.1
     - 10.2%

Cells leave out taps, fillers and decaps. The flow's own timing of the
extracted layout read -11.4 ps of hold at the fast corner, at a candidate
bank input, where sign-off reads 8.8 ps. The flow times under its sign-off
aim, which counts coupling on early edges, so it is the more pessimistic by
about 20 ps here. No hold repair after routing was made.

First sign-off run
------------------

The whole run failed three checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 224 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: command_valid, key_write
   FAIL  mutants      1 of 2 items passed, 653 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slice: run once with --record, and commit it
   SIGNOFF FAIL slice (not signed off): 25 passed; failed: mutants, electrical, record

``command_valid`` and ``key_write`` each feed a gate beside their entry flop.
The stitch stage now puts a BUFx2 on every input that feeds anything but
flops, buffers and inverters, which also caught ``drain_ready``. The
electrical, slack and clock checks then passed on the new layout
(``--only slack,electrical,clocks``). The mutant survivors change no output
that the bench checks, and the bench is not part of this flow, so the row
``slice:mutants:all`` stands in ``signoff/pending`` with its figure. The
second whole run was made with ``--record``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 212 s
   PASS  slack        36 of 36 items passed, 218 s
   OPEN  mutants      1 of 2 items passed, 1096 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN slice (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, func, SS
     - 63.4 ps
     - 67.1 ps
   * - hold slack, func, FF
     - 9.3 ps
     - 8.8 ps
   * - setup slack, shift, SS
     - 4.62 ns
     - 4.62 ns
   * - clock latency, SS
     - 214.2 ps
     - 223.6 ps
   * - clock skew / port skew
     - 16.2 / 7.8 ps
     - 22.2 / 13.9 ps
   * - clock slew, TT
     - 33.4 ps
     - 31.9 ps
   * - power
     - 68.1 mW
     - 68.0 mW
   * - static IR drop (limit 1%)
     - 0.25%
     - 0.30%
   * - utilization
     - 57.0%
     - 56.9%
   * - wire length
     - 195,602 um
     - 195,002 um
   * - router, DRC and LVS errors
     - 0, 0, 0
     - 0, 0, 0

The scan shift test (``make slice-scan-shift``) passes on the final netlist,
1,993 flops a chain and 300 bits compared at each output. Tied low at one scan
input of chain 1 in a scratch copy of the netlist, it failed with 158 of 300
bits wrong. ``make slice-equiv-final`` proves the final netlist equal to the
RTL with ``scan_en`` held at 0. The LEF and the three timing views were
written again from the routed database and its extracted parasitics.

Not checked: the mutants bar, which is the bench's. The SRAM figures rest on
their typical views and on 2.5 and 1.5 mW for each macro, so the bank timing,
power and IR drop are estimates. The DRC deck ran on 37 of the 182 windows of
10 um, and 20,117 markers of rules that stock blocks also break were not
judged. Flat timing with the top has not been run.
