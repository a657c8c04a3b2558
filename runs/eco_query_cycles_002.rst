ECO run eco_query_cycles_002: the query time change, patch and stage reworked
=============================================================================

This record continues ECO run eco_query_cycles_001. The base is the release
1.3.2 top rebuilt on this machine (``build/indexer``, 8 threads, from the
tree at commit ``e562b97``). Commit ``8296f4d`` (``v1.3.2``), built in a
worktree of its own on the same machine, gave the same ``final.def`` at both
levels, byte for byte (MD5 ``b1cfda52cbfd6e58161c9660a233c647`` for the top,
``674c3fe9a764075fbbb470db8535449b`` for the slice).

Run 29 gave the first layout that the stage accepts: no router marker, no
patch wire within a clock net's rule, every instance as in the base and
every rerouted net with changed pins. It misses setup at SS by 270.1 ps, so
the change is not signed off. Runs 24 to 27 ran the stage from a copy of the
tree in ``/tmp`` with the clock spacing rounds and check taken out, to read
the patch's timing on a routed layout; those layouts are probes, not results
of the stage.

Commands
--------

::

    make query-cycles-eco THREADS=8 -o build/indexer/final.def ...
    make ECO_BUILD=DIR QUERY_CYCLES_DIR=CHANGE DIR/query_cycles/eco.def THREADS=8 ...
    signoff run signoff/indexer_query_cycles.toml --only lock,design,bench --out build/so_qc_bench4
    signoff run signoff/indexer_query_cycles.toml --only lock,design,coverage,mutants --out build/so_qc_mut4

Timing figures are the stage's patch timing (extracted wires, the libraries'
tables, the constraints' derates and uncertainty, one session a mode and
corner), as ``reports/eco_timing.txt`` prints it.

The patch
---------

The first form of the patch (272 cells) took spares all over the pool,
because synthesis used one-a-module masters (42 OAI21 of the pool's 47) and
rebuilt whole control paths from their registers. Four revisions of the RTL
patch shrank it and took its deep paths off the spares:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Revision
     - Change
     - Cells (flops)
   * - 1
     - as in ECO run eco_query_cycles_001, AO22 avoided
     - 272 (41)
   * - 2
     - ID bits [1:0] forced on the address compare alone, not on the access
       state machine's terms; the capture register clears through its
       enable, held high in a core reset, in which the count is zero; the
       overflow bit is captured and ORed in at the read
     - 244 (42)
   * - 3
     - the count stops at 0xFFFF (``query_full``) instead; the read leg is a
       NOR2 and an XOR2 a bit, since bits [15:3] of the STATUS word are
       zero; the clear is registered with the core reset folded in
       (``query_clear_q``)
     - 239 (42), 246 (42) without AOI21 and OAI21
   * - 4
     - the upper nibbles' compares with 0xF are registered
       (``query_nibble_full``), since the carries read them only with the
       low nibble at 14
     - 252 (45) without AOI21 and OAI21
   * - 5
     - a copy of ``query_clear_q`` and ``query_done_q`` for each byte of the
       count and of the register
     - 258 (47) without AOI21 and OAI21

Each revision passed the ECO configuration's bench (16 of 16 items,
``bench_query_cycles`` 908) with the testbench patch unchanged. Revisions 3,
4 and 5 passed coverage (100% of lines and branches) (2 of 802, 803 and 808 points left out, in the base's
sequencer) and mutants (29 of 30, 20 of 20 in control, the survivor in the request synchronizer's
reset value, released logic).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Stage and patch
     - Result
   * - 11
     - revision 1, 6 gates a module
     - stopped at the assignment: no free OAI21 in a module with room
   * - 12
     - revision 2, 8 gates a module
     - 0 markers, 343 nets rerouted, 0 with unchanged pins, every instance
       as in the base; the clock spacing check found 19 patch wires within
       the clock rule (M4 to M6, 24 and 32 against 48 and 64 database
       units, at x 355 to 383 um); probe timing -1,572.8 ps func SS,
       -432.2 ps func FF, patch hold +21.1 ps
   * - 13
     - revision 3, spares within 100 um preferred, long nets buffered from
       any free buffer
     - buffers landed 138 to 550 um from their drivers, stopped
   * - 14
     - buffers only within 25 um of the driver
     - 2 markers left after six rounds of moves, stopped by the stage
   * - 15
     - cells taken in order of their links to placed cells
     - 6 markers left: shorts on M1 between the tie net ``spare_42_low``
       and three patch nets, at a spare that a moved cell took
   * - 16
     - region limited to the strip
     - no free AOI21 left in the region after pin moves, stopped
   * - 17
     - AOI21 and OAI21 avoided, tie nets of moved cells routed again
     - 0 markers, 355 nets rerouted, 0 with unchanged pins; clock spacing
       failed; probe timing -1,401.5 ps func SS, -293.2 ps FF
   * - 18
     - as 17 with AOI21 and OAI21 allowed
     - 0 markers; clock spacing failed; probe timing -1,057.4 ps func SS
   * - 19
     - spacing faults routed again around blockages at the faults
     - 181 markers, shorts of base wires with the blockages, stopped
   * - 20
     - annealing on half-perimeter lengths; restored clock nets held on
       shapes widened by their rule
     - 576 markers at the widened shapes, stopped
   * - 21
     - markers counted only where a movable net meets them
     - 30 left, between widened restored clocks and unmoved clock nets
   * - 22
     - every clock net held widened during the restore
     - 7,097 markers, 459 on patch nets, stopped
   * - 23
     - annealing on driver-to-load lengths; spacing faults routed again
       beside clock shapes widened within 5 um of each fault
     - 0 markers before the spacing rounds; the faults stayed after four
       rounds (the router left about 1,000 markers at the widened shapes
       each round), stopped
   * - 24
     - run 23 without the spacing rounds (probe)
     - 0 markers, 346 nets rerouted, 0 with unchanged pins; timing
       -844.5 ps func SS, -14.5 ps func FF, hold +3.7 ps func FF
   * - 25
     - revision 4, moved cells aimed at the middle of what they join (probe)
     - 0 markers, 354 nets rerouted, 0 with unchanged pins; timing
       -1,026.4 ps func SS, -196.5 ps shift SS, -35.2 ps func FF, hold
       +1.2 ps
   * - 26
     - run 25 with 12 gates a module (probe)
     - 0 markers, 348 nets rerouted, 0 with unchanged pins; timing
       -269.2 ps func SS, -43.0 ps shift SS, FF setup +257.0 ps, hold
       +1.2 ps; 13 wires within the clock rule
   * - 27
     - 16 gates a module (probe)
     - 0 markers; timing -424.3 ps func SS
   * - 28
     - 12 gates a module, spacing rounds with faults placed at the clock
       box's corner
     - faults 13, 6, 10, 8, 10 over the rounds, stopped
   * - 29
     - faults placed where the patch wire passes the clock box, windows and
       nets gathered over the rounds (commit ``1bf3bf8``)
     - accepted: 0 markers, 348 nets rerouted, 0 with unchanged pins,
       faults 13, 6, 0; 0 wires within the rule by the make step's check;
       patch timing -270.1 ps func SS, -43.0 ps shift SS
   * - 30
     - revision 5: a copy of the clear and of the capture enable for each
       byte (258 cells, 47 flops; commit ``2dd282f``)
     - accepted: 0 markers, 359 nets rerouted, 0 with unchanged pins,
       faults 10, 3, 0; patch timing -197.9 ps func SS, -178.1 ps shift SS,
       FF setup +257.4 ps, hold +2.5 ps
   * - 31
     - three rounds of annealing with nets weighted by an estimate of
       their slack (a spare's delay linear in the wire it drives)
     - accepted; patch timing -32.6 ps func SS, +73.1 ps shift SS
   * - 32
     - five rounds, with a square term in the delay for a long wire's slew
       (commit ``148f53e``)
     - accepted: 0 markers, 0 rerouted nets with unchanged pins, faults 18,
       4, 0; patch timing +12.3 ps at SS in both modes, FF setup
       +257.3 ps, hold +1.4 ps; the stage took 161 s
   * - 33
     - run 32 with a cost for a driver's wire beyond 70 um and buffers on
       nets from 60 um
     - accepted; -77.0 ps func SS, 89 pins over the slew limit in the
       stage's report (139 in run 32); taken back

Causes
------

**Spread.** The patch's flops need 23 of the strip's 31 modules with
flops, from x = 19 um to x = 445 um, and at 8 gates a module its ~210 gates
fill the strip's modules as far east. A module holds one AOI21, OAI21,
AOI22 and OAI22 each, so a cone mapped onto those masters put each gate in a
module of its own (run 17's carry path passed modules at x = 233 to 445 um).
Runs 11 to 16 also put cells into the modules between the slice rows, 150 um
north, until the region setting kept them to the strip.

**Slow nets.** An x1 spare driving 30 to 60 fF of wire gives slews of 300 to
900 ps. Run 24's worst path, from ``query_cycles[8]`` to ``query_carry[1]``,
ran through the 12-bit compare of the upper nibbles, eight gates in six
modules; revision 4 registers that compare. Run 25's worst path starts at
the registered clear, whose inverter drives 8 loads on 50 fF (642 ps slew),
and runs seven gates through modules at x = 306 to 445 um to
``query_carry[2]``:

::

    spare_18_dff0/QN (u_bridge.query_clear_q)   31.7 fF  290.1 ps   668.7
    spare_19_inv2/Y (INVx1)                     50.1 fF  642.6 ps  1030.0
    ...
    spare_3_nor2/Y (NOR2x1)                      5.3 fF  174.4 ps  2306.6
    spare_2_dff1/D (u_bridge.query_carry[2])    slack -1026.4 ps (func, SS)

**Moves at blocked pins.** A cell whose spare pin the router cannot reach
moves to another free spare of its master. With the near modules full, run
24's XOR2 at ``response_data[9]`` moved twice, to x = 377 um, 360 um from
its endpoint, and that read path lost 500 ps.

**Tie nets.** A cell moved to a new module left that module's tie net held
with its old wires on the spare's pins (run 15). The stage now routes both
modules' tie nets again.

**Clock spacing.** The router moves clock nets aside for patch wires. The
stage gives them back their base wires, but the patch wires that the router
had put beside the moved wires then lie at the default spacing, closer than
the clock rule (19 to 45 wires, on M4 to M7 near the gated clock roots at
x = 310 to 390 um). The router sees a clock's rule only on wires that it
routes as that clock's. Blockages at the faults (run 19) and clock shapes
widened by the rule (runs 20 to 23) left markers of their own and did not
move the patch wires away.

Run 32 under the whole sign-off
-------------------------------

::

    signoff run signoff/indexer_query_cycles.toml --release --out build/so_qc_full

Run 32's layout (``build/eco32`` copied to ``build/eco/query_cycles``, whose
paths the configuration names) gave SIGNOFF FAIL after 35 min (DRC 2,098 s):
28 checks passed, 3 failed (electrical, levels, record) and 3 do not apply
(antenna, rebuilt, faults). It passed lock, size, placement, structure, crossings,
bench (16 of 16), grid, equiv (6 of 6, with ``scan_en`` and ``test_mode``
at 0), design, macros, parasitics, slack (36 of 36), corners, coverage,
frozen (0 cells added, removed, resized or moved), gatesim (24 of 24 on the
ECO netlist), routing, power, rtl, constrained, clocks, exceptions, sdc,
mutants, LVS, IR, DRC (3 of 3 items, 404 of the top's 2,016 windows, the
410,952 markers of the 17 rules that stock blocks break too not judged) and
goals (7 of 7: cells added, removed, resized and moved all 0). ``levels``
failed because no sign-off run of the slice's own had judged the slice's GDS
on this machine, and ``record`` because ``runs/signoff.csv`` has no row for
the ECO configuration, which a run with ``--record`` writes. The power at SS
is 272.65 mW (272.64 mW in release 1.3.2). Slack at SS is +12.3 ps setup and +15.9 ps hold in
both modes, and hold at FF +0.9 ps, against the stage's +12.3, +14.4 and
+1.4 ps (F5 again within 1.5 ps). ``electrical`` failed all 13 items: 134 pins over the
slew limit of 320 ps at SS (worst ``spare_1_ao22_1/B1``, 772.9 ps), 37 at
TT and 5 at FF, and 5 pins over the capacitance limit of 46.08 fF (worst
``spare_11_inv2/Y``, 60.8 fF). The stage's own electrical report
(``reports/eco_electrical.rpt``) lists the same pins. An x1 spare that drives
more than about 20 fF of wire exceeds the slew limit at SS, and the patch's
broadcast and read nets run 100 to 300 um.

Run 33 added a cost for a driver's wire beyond 70 um (175 um for a buffer) to
the annealing and drove nets from 60 um up from a buffer next to the driver:
89 pins stayed over the slew limit in the stage's report and setup at SS fell
to -77.0 ps, so both changes were taken back.

Run 29 under sign-off (F5)
--------------------------

::

    signoff run signoff/indexer_query_cycles.toml --only lock,design,frozen,parasitics,slack --out build/so_qc_slack29

``frozen`` passed 6 of 6 items: 0 cells added, removed, resized or moved,
348 nets rerouted. ``slack`` failed 2 of 36 items, setup at SS in both modes
(31 of 19,799 endpoints in the functional mode). The stage's patch timing
lies within 1.7 ps of sign-off's in every mode and corner, which closes
finding F5 on this change's layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, stage
     - Setup, sign-off
     - Hold, stage
     - Hold, sign-off
   * - func SS
     - -270.1 ps
     - -270.1 ps
     - +14.3 ps
     - +15.5 ps
   * - func FF
     - +257.0 ps
     - +255.3 ps
     - +1.2 ps
     - +0.6 ps
   * - shift SS
     - -43.0 ps
     - -43.2 ps
     - +14.3 ps
     - +15.5 ps
   * - shift FF
     - +419.8 ps
     - +419.6 ps
     - +1.2 ps
     - +0.6 ps

Run 30's layout, with revision 5, under the same command (``--out
build/so_qc_slack30``): ``frozen`` passed (0 cells added, removed, resized or
moved, 359 nets rerouted), and the stage's figures lie within 3.0 ps of
sign-off's (func SS setup -197.9 against -198.1 ps, hold +15.7 against
+17.4 ps; func FF setup +257.4 against +254.4 ps, hold +2.5 against +1.9 ps;
shift SS setup -178.1 against -178.3 ps; shift FF setup +337.1 against
+337.3 ps). Its worst paths are the upper nibble's increment
(``query_cycles[12]`` to ``query_cycles[14]``, -197.9 ps, through five gates
in four modules at x = 140 to 235 um) and the read select into
``response_data[7]`` (-178.1 ps), whose NOR2 the assignment put beside the
capture flop at x = 198 um rather than near the response register at
x = 15 um.

In run 29, the worst paths at SS are the upper nibble's increment
(``query_cycles[12]`` to ``query_cycles[15]``, -270.1 ps), the capture enable
and the clear, each reaching all sixteen bits' spares (-240.3 and -239.5 ps),
and the read select into ``response_data[7]`` (-43.0 ps). The hold figure of
+0.6 ps at FF is the write data marker from ``apb_pwdata[0]``.

The patch of run 32 is drawn in ``doc/images/eco_query_cycles_run32.png``
(``scripts/eco_patch_map.py build/eco/query_cycles/eco.def
build/eco/query_cycles/reports/eco_spares.txt``, with run 32's layout in that
folder): patch flops red, patch gates blue, free spares grey, the response
and APB registers green, across the strip from x = 0 to 560 um and y = 0 to
60 um.

Flat timing with the ECO top (flat run flat_013)
------------------------------------------------

::

    make flat-timing FLAT_TOP_NETLIST=build/so_qc_full/layout/final.v \
        FLAT_TOP_PARASITICS=build/so_qc_full/parasitics FLAT_BUILD=build/checks/flat_query_cycles

with the slice's views from ``signoff run signoff/slice.toml --only
lock,design,parasitics --out build/signoff/slice``. FLAT PASS: the whole
design at all eight slice instances meets setup by +12.3 ps at SS in both
modes and hold by +14.7 ps at SS and +0.9 ps at FF, with 0 endpoints below
0. The top's shares of the slice port groups (the lower end of each group's
late range) are ``result_*`` 538.4 ps (budget 610), ``drain_*`` 383.1 ps,
``stall`` 290.8 ps and the others 271.0 to 366.2 ps (budget 444.5), against
538.2, 380.0, 286.3 and 270.1 to 365.2 ps in flat run flat_012 of release
1.3.2. ``runs/flat_013_ports.txt`` is the run's port table, as the script
wrote it. The mean clock latency at the top's registers is 436.1 ps at SS.

The change's record
-------------------

**Layers.** ``scripts/def_net_layers.py build/indexer/final.def
build/eco/query_cycles/eco.def`` on run 32: 359 nets differ, on M1 to M7 and
vias VIA12 to VIA67. M2 (864 um) and M3 (1,236 um) reach the spares' pins
and the tie nets; M4 (5,017 um, longest 127 um) and M6 (7,638 um, longest
205 um) carry the patch's runs along the strip, which the flops' spread over
400 um needs and which M2 and M4 have too few free tracks for among the held
wires; M5 (1,282 um) and M7 (1,970 um) carry the vertical hops between them
where M3 and M5 are taken. M8 and M9 are not used.

**Spares** (run 32; 258 patch cells and 14 buffers that the stage put on long
nets):

.. list-table::
   :header-rows: 1

   * - Master
     - Used
     - Left in the pool
   * - ``SDFHx1`` (flops)
     - 47
     - 15
   * - ``NOR2x1``
     - 69
     - 72
   * - ``INVx1``
     - 42
     - 99
   * - ``NAND2x1``
     - 38
     - 103
   * - ``AO22x1``
     - 20
     - 74
   * - ``BUFx2``
     - 20
     - 27
   * - ``XOR2x1``
     - 18
     - 76
   * - ``OAI22x1``
     - 16
     - 31
   * - ``XNOR2x1``
     - 2
     - 45
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 0
     - 47 each

They lie in 26 of the strip's 31 modules with flops: spare_0 12, spare_1 14,
spare_2 11, spare_3 11, spare_4 4, spare_5 8, spare_8 13, spare_9 13,
spare_10 9, spare_11 10, spare_12 15, spare_13 14, spare_14 15, spare_15 14,
spare_16 11, spare_17 9, spare_18 8, spare_19 7, spare_20 14, spare_21 7,
spare_24 8, spare_30 7, spare_33 6, spare_37 4, spare_45 14, spare_46 14
(flops included). The 16 modules between the slice rows and 5 of the strip
are untouched.

**Scan.** ``make query-cycles-scan-shift`` passed on run 32's netlist (SCAN
PASS, all 18 chains as the base has them). The 47 new flops are on no chain,
so the scan test neither sets nor reads them: the count, the capture register,
the outstanding count and the registered enables are untested by it, and so
are the patch gates between them. Where a patch gate joins a base register's
input (``response_data[15:0]``, ``word_q[2]``, ``write_data_q[0]``,
``request_control``, ``apb_prdata[1:0]``), the released leg stays testable
through the scanned base registers, and the leg from the new flops is not.

**Hand-off views.** ``make handoff``, with ``build/signoff/indexer_query_cycles``
linking to the sign-off run's folder and the slice's views from the partial
slice run above, gave HANDOFF PASS (44 views). The top's views come from the
ECO layout: its GDS, netlist, parasitics and timing models are the ECO
revision's, and its LEF equals the base layout's (the step writes both and
compares them). The constraint files are the committed ones, unchanged. The
Liberty views were not compared with release 1.3.2's, whose hand-off this
machine does not hold. ``make context-check`` on these views failed 32 rows,
all setup at ``apb_paddr[2..11]`` in both modes at SS and FF, where the timing
model gives 11 to 41 ps less slack than flat timing, with 5.6 to 5.8 ns of
slack either way on the 10 ns ``apb_clk``. These ports now reach
``word_q[2]`` and ``write_data_q[0]`` through the patch's address compare.
The rows are not yet listed with their cause.

Open
----

- Electrical: 134 pins over the slew limit and 5 over the capacitance limit
  at SS on the layout that meets timing (run 32), so the change is not
  signed off.
- The two further ``--seed`` DRC draws of the ECO top were not run.
- ``levels`` needs the slice's whole sign-off on this machine, and ``record``
  a run with ``--record``.
- ``make context-check`` fails 32 rows at ``apb_paddr`` (the views 11 to
  41 ps pessimistic against flat timing, with 5.6 ns of slack), not yet
  listed with their cause. The flat timing and hand-off above ran from the
  sign-off run's views before that run had ended.
- ``make query-cycles-equiv`` (the project's own equivalence run of the ECO
  netlist against the patched RTL) gave no answer: first with no reset named
  for the spare flops, which no reset sets, and then, with the core and APB
  resets named, out of its 900 s budget (INCONCLUSIVE, exit 2). The
  sign-off run's own equivalence item passed.
- The stage's patch setup slack varies with the assignment by some 100 ps
  from run to run of the changes above (runs 26 and 27, 31 and 32), so the
  +12.3 ps of run 32 is thin.
