ECO run eco_query_cycles_006: slew and load repairs on the routed edit
=====================================================================

Run 77 (run record eco_query_cycles_005, commit ``2d81a4f``) met setup and
hold by sign-off, but its ``electrical`` check failed: 84 pins over the
320 ps slew limit and 4 outputs over their 46.08 fF capacitance limit at SS,
41 and 23 slew pins at TT and FF. This record holds runs 78 to 82 on the
same base (``build/indexer`` rebuilt from ``69c1cfd`` on a new machine,
``final.def`` MD5 ``b1cfda52cbfd6e58161c9660a233c647``; slice
``674c3fe9a764075fbbb470db8535449b``; run 77's ``eco.def`` rebuilt to MD5
``8345e45dcadc93d17b906be946fdb6c4``, as recorded).

Run 82 is run 77's routed edit with 38 ``split`` lines and one ``move`` line
of the change's settings applied after the two rewires (commit
``7d1d746``). By the stage's own reports it has no pin over the slew or
capacitance limit at SS and meets setup and hold at both corners in both
modes.

Commands
--------

::

    make ECO_BUILD=DIR DIR/query_cycles/eco.def THREADS=N   (copies of the working tree, runs 78 to 81)
    make query-cycles-eco THREADS=8                          (run 82 at commit 7d1d746)
    signoff run signoff/indexer_query_cycles.toml --only electrical -j 4 --out build/so_e0   (run 77's layout)
    signoff run signoff/indexer_query_cycles.toml --record --only lock,design,size,parasitics,electrical,slack,power,bench -j 4 --out build/so_qc82_rec
    signoff run signoff/indexer_query_cycles.toml --release -j 4

The nets behind the misses were read from the extracted layout by the
place-and-route tool's ``report_check_types -max_slew -max_capacitance
-violators`` at SS in the functional mode, with each net's driver, loads,
places and slack (a probe script outside the project; it judges nothing).
Runs 78 to 80 and 82 ran at 8 threads one at a time, run 81 at 4 threads
beside run 79.

The misses
----------

``signoff run ... --only electrical`` on run 77's rebuilt layout gave the
same 12 failed items as its release run (84 slew pins and 4 capacitance
pins at SS). The probe found 88 pins at SS on 22 nets, all in the strip
between x = 74 and 490 um:

* the capture and clear selects on the spare flops' scan enables
  (``eco_126``, ``eco_148_buffered``, ``eco_202``; 7 or 8 scan enables each
  over 120 to 180 um, 50 to 61 fF, up to 780 ps), driven by x1 inverters;
* single loads 110 to 185 um from their x1 driver (``eco_012``, ``eco_034``,
  ``eco_041``, ``eco_155``, ``eco_170``, ``eco_192``), three of them scan
  inputs of the capture flops;
* loads 70 um or more from the rest of their net (``eco_022_buffered``,
  ``eco_029``, ``eco_039_buffered``, ``eco_123``, ``eco_177``, ``eco_195``,
  ``eco_222``);
* the bus read of bit 14 (``eco_038``, a BUFx2 140 um from its NOR2 with
  474 ps at the NOR2's input, and ``eco_096`` after it, 8 ps of slack),
  the count's carry through bit 4 (``eco_188``, ``eco_189``, 48 ps), and
  the query-done register's output (``_09056_``, whose patch loads lie 60 to
  135 um east of it, and ``eco_116``, 11 ps).

The strip's spare buffers near these nets are all taken (only
``spare_10_buf0`` and ``spare_24_buf0``, in a module whose pins the router
mostly cannot reach, are free between x = 53 and 490 um), so the repairs use
gates: an XOR2 with B on its tie net, or an AO22 with A1 and A2 on one net,
repeats a signal; a NOR2 or XNOR2 with B on its tie net, a NAND2 with both
inputs on one net, or an AOI22 or OAI22 with its pairs joined, inverts it.
Each driver was given about 75 um of wire at most, which with its pins is
about 15 fF by the stage's average of 0.17 fF a um: on run 77, x1 gates
driving 22 fF gave 343 to 377 ps.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Run
     - Settings
     - Result at SS (stage)
   * - 78
     - run 77 and 40 lines, one rewire and 39 splits and moves: repeater chains, copies of the selects'
       inverters, the query-done loads moved to the output of the
       register's base buffer ``load_slew9086`` (BUFx4), the count's carry
       inverter rewired 35 um west, and an inverter pair on the read's
       ``eco_038``
     - 4 pins over (``eco_022_buffered``: its XOR2 repeater moved beside the
       load, since the router reached neither XOR2 of ``spare_6``); setup
       +0.2 ps: the read of bit 14 took 475 ps from the BUFx2 to the NOR2's
       output against 454 ps on run 77; 7 split spares moved for
       unreachable pins
   * - 79
     - one XOR2 repeater on ``eco_038``; the low count's clear select
       copied from its inverter's input by an OAI22; an AO22 on
       ``eco_022_buffered``
     - 1 pin over (the OAI22 moved 35 um to ``spare_33``, 324 ps at
       ``spare_11_dff0/SE``); setup +5.9 ps (the raw reset's crossing to
       ``response_data[3]``, which run 77 had at +13.5 ps: its NAND2 net
       ``eco_053_buffered`` took 12.1 fF against 11.2 fF from the new wires
       beside it); 8 split spares moved
   * - 80
     - spares named as run 79 routed them, but the third repeater to
       ``spare_10_dff1/SI`` on an AO22 in ``spare_11`` rather than the XOR2
       in ``spare_10`` that the stage had moved it to; the clear select's
       west loads on an inverter pair from its own net
     - 0 pins over; setup +8.7 ps; the pair's XNOR2 moved from
       ``spare_13`` to ``spare_33``
   * - 81
     - run 79 with one load named ``spare_21_dff0/Q``, a pin the flop
       lacks
     - the stage stopped: "split to eco_222_m: spare_21_dff0/Q is no
       connected input pin", as it should
   * - 82
     - run 80 with the XNOR2 named on ``spare_33`` (commit ``7d1d746``)
     - 0 pins over the slew or capacitance limit
       (``reports/eco_electrical.rpt`` empty); setup +8.6 ps func, +31.6 ps
       shift; hold +21.4 ps through the patch and +8.3 ps in the design at
       FF; no split spare moved

Run 82's stage: 0 instances added, removed, moved or changed; 440 nets
rerouted, none with unchanged pins; 0 markers on the whole layout; ``eco.def``
MD5 ``c2313f84e58ffff0df5f0201632c5048``; 325 s at 8 threads beside a
sign-off run. The same make target on a copy of the working tree, its ECO inputs as at commit
``92bc6cf``, in an ECO folder of its own, rebuilt ``eco.def`` and ``eco.v``
byte for byte. The patch holds 340 spares: run 77's 302 and the 38 split
spares. Its worst setup paths at SS are the raw reset's crossing into the
bus read (+8.6 ps to ``response_data[3]`` and +11.4 ps to
``u_query.ready_q``). By the extracted slack at the drivers, the read of bit
14 from its capture flop has +57.9 ps (+8.1 ps on run 77) and every path
through its NOR2 +37.0 ps, the carry through bit 4 +82.1 ps (+48.0 ps), and
the query-done register's output +239.7 ps (+10.8 ps).

The repairs
-----------

The capture select of bits 8 to 15 (``eco_126``) keeps its inverter for
three loads, takes a copy of it in ``spare_12`` for the far west flop and
two XOR2 repeaters east. The low count's clear select keeps its inverter for
four loads, takes a copy in ``spare_21`` from the BUFx2 that feeds it for the
two east flops and an OAI22-XNOR2 pair west. The capture select of bits 0
to 7 takes a copy of its inverter beside the select flop for the two south
flops, an AO22 repeater west and an XNOR2 copy east. The long single loads
take chains of two to four repeaters with an even count of inverting ones.
The query-done register's patch loads move to ``net9086``, the output of its
base buffer ``load_slew9086`` (BUFx4), whose base loads keep 240 ps of
slack, and the two far loads of its inverter take an AOI22 copy of it from
that net. The count's carry inverter (patch cell ``_401_``) moves from
``spare_19_inv1`` to ``spare_17_nor1``, between the NOR2 and its load, and
the NOR2's two far loads take its value back through an XNOR2. The read of
bit 14 takes one XOR2 repeater halfway between its BUFx2 and NOR2: the
NOR2's input slew falls from 474 to 226 ps and its output's from 373 to
285 ps, so ``eco_096`` needs no repeater (run 82's figures).

Sign-off
--------

``signoff run signoff/indexer_query_cycles.toml --record --only
lock,design,size,parasitics,electrical,slack,power,bench -j 4 --out
build/so_qc82_rec`` passed all eight groups, ``electrical`` 13 of 13, and
wrote run 82's figures to ``runs/signoff.csv`` (setup 0.008075 ns against
0.008056, power 272.659 mW against 272.658), committed as ``92bc6cf``. The
whole run under ``--release`` then ran at that commit with 4 cores (6,550 s, beside
the indexer's own release run) and gave SIGNOFF PASS with 31 checks passed
and antenna, rebuilt and faults not applicable;
``runs/eco_query_cycles_006_signoff.txt`` holds its lines as printed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 77, sign-off
     - Run 82, sign-off
   * - electrical, SS / TT / FF
     - 84 / 41 / 23 slew pins, 4 capacitance pins at each corner
     - 13 of 13 items passed
   * - setup, func SS
     - +8.06 ps
     - +8.08 ps
   * - setup, shift SS
     - +35.3 ps
     - +31.1 ps
   * - hold, FF
     - +8.35 ps
     - +8.35 ps
   * - power
     - 272.66 mW
     - 272.66 mW

Also passed: frozen (0 cells added, removed, moved or resized), equiv,
crossings (12 of 12), bench (16 of 16, ``bench_query_cycles`` 908), gatesim
(24 of 24), coverage (100% of lines and branches, 2 of 807 points left out
in the base's sequencer), mutants (28 of 30 and 20 of 20 in control, the two
survivors of run 37 in ``u_key.untagged_pending`` and the request
synchronizer's reset value), DRC (404 of 2,016 windows; 411,528 markers in
17 rules that stock blocks break too, not judged), LVS, levels, goals and
record (16 of 16). The extra ``--seed`` DRC draws were not run on this
layout.

The stage's patch timing lies within 1.5 ps of sign-off's worst setup and
hold in both modes at SS and FF (setup at SS 8.6 and 31.6 ps against 8.08
and 31.1 ps; setup in the functional mode at FF 257.6 against 256.1 ps).

The rest of make signoff
------------------------

The steps of ``make signoff`` ran one at a time on the same tree, not as one
``make signoff`` call: ``signoff run signoff/slice.toml --release -j 4``
(SIGNOFF PASS, 29 passed) and ``signoff run signoff/indexer.toml --release
-j 4`` (SIGNOFF PASS, 31 passed) on the rebuilt base, the run above, and
each project step with ``make STEP`` at the default 8 threads, with the
three sign-off runs' folders in ``build/signoff``:

* passed: ``slice-scan-shift``, ``indexer-scan-shift``,
  ``slice-equiv-final``, ``indexer-equiv``, ``check-targets`` (TARGETS
  PASS), ``indexer-final-check``, ``reset-sim``, ``flat-timing`` (FLAT PASS),
  ``slice-trial-eco``, ``indexer-trial-eco``, ``query-cycles-scan-shift``
  (SCAN PASS, 18 chains), ``query-cycles-final-check`` and
  ``query-cycles-flat-timing``;
* not passed: ``query-cycles-equiv``, INCONCLUSIVE within its 900 s budget
  (841 s spent searching for a relation between the registers), as on run
  77 and earlier layouts. ``make signoff`` therefore still ends with one
  step not passed; the layout's equivalence with the RTL rests on sign-off's
  ``equiv`` check.

``make query-cycles-flat-timing`` (``build/checks/flat_query_cycles``):
FLAT PASS, setup +8.6 ps (func) and +31.6 ps (shift) at SS, hold +8.3 ps at
FF and +24.2 ps at SS, every slice port of every instance met; the top's
shares ``result_*`` 538.3 ps (budget 610), ``drain_*`` 381.7 ps and
``stall`` 287.1 ps (budget 444.5). ``make handoff-views``: HANDOFF PASS (44
views). ``make context-check``: CONTEXT PASS, every top port within 4.0 ps of
flat timing (worst ``key_data[14]``, -4.0 ps in the shift mode at SS), with
the same 42 rows listed as in release 1.3.2.

**Spares** (run 82; 340 patch cells), drawn in
``doc/images/eco_query_cycles_run82.png`` from ``reports/eco_spares.txt``
by ``scripts/eco_patch_map.py``.
