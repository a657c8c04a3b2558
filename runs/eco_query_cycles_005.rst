ECO run eco_query_cycles_005: rewiring the count's last gates on the routed edit
==================================================================================

The query time change with the four reset and status mends, laid out by the
stage of commit ``769a1ed`` (run record eco_query_cycles_004, run 61),
missed setup at SS in the functional mode by 28.9 ps on count bits 10 and
11. This record holds runs 65 to 77 on the release 1.3.2 top, the same base
as run 61 (``build/indexer`` rebuilt from ``b0f2be6``, ``final.def`` MD5
``b1cfda52cbfd6e58161c9660a233c647``; slice
``674c3fe9a764075fbbb470db8535449b``).

Run 77 meets setup and hold at both corners in both modes by the stage's
timing: it is run 61's layout with repeaters on long nets where no buffer
is in reach, and with the next state of count bits 10 and 11 rewired onto
spares beside their flops once the edit is routed.

Commands
--------

::

    make ECO_BUILD=DIR DIR/query_cycles/eco.def THREADS=N   (copies of the working tree)
    make query-cycles-eco THREADS=8                          (run 77 at commit 2d81a4f)
    signoff run signoff/indexer_query_cycles.toml --record --only lock,design,size,parasitics,slack,power,bench -j 4 --out build/so_qc77_rec
    signoff run signoff/indexer_query_cycles.toml --release -j 4 --out build/so_qc77

Runs 65 to 67 ran at 5 threads, three at a time; runs 69, 71, 73 and 75 at
7 and the others at 8, two at a time. Stage figures are the stage's patch
timing (``reports/eco_timing.txt``, worst setup at SS in the functional
mode) and its own electrical report (pins over the slew limit at SS).

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Run
     - Stage and settings
     - Result at SS (stage)
   * - 65
     - run 61 with the cone synthesized for a 200 ps clock, cut nets at
       100 ps, so that it builds for depth (deepest register path 6 gates
       instead of 7)
     - -209.1 ps (bus read select to ``response_data[8]``); 113 slew pins
   * - 66
     - the same at 120 ps, cut nets at 20 ps
     - -108.1 ps (a capture bit to ``response_data[9]``); 127 slew pins
   * - 67
     - the same at 150 ps, cut nets at 50 ps
     - -192.6 ps; 96 slew pins
   * - 68
     - run 61 with its two AO22s moved back beside their flops on the
       routed edit
     - -236.7 ps: the router again found no access to both spares' pins
       and moved the cells to ``spare_2`` and ``spare_21``, 60 um away
   * - 69
     - run 61 with four copies of ``query_clear_q`` and ``query_done_q``,
       one a nibble (51 flops)
     - -215.5 ps (``u_index.query_done`` to the copies, 200 um away);
       123 slew pins, 23 of them scan enables as before
   * - 70
     - run 61 with the marked nets routed again twice before any cell moves
       off a spare under a marker
     - -34.4 ps: the same 30 markers stayed and the same nine cells moved
   * - 71
     - 69 and 70
     - -215.5 ps
   * - 72
     - 70 with 26 spares barred, each left by a cell for pins that the
       router could not reach in two or more of runs 40 to 69
     - -102.6 ps (capture bit 11 to the read, its QN net 65.8 fF with no
       buffer in reach); one cell moved instead of nine; 105 slew pins
   * - 73
     - 71 and 72
     - -372.9 ps
   * - 74
     - 72 with the assignment's delay fitted to run 72's extracted timing
       (gate 40 + 7 C, flop 75 + 4 C, buffer 50 + 4 C) and XOR2 repeaters
     - -126.2 ps (bus read select); 42 slew pins
   * - 75
     - 74 without repeaters
     - -119.9 ps; 66 slew pins
   * - 76
     - run 61 with XOR2 repeaters where no buffer is in reach, and a second
       pass for parts still over the load budget (commit ``7de9d40``'s
       stage, no ``rewire`` lines)
     - -46.1 ps (the same two carry endpoints as run 61); 90 slew pins
   * - 77
     - 76 with the two ``rewire`` lines of commit ``2d81a4f``
     - +8.1 ps func, +35.7 ps shift, hold +24.2 ps SS and +8.3 ps FF
       (design), +21.4 ps FF (patch); 88 slew pins; 0 markers, 402 nets
       rerouted, 0 with unchanged pins; stage 243 s

``make query-cycles-eco THREADS=8`` on commit ``2d81a4f`` rebuilt run 77's
``eco.def`` byte for byte (MD5 ``8345e45dcadc93d17b906be946fdb6c4``).

What the runs showed
--------------------

Why run 61 missed. The annealing had put the AO22s that give count bits 10
and 11 their next state on ``spare_5_ao22_1`` and ``spare_24_ao22_0``,
beside the two flops. The router could reach neither spare's pins, so both
cells moved to the nearest free AO22s, in ``spare_3``, 35 um west, and the
ripple's last three nets ran there and back. The same spares were left for
unreachable pins in almost every run from 40 on (``spare_24`` lost up to
eleven of its gates that way), and run 68 showed that they stay unreachable
with every other net held.

The estimate does not rank layouts. On run 72, the assignment's estimated
slack of each patch net, against the extracted slack at its driver, was
298 ps too pessimistic at the median and showed no order: nets estimated at
-523 ps met by 36 to 206 ps, and the net that missed by 102.6 ps was
estimated at -8 ps. Fitted to that run's extracted timing, a gate took
30 to 46 ps plus 4.6 to 9.0 ps a fF of estimated load (the stage uses
40 + 12 C) and a flop 74 + 3.7 C (90 + 8 C). With the fitted figures
(runs 74 and 75) the read's select path missed by 120 ps. The fitted
figures are not kept.

Each change to the assignment or to the settings that feed it (runs 65 to
67, 69, 72 to 75) gave a new layout whose worst path lay elsewhere, 100 to
370 ps short, as in runs 55 to 64. Changes after the assignment kept run
61's layout: the repeaters (run 76) added XOR2 spares to nets with time to
spare and moved the carry's endpoints by 17 ps through the routing.

The rewire. On run 76's routed edit, with t the carry into bit 10
(``eco_167``) and u = t & q10 (``eco_171``), the ripple's nets beside the two
flops give each bit's next state without the AO22s: an OAI22 on
``spare_5_oai22_0`` (inputs !q10, t, u and !t) gives q10 ^ t, and an XNOR2
on ``spare_24_xnor0`` (!q11 and u) gives q11 ^ u. The substitution was
checked by enumerating the five flop outputs that reach both AO22s in run
76's netlist (0 of 32 assignments differ), and sign-off's equivalence check
proves the layout against the RTL. Each path loses the inverter that gave
!u and the trip to ``spare_3``; that inverter now drives no load. The router
reached both spares' pins, and 14 nets were routed again with the rest
held.

Slew. The repeaters took run 61's slew misses at SS from 110 to 90 pins (88
on run 77). The 23 scan enables of the capture and count flops stay over
the limit: each of the four selects reaches eight to ten of them from an x1
inverter, and four copies of the selects (run 69) left the same 23 over.

Sign-off
--------

``signoff run signoff/indexer_query_cycles.toml --record --only
lock,design,size,parasitics,slack,power,bench -j 4 --out build/so_qc77_rec``
wrote run 77's figures to ``runs/signoff.csv`` (``slack`` passed 36 of 36
there). The whole sign-off under ``--release`` then ran with 4 cores
(``build/so_qc77``, 4,792 s) and gave SIGNOFF FAIL: 30 passed, and only
``electrical`` failed. ``runs/eco_query_cycles_005_signoff.txt`` holds its
lines as printed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 61, sign-off
     - Run 77, stage
     - Run 77, sign-off
   * - setup, func SS
     - -28.9 ps
     - +8.1 ps
     - +8.06 ps (``spare_19_dff1`` to ``response_data[14]``)
   * - setup, shift SS
     - +27.4 ps
     - +35.7 ps
     - +35.3 ps
   * - setup, func FF
     - +254.5 ps
     - +257.5 ps
     - +254.4 ps
   * - hold, SS and FF
     - +24.2 ps, +8.3 ps
     - +24.2 ps, +8.3 ps
     - +24.2 ps, +8.35 ps
   * - slew over the limit at SS, TT, FF (pins)
     - 104, 45, 25
     - 88 at SS
     - 84, 41, 23
   * - capacitance over the limit (pins, each corner)
     - 6
     - 4
     - 4
   * - power
     - 272.66 mW
     -
     - 272.66 mW

Passed: lock, placement, size, design, structure, frozen (0 cells added,
removed, moved or resized), grid, equiv, crossings (12 of 12, with the
shift-mode entries for the raw resets), parasitics, slack, corners, power,
rtl, lvs, exceptions, clocks, constrained, sdc, macros, ir, routing,
coverage (2 of 807 points left out, in the base's sequencer), bench (16 of
16, ``bench_query_cycles`` 908), gatesim (24 of 24), mutants (the two
survivors of run 37, in ``u_key.untagged_pending`` and the request
synchronizer's reset value), drc (404 windows), levels, goals and record
(16 of 16). Not applicable: antenna, rebuilt, faults. The extra ``--seed``
DRC draws were not run.

``electrical`` fails on 84 pins at SS. By the stage's own report (88 pins
at SS) they lie in 23 nets. The extracted setup slack at SS of the driver
(``eco.spef``) is 139 to 410 ps on 16 of them, among them three of the four
scan-enable selects of the capture and the count (``eco_126``,
``eco_148_buffered`` and ``eco_202``, 9 pins each and up to 780 ps of slew),
so repeaters there would cost no setup. Five nets on the bus read
(``eco_038``, ``eco_096``, ``eco_116``, ``eco_188`` and ``eco_189``) have 8
to 48 ps, where an x1 repeater adds more delay than the slack, and every
spare buffer of the strip that reaches them is taken. Two base nets that
the patch loads (``_09056_``, 7 pins, and the QN of ``u_index.query_done``,
2 pins) are over the limit as well.

Checks beside sign-off
----------------------

With ``build/so_qc77`` linked as ``build/signoff/indexer_query_cycles``:

* ``make query-cycles-flat-timing`` (``build/checks/flat_query_cycles``):
  FLAT PASS. Setup +8.1 ps (func) and +35.7 ps (shift) at SS, hold +8.3 ps
  at FF and +24.2 ps at SS, every slice port of every instance met; the
  top's shares ``result_*`` 538.0 ps (budget 610), ``drain_*`` 382.5 ps and
  ``stall`` 289.3 ps (budget 444.5). The same run on ``build/so_qc77_rec``'s
  files (flat_016) gave the same figures.
* ``make handoff-views``: HANDOFF PASS (44 views).
* ``make context-check``: CONTEXT PASS, every top port within 4.0 ps of
  flat timing (worst ``key_data[14]``, -4.0 ps in the shift mode at SS), with
  the same 42 rows listed as in release 1.3.2.
* ``make query-cycles-scan-shift``: SCAN PASS (18 chains).
* ``make query-cycles-final-check``: every check passed.
* ``make query-cycles-equiv``: INCONCLUSIVE within its 900 s budget, as on
  earlier layouts; the layout's equivalence with the RTL rests on
  sign-off's ``equiv`` check.

**Spares** (run 77; 258 patch cells, 23 buffers and 21 repeaters), drawn in
``doc/images/eco_query_cycles_run77.png`` from ``reports/eco_spares.txt``.
