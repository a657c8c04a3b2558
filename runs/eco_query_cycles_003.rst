ECO run eco_query_cycles_003: the query time change with the reset and status mends
===================================================================================

The ECO revision's RTL patch now also mends four faults of the base revision
at the ports (design plan, Register map):

* the key path's and query port's ``ready_seen`` registers, and the index
  port's ``query_done``, take the raw ``core_rst_n`` that already gates
  ``key_ready``, ``query_ready`` and ``index_valid``, so a transfer counts
  exactly where the port showed it;
* STATUS.query_active also reads the index port's occupancy;
* ``query_ready`` closes on the crossing reset's next state, the APB reset
  synchronizer's output;
* the response clock gate opens on a request alone, so a core reset no
  longer clears a snapshot that the APB side may be taking.

The layout of run 37 carries them with the query time register. It has no
router marker, no patch wire within a clock net's rule, every instance as in
the base and every rerouted net with changed pins, but it misses setup at SS
by 73.4 ps in the functional mode and 23.7 ps in the shift mode, by
sign-off, so the change is not signed off. The base is the release 1.3.2 top
rebuilt on this machine from commit ``3a3f39b`` (``build/indexer``, 8
threads), whose ``final.def`` has the MD5 of ``v1.3.2``'s at both levels
(``b1cfda52cbfd6e58161c9660a233c647`` for the top,
``674c3fe9a764075fbbb470db8535449b`` for the slice).

Commands
--------

::

    make query-cycles-eco THREADS=8 -o build/indexer/final.def ...
    make ECO_BUILD=DIR QUERY_CYCLES_DIR=CHANGE DIR/query_cycles/eco.def THREADS=6 ...
    signoff run signoff/slice.toml --release --out build/signoff/slice
    signoff run signoff/indexer_query_cycles.toml --record --out build/so_qc29_record
    signoff run signoff/indexer_query_cycles.toml --release --out build/so_qc29

Stage figures are the stage's patch timing (``reports/eco_timing.txt``).

The patch
---------

The mends add endpoints to the change's settings: the response gate's
enable (``u_bridge.u_response_gate.u_cell``, a clock gate, which the cone
script now takes as an endpoint and whose ENA pin the stage rewires), both
``ready_seen`` registers, ``query_done`` and the query port's ``ready_q``,
each with a cut net for its released logic, and the crossing reset's D net as
a cut that the query port reads. STATUS.query_active joins the existing
``response_data[1]`` endpoint. The patch is 271 cells (47 flops, 26
endpoints), against 258 (47 flops) without the mends.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Stage and patch
     - Result
   * - 34
     - the mends with ``query_done`` and the index port's occupancy both
       gated (287 cells)
     - 0 markers, 416 nets rerouted, 0 with unchanged pins; setup -385.2 ps
       func SS, -74.5 ps shift SS, hold +2.4 ps FF
   * - 35
     - the occupancy left as the base has it (279 cells)
     - setup -69.2 ps func SS, -36.3 ps shift SS, hold +1.8 ps FF
   * - 36
     - the assignment takes cut nets and register outputs at the base's
       arrivals
     - setup -105.5 ps func SS, -10.2 ps shift SS, hold +1.2 ps FF
   * - 37
     - an output with a wide buffer tree pulls no cell towards its register;
       ``query_done`` without the redundant synchronized reset (271 cells)
     - setup -73.1 ps func SS, -23.9 ps shift SS, hold +1.8 ps FF; 387
       nets rerouted, 0 with unchanged pins; stage 250 s
   * - 38
     - OAI22 avoided
     - stopped at the patch: 332 cells, over the limit of 300

Run 34's worst path ran from the count's bit 3 through a long-net buffer
that the pin-access fallback had moved 73 um east to the only free
``BUFx2`` left, and its next paths were the low nibble's compare fanning out
across the strip (-348.9 ps). The occupancy's three bits had taken 17
cells from the modules at x 160 to 240 um that the count's upper bits use.
The index port's occupancy counts the beats that its registers hold, and
those may move on unseen before the synchronized reset arrives, so it stays
as the base has it; ``query_done``, which QUERY_COUNT and LAST_QUERY_CYCLES
count, keeps the gate. Run 35 came to -69.2 ps, with the reset paths into
``query_clear_q`` (-69.2 and -49.8 ps) and ``index_ready`` into
``query_done`` (-54.2 ps) worst.

The ``query_done`` path showed two faults of the assignment's estimate. Its
cut net arrives late (the base's slack there is +142 ps, while the estimate
took every cut net at half the period), and its AND read the synchronized
reset, whose register lies at x = 241 um, so the cell was pulled 100 um
from its endpoint at x = 105 um although the stage takes the reset from the
tree's copy nearest the cell. Run 36 took the base's arrivals alone: a cut
net at the period less the base's slack and 50 ps, a register output at its
nearest copy's arrival. It made the reset paths worse (-105.5 ps), because
the reset's cells were still pulled to the reset register and now weighted
harder. Run 37 gives an output with more than eight copies in its tree no
pull, and drops the synchronized reset from ``query_done``'s new term, which
its cut net already holds. The reset paths and ``query_done`` left the
failing list.

Run 37's five failing endpoints are the capture and read of the query time
register. The worst, ``query_done_q[1]`` to ``last_query_cycles[9]``
(-73.1 ps), ends in an OAI22 108 um from its flop: every strip module holds
one OAI22 and two flops, so where both flops of a module are capture bits,
one bit's OAI22 lies in another module. The assignment's estimate ranked
that path worst as well (-336 ps; it takes a net's wire as the sum of its
loads' distances, which is pessimistic for the fanout nets ahead of it) and
found no better place. The other four end at ``response_data`` bits 11, 12
and 15 on the APB-to-core bound of 889 ps (-23.9 ps). Run 38 kept OAI22
out of the mapping, which took 332 cells, over the stage's limit. Run 37 is
the layout signed off below.

Sign-off
--------

``signoff run signoff/slice.toml --release --out build/signoff/slice`` gave
SIGNOFF PASS (29 passed). The ECO configuration's record run gave SIGNOFF
FAIL with 27 passed and three failed (``slack``, ``electrical``,
``levels``). ``levels`` failed because the change's design description
listed the patched copies of the slice's files, which the slice's own run
had not judged. The description now lists the slice's files from
``rtl/slice/``, which the change does not patch, and ``levels`` then passes.
``runs/eco_query_cycles_003_signoff.txt`` holds the lines of the release
run on run 37's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.2 top
     - Run 32 (without the mends)
     - Run 37, stage
     - Run 37, sign-off
   * - setup, func SS
     - +78.3 ps (worst of both modes)
     - +12.3 ps
     - -73.1 ps
     - -73.4 ps (5 endpoints, -129.7 ps in all)
   * - setup, shift SS
     - +78.3 ps or more
     - +12.3 ps
     - -23.9 ps
     - -23.7 ps (3 endpoints)
   * - hold, FF
     - +8.3 ps
     - +0.9 ps
     - +1.8 ps
     - +1.8 ps
   * - slew over 320 ps, SS
     - 0 pins
     - 134 pins
     -
     - 95 pins (worst ``spare_46_oai22_0/B2`` 589.4 ps)
   * - capacitance over 46.08 fF, SS
     - 0 pins
     - 5 pins
     -
     - 1 pin (``spare_11_dff1/QN`` 47.0 fF)
   * - power, SS workload
     - 272.64 mW
     - 272.65 mW
     -
     - 272.66 mW

F5 holds on run 37: the stage's worst patch setup and hold lie within 0.3 ps
of sign-off's in both modes at SS and FF.

Frozen passes (0 changes to base layers, placement, pins, pin order, outline
and clock tree), and the goals of 0 cells added, removed, resized and moved
pass. The crossings pass, with the raw ``core_rst_n`` into the three
handshake registers listed as a crossing of its own (``other``, 3 crossings,
taken on its reason) and the response as qualified (32 crossings). Equiv,
bench (16 of 16), gate simulation (24 of 24), coverage (100% of 1,392 lines
and 568 branches, 2 points excluded in the base's sequencer), DRC (404 of
2,016 windows), LVS and IR drop (2.077% VDD) pass. Mutants catch 28 of 30
(one more proved equivalent) and 20 of 20 in control. The two survivors, the
key path's ``untagged_pending`` stuck at 0 and the reset value of the
request synchronizer's first stage, are not caught by any test: no
port-level effect of either was found, and the testbench's ``key_stream``
and ``release_phase`` tests, written to look for one, pass with each.

Flat timing (flat run flat_014)
-------------------------------

::

    make flat-timing FLAT_TOP_NETLIST=build/so_qc29_record/layout/final.v \
        FLAT_TOP_PARASITICS=build/so_qc29_record/parasitics FLAT_BUILD=build/checks/flat_qc29

FLAT FAIL, on the top's own patch paths alone: setup -73.1 ps at SS in the
functional mode (5 endpoints) and -23.9 ps in the shift mode (3), hold +15.0
ps at SS and +1.2 ps at FF. Every slice port of every instance meets. The
top's shares of the slice port groups are ``result_*`` 538.5 ps (budget
610), ``drain_*`` 384.9 ps, ``stall`` 285.9 ps and the others 270.1 to
365.1 ps (budget 444.5). The mean clock latency at the top's registers is
435.9 ps at SS. ``runs/flat_014_ports.txt`` holds the run's port table.

The change's record
-------------------

**Layers.** ``scripts/def_net_layers.py build/indexer/final.def
build/eco/query_cycles/eco.def`` on run 37: 387 nets differ, on M1 to M7 and
vias VIA12 to VIA67. M2 (915 um) and M3 (1,332 um) reach the spares' pins
and tie nets, M4 (5,455 um, longest 121 um) and M6 (7,619 um, longest
206 um) carry the runs along the strip, and M5 (1,530 um) and M7 (2,293 um)
the hops between them, as in run 32. M8 and M9 are not used.

**Spares** (run 37; 271 patch cells and 15 buffers on long nets), used and
left at the top: ``SDFHx1`` 47 and 15, ``NOR2x1`` 70 and 71, ``INVx1`` 45
and 96, ``NAND2x1`` 44 and 97, ``BUFx2`` 21 and 26, ``XOR2x1`` 20 and 74,
``AO22x1`` 19 and 75, ``OAI22x1`` 16 and 31, ``XNOR2x1`` 2 and 45,
``AOI22x1`` 2 and 45, ``AOI21x1`` and ``OAI21x1`` 0 and 47 each. They lie in
26 modules of the strip: spare_0 12, spare_1 12, spare_2 11, spare_3 7,
spare_4 4, spare_5 10, spare_8 15, spare_9 13, spare_10 10, spare_11 14,
spare_12 14, spare_13 14, spare_14 15, spare_15 12, spare_16 10, spare_17 15,
spare_18 9, spare_19 7, spare_20 8, spare_21 13, spare_24 8, spare_30 13,
spare_33 8, spare_37 5, spare_45 12, spare_46 15 (flops included).
``doc/images/eco_query_cycles_run37.png`` draws them.

**New flops.** The mends add no flop. The 47 flops of the query time register
stay on no scan chain, as in run 32.

What failed or went unchecked
-----------------------------

* Setup at SS (-73.4 ps func, -23.7 ps shift by sign-off) and electrical (95
  pins over the slew limit, 1 over the capacitance limit, and 12
  ``apb_paddr`` inputs that meet the address decode with no buffer) fail,
  so the change is not signed off. Flat timing fails on the same paths.
* The query port's and index port's handshake mends have no test at the
  ports: the state they protect does not outlast the reset.
* ``make handoff-views`` on run 37's layout, with this run's sign-off and
  flat folders linked as ``build/signoff/indexer_query_cycles`` and
  ``build/checks/flat_query_cycles``, gave HANDOFF PASS (44 views, the
  top's LEF equal to the base's). ``make context-check`` failed 27 rows,
  not yet listed with a cause: 26 at ``apb_paddr`` in both modes, where the
  views read 11 to 37 ps less setup slack than flat timing with 5.5 ns
  left, and ``key_ready`` at SS in the functional mode (views 209.4 ps, flat
  238.0 ps), new with this run. The ``apb_paddr`` nets, and now the
  ``core_rst_n`` net, reach x1 spare gates with no buffer between, which is
  where the views and flat timing part, but the split was not measured.
* ``make query-cycles-scan-shift`` on run 37's netlist gave SCAN PASS (all
  18 chains as the base has them), and ``make query-cycles-final-check``
  passed. ``make query-cycles-equiv`` ended INCONCLUSIVE, its search
  spent at 775 s of its 900 s budget with 16 points resting on registers
  without a partner (the free spare flops, and two merged register pairs of
  the reference), as on run 32; sign-off's own equivalence check passed. The
  two extra ``--seed`` DRC draws were not run on run 37's layout.
