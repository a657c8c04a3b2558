ECO run eco_query_cycles_004: the capture on the scan multiplexers, and buffers by load and slack
====================================================================================================

The query time change with the four reset and status mends (run record
eco_query_cycles_003) is laid out again on the release 1.3.2 top with three
changes to the ECO stage and one to the change's settings:

* the capture of LAST_QUERY_CYCLES and the clear of the count and its
  carries take the spare flops' scan multiplexers, so no capture bit needs
  an OAI22 (``scan_mux`` lines of the change's settings);
* a patch gate takes a base register's output from the copy of its buffer
  tree that reaches it first, and a port from its input buffer's output;
* the patch nets whose estimated load exceeds what an x1 spare drives take
  spare buffers, the nets short of time first, and the assignment's delay
  estimate follows each net's load and the slew that it passes on;
* ``module_gates`` 14 instead of 12.

The layout of run 61 meets the bus read that missed on run 37 and the
capture, but two endpoints of the count miss setup at SS by 28.9 and
19.4 ps, and 104 pins stay over the slew limit at SS, so the change is not
signed off. The base is the release 1.3.2 top rebuilt on this machine from
commit ``b0f2be6`` (``build/indexer``, 8 threads), whose ``final.def`` has
the MD5 of ``v1.3.2``'s at both levels (``b1cfda52cbfd6e58161c9660a233c647``
for the top, ``674c3fe9a764075fbbb470db8535449b`` for the slice).

Commands
--------

::

    make slice THREADS=8 && make indexer-gds THREADS=8
    make ECO_BUILD=DIR DIR/query_cycles/eco.def THREADS=7 (or 8)
    make query-cycles-eco THREADS=8
    signoff run signoff/slice.toml --release --out build/signoff/slice
    signoff run signoff/indexer_query_cycles.toml --release -j 4 --out build/so_qc30
    signoff run signoff/indexer_query_cycles.toml --only crossings -j 2 --out build/so_qc30_cross

Runs 40 and 41 ran at 8 threads, runs 42 to 54, 56, 59 and 62 to 64 at 7
(two at a time, on copies of the working tree), and runs 55, 57, 58, 60 and
61 at 8 in ``build/eco``. Stage figures are the stage's patch timing
(``reports/eco_timing.txt``) and its own electrical report, which counts
pins at SS in the functional mode.

The patch
---------

With the capture and clears on the scan multiplexers the patch is 258 cells
(47 flops, 36 of them with a functional select on SE, 26 endpoints), against
271 on run 37: 72 INV, 50 NOR2, 44 NAND2, 19 AO22, 14 XOR2, 5 XNOR2, 4
OAI22, 2 AOI22 and 1 BUF. On run 40 the capture and clear paths left the
failing list, and the bus read's select, which fans out to the 16 read
gates, became the worst path (-67.3 ps func, -18.4 ps shift).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Stage and settings
     - Result at SS (stage)
   * - 40
     - the capture and clears on the flops' scan multiplexers (258 cells),
       register copies by arrival, ports through their input buffers;
       buffers as before (nets over 100 um, within 25 um of the driver)
     - setup -67.3 ps func SS, -18.4 ps shift SS; 122 slew pins
   * - 41
     - chains of repeaters on nets over their driver's load budget, each
       toward its load, with XOR2 spares once the buffers ran out
     - -192.6 ps func, -15.0 ps shift; 82 slew pins
   * - 42
     - repeaters beside the net's point nearest the load
     - stopped at the assignment: XOR2 repeaters side by side made no way
   * - 43
     - the same with buffers only
     - -307.9 ps func, -42.6 ps shift; 98 slew pins
   * - 44
     - 43 with ``module_gates 14``
     - -377.8 ps func, -45.3 ps shift; 76 slew pins
   * - 45
     - buffers beside drivers, widest nets first, within 40 um; then chains
     - -506.6 ps func: a chain ran east while its far load lay west, and
       its last buffer drove 81 fF
   * - 46
     - 45 without chains
     - -60.6 ps func, -14.8 ps shift; 116 slew pins
   * - 47
     - buffers on nets over 17 fF estimated, largest first
     - -84.8 ps func, -42.6 ps shift; 94 slew pins
   * - 48
     - 47 with the annealing's delay by load and spanning tree
     - -92.0 ps func, -53.1 ps shift; 64 slew pins
   * - 49
     - 48 with the nets short of time first
     - -67.9 ps func, -33.1 ps shift; 79 slew pins
   * - 50
     - 49 with ``module_gates 14``
     - -98.9 ps func (one bit 200 um from the read, its buffer driving
       61 fF), +26.5 ps shift; 79 slew pins
   * - 51
     - 49 with the slew that each cell gives the next in the estimate
     - -42.9 ps func, +57.9 ps shift; 93 slew pins
   * - 52
     - 51 with ``module_gates 14``
     - -50.5 ps func, +41.7 ps shift; 104 slew pins
   * - 53
     - 51 with the buffer on the way to the loads and the near loads left
       on the gate
     - -47.2 ps func, -8.1 ps shift; 121 slew pins
   * - 54
     - 53 with ``module_gates 14``
     - -3.9 ps func (a buffer 60 um from its gate on the read of STATUS bit
       1), +9.2 ps shift; 111 slew pins
   * - 55
     - 54 with the buffer within 40 um of its gate
     - -51.2 ps func (a read bit with no buffer in reach)
   * - 56
     - 55 with the copy's wire delay by its driver's strength
     - -122.3 ps func
   * - 57
     - 54 with the buffer that drives fastest by the estimate, and a net
       short of time kept on its gate where no buffer is faster
     - -21.6 ps func
   * - 58, 59
     - every net in order of slack; stopped, since the order came out as
       run 57's
     -
   * - 60
     - 57 with each endpoint's clock arrival in the estimate
     - -195.9 ps func: the arrivals differ by 1 to 7 ps, and only the
       changed annealing moved a read bit's buffer away
   * - 61
     - 57 with the buffer on the way to the loads chosen by distance, and a
       net short of time kept on its gate where the buffer is no faster
       (the committed stage, ``769a1ed``)
     - -28.9 ps func (2 endpoints), +27.7 ps shift, hold +20.8 ps FF; 110
       slew pins; 0 markers, 381 nets rerouted, 0 with unchanged pins;
       stage 652 s
   * - 62
     - 61 with every net in order of slack
     - -46.0 ps func
   * - 63
     - 61 with the annealing's margin at 150 ps
     - -169.1 ps func
   * - 64
     - 61 with ``module_gates 13``
     - -208.0 ps func

What the runs showed. The strip's 31 modules each hold one buffer and two
flops, and the 16 bits of LAST_QUERY_CYCLES take flops from x = 20 to
340 um, while the bus response registers lie at x = 11 to 25 um. Each read
bit's net from a far flop therefore runs 150 to 330 um, which an x1 flop or
gate drives with slews of 500 to 800 ps unless a buffer near it takes the
net; the count's and capture's nets need the same buffers for their slew
alone. Chains of repeaters (runs 41 to 45) went the wrong way where a net's
loads lay on both sides of its driver, and XOR2 spares as repeaters added
200 to 300 ps each. Buffers beside the drivers, in order of the
assignment's estimated slack (run 49), helped most once the estimate
followed each net's load rather than the sum of its loads' distances,
which had given a net of eight loads four times its delay (run 48), and the
slew that each cell passes on (run 51). At ``module_gates`` 12 the bus
read's select lay 60 um from its two source registers; at 14 it sits in the
modules beside them and the read meets (runs 50, 52, 54, 61). Run 54
missed by 3.9 ps on the read of STATUS bit 1 because a buffer 60 um from its
gate left the gate the long wire; run 61 keeps such a net on its gate.

The result moves by tens of ps, and in runs 55, 60 and 62 to 64 by 50 to
200 ps, with each change, because the annealing and the order of the
buffers decide which read bit 200 um from the read finds no buffer near
it. Run 61 is the best layout that the committed stage builds, and
``make ECO_BUILD=... THREADS=8`` on commit ``769a1ed`` rebuilt its
``eco.def`` byte for byte (MD5 ``f57ac89137f643e73e190275121410fe``).

Run 61's two failing endpoints are the count's carry into its upper byte:
``u_bridge.query_carry[1]`` (``spare_3_dff0``, x = 375 um) through six x1
stages (a NOR2 at x = 445 um, three INV and NOR2 pairs at x = 411 um and an
AO22 at x = 375 um) to ``query_cycles[10]`` and ``[11]``, 841 ps from the
clock, against 812 ps allowed (-28.9 and -19.4 ps). The carry's QN net,
20.0 fF extracted, lies under the stage's 17 fF estimate and took no
buffer; the gates of the ripple each drive 10 to 12 fF. The assignment's
estimate of this path was not written out, so whether it ranked the path as
short of time is not known.

Sign-off
--------

``signoff run signoff/slice.toml --release --out build/signoff/slice`` on
the rebuilt slice gave SIGNOFF PASS (29 passed). The whole sign-off of run
61's layout under ``--release`` ran with 4 cores beside the other work
(``build/so_qc30``, 5,442 s) and gave SIGNOFF FAIL: 27 passed, and
``crossings``, ``slack``, ``electrical`` and ``record`` failed.
``runs/eco_query_cycles_004_signoff.txt`` holds its lines as printed.
``record`` fails because ``runs/signoff.csv`` holds run 37's figures (setup
-73.4 ps); no ``--record`` run was made on run 61.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37, sign-off
     - Run 61, stage
     - Run 61, sign-off
   * - setup, func SS
     - -73.4 ps (5 endpoints)
     - -28.9 ps
     - -28.9 ps (2 endpoints, -48.0 ps in all)
   * - setup, func FF
     -
     - +257.6 ps
     - +254.5 ps
   * - setup, shift SS
     - -23.7 ps (3 endpoints)
     - +27.7 ps
     - +27.4 ps
   * - hold, SS and FF
     - +1.8 ps at FF
     - +24.2 ps and +8.3 ps
     - +24.2 ps and +8.3 ps
   * - slew over 320 ps, SS
     - 95 pins
     - 110 pins
     - 104 pins (worst ``spare_11_dff0/SE`` 806.4 ps)
   * - capacitance over 46.08 fF, SS
     - 1 pin
     -
     - 6 pins (worst ``spare_17_inv1/Y`` 62.7 fF)

F5 holds on run 61: the stage's worst setup and hold lie within 3.1 ps of
sign-off's in both modes at SS and FF.

Frozen passes (0 changes to base layers, placement, pins, pin order, outline
and clock tree), and the goals of 0 cells added, removed, resized and moved
pass. Levels, placement, size, structure, design, grid, parasitics,
corners, macros, clocks, SDC, constraints, exceptions, routing, equiv, RTL,
bench (16 of 16, ``bench_query_cycles`` 908), coverage (2 of 807 points
left out, in the base's sequencer), gate simulation (24 of 24), power
(272.66 mW), IR drop, DRC (404 of 2,016 windows, no judged marker) and LVS
pass. Mutants pass with the same two survivors as run 37, the key path's
``untagged_pending`` stuck at 0 and the request synchronizer's reset
value. ``electrical`` fails at every corner: the worst pins are the
scan enables of the capture flops, which the capture selects reach across
the strip from one x1 flop, and the worst capacitances are inverters that
drive such selects with no buffer left in reach.

``crossings`` fails in the shift mode on 5 crossings from the raw resets to
the first stages of the four reset synchronizers and to the APB side's hold
gate enable. The base's own check does not search the shift mode
(``signoff run signoff/indexer.toml --only crossings``: "mode shift only
shifts scan chains, and was not searched"); in the ECO revision the 36
capture and clear flops take functional selects on SE, so the shift mode no
longer only shifts chains and is searched. The configuration now lists these
crossings for the shift mode, as the functional mode lists the reset
synchronizers, and ``--only crossings`` then passes (12 of 12); the whole
run was not repeated with the new entries.

Flat timing (flat run flat_015)
-------------------------------

::

    make flat-timing FLAT_TOP_NETLIST=build/so_qc30/layout/final.v \
        FLAT_TOP_PARASITICS=build/so_qc30/parasitics FLAT_BUILD=build/checks/flat_015

FLAT FAIL, on the top's own patch paths alone: setup -28.9 ps at SS in the
functional mode (2 endpoints), +255.3 ps at FF, +27.7 ps at SS in the shift
mode; hold +24.2 ps at SS and +8.3 ps at FF in both modes. Every slice port of
every instance meets. The top's shares of the slice port groups are
``result_*`` 538.3 ps (budget 610), ``drain_*`` 381.9 ps and ``stall``
291.9 ps (budget 444.5). The mean clock latency at the top's registers is
436.2 ps at SS. ``runs/flat_015_ports.txt`` holds the run's port table.

The change's record
-------------------

**Layers.** ``scripts/def_net_layers.py build/indexer/final.def
build/eco/query_cycles/eco.def`` on run 61: 381 nets differ, on M1 to M7 and
vias VIA12 to VIA67. M2 (1,074 um) and M3 (1,355 um) reach the spares' pins
and tie nets, M4 (5,225 um, longest 107 um) and M6 (7,305 um, longest
159 um) carry the runs along the strip, and M5 (1,452 um) and M7 (1,759 um)
the hops between them. M8 and M9 are not used.

**Spares** (run 61; 258 patch cells and 23 buffers), used and left in the
strip: ``SDFHx1`` 47 and 15, ``NOR2x1`` 50 and 43, ``INVx1`` 72 and 21,
``NAND2x1`` 44 and 49, ``BUFx2`` 24 and 7, ``XOR2x1`` 14 and 47, ``AO22x1``
19 and 43, ``OAI22x1`` 4 and 27, ``XNOR2x1`` 5 and 26, ``AOI22x1`` 2 and 29,
``AOI21x1`` and ``OAI21x1`` 0 and 31 each. They lie in 27 modules of the
strip: spare_0 14, spare_1 13, spare_2 8, spare_3 10, spare_4 10, spare_5
12, spare_6 5, spare_8 11, spare_9 15, spare_10 8, spare_11 12, spare_12 15,
spare_13 14, spare_14 13, spare_15 11, spare_16 11, spare_17 8, spare_18 7,
spare_19 9, spare_20 5, spare_21 8, spare_24 8, spare_30 11, spare_33 8,
spare_37 7, spare_45 13, spare_46 15 (gates and buffers, flops left out).
``doc/images/eco_query_cycles_run61.png`` draws them.

**New flops.** The 47 flops of the query time register stay on no scan
chain; ``make query-cycles-scan-shift`` on run 61's netlist gave SCAN PASS.

**Hand-off and context.** With ``build/so_qc30`` and ``build/checks/flat_015``
linked as ``build/signoff/indexer_query_cycles`` and
``build/checks/flat_query_cycles``, ``make handoff-views`` gave HANDOFF PASS
(44 views) and ``make context-check`` gave CONTEXT PASS: every top port lies
within 4.0 ps of flat timing (worst ``key_data[14]``, -4.0 ps at SS in the
shift mode), with the same 42 rows listed as in release 1.3.2. The
``key_ready`` row and the 26 ``apb_paddr`` rows of run 37 are gone, now that
the patch reads ``core_rst_n`` and ``apb_paddr`` from their input buffers.

What failed or went unchecked
-----------------------------

* Setup at SS in the functional mode (-28.9 ps, 2 endpoints of the count's
  carry into its upper byte) fails by the stage, by sign-off and by flat
  timing, so the change is not signed off. The shift mode and hold meet.
* ``electrical`` fails: 104 pins over the slew limit and 6 over the
  capacitance limit at SS (25 and 6 at FF). The strip holds 31 buffer
  spares, one a module, and the patch's long nets need more than that near
  their drivers; 7 buffers are left, none in reach of the nets still over.
* The whole sign-off run was not repeated after the shift mode's crossings
  were listed; ``--only crossings`` passed with them. No ``--record`` run
  was made, so ``record`` fails against run 37's figures. The two extra
  ``--seed`` DRC draws were not run on run 61's layout.
* ``make query-cycles-equiv`` was not run on run 61's netlist; sign-off's
  own equivalence check passed (16 of 29,093 compare points on random
  simulation).
* The query port's and index port's handshake mends have no test at the
  ports: the state they protect does not outlast the reset.
* The layout's result moves by tens to hundreds of ps with small changes to
  the stage, since which far read or count bit finds a buffer depends on the
  annealing; run 61's figures hold for commit ``769a1ed`` at 8 threads, which
  rebuilt its ``eco.def`` byte for byte.
