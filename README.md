# Penobscot-TSI

Penobscot-TSI is the token-selection indexer of a long-context attention core.
It keeps INT4 key sketches of rank 16 for 8,192 tokens, scores them against an
INT8 query and returns the indices of the k highest-scoring tokens, so that the
attention core fetches full keys only for those. It is built in ASAP7 at
1.125 GHz (889 ps) as eight copies of one hardened slice (four 256x64 key banks
and eight 256x32 candidate banks each, 96 SRAMs in all) under a top level that
holds the shared logic in a strip along its south edge.

![Routed indexer: eight slices in two rows over the strip of shared logic](doc/images/indexer_routed.png)

Release 1.3 adds a pool of spare cells to the base layers of both levels,
so that a functional fix can be made in the metal and via layers alone, and a
metal-only ECO stage that rewires those spares (design plan, section Spare
cells and ECOs; `eco/README.rst`). The slice carries 14 modules (294 spares,
28 flops) and the top 47 (955 spares, 62 flops), and every placed cell lies
within 45.0 um of a module. A trial change at each level took 14 spares, and
its own sign-off configuration passed every check that it ran, frozen base
layers, equivalence with the trial's RTL, timing, DRC and LVS included
(`runs/eco_slice_003.rst`, `runs/eco_indexer_004.rst`, with the stage that
holds the other nets fixed).

Release 1.4 is in progress: its ECO layout passes sign-off, but no release
run from a clean checkout has been made and it is not tagged. It adds LAST_QUERY_CYCLES at
0x01C and the revision ID 0x54534902 as a metal-only ECO of the release 1.3.2
top (interface specification, APB registers; design plan, Register map). The
change's RTL and testbench patches are in `eco/changes/query_cycles/`, with
the sign-off configuration `signoff/indexer_query_cycles.toml`. The ECO
revision also mends four faults that release 1.3.2 keeps (design plan,
Register map):

- The key path and the query port counted a pair or a query offered as
  `core_rst_n` fell as accepted, although `key_ready` and `query_ready` had
  already fallen, so the first query after such a reset could see a pair that
  came after its handshake. The index port counted a last beat in the same
  way for QUERY_COUNT and LAST_QUERY_CYCLES.
- STATUS.query_active read 0 while a query's last beat waited at the index
  port.
- `query_ready` could still be high at the fourth `core_clk` edge after
  `apb_rst_n` fell.
- A core reset cleared the register response while the APB side could be
  taking it, so a read answered just before the reset could return a
  cleared or mixed word without `apb_pslverr`.

The patch takes 258 spares (47 flops, 36 of which capture or clear through
their scan multiplexer), and the stage adds 23 spare buffers and 21 XOR2
repeaters on the nets whose estimated load an x1 spare cannot drive
(`eco/README.rst`). Once the edit is routed, two `rewire` lines of the
change's settings put the next state of count bits 10 and 11 on an OAI22 and
an XNOR2 beside their flops, since the router cannot reach the pins of the
AO22 spares there, and 38 `split` lines and one `move` line repair slew and
load on the 22 nets that an x1 spare drove too far: repeaters from XOR2,
AO22 and inverting pairs, copies of the selects' inverters beside their
flops, and the query-done register's patch loads on its base buffer's
output (340 spares in all). The ECO configuration's bench passes 16 of 16
items at RTL and on both netlists (`bench_query_cycles` 908), with a test for
each mend that fails without it, except the query and index ports' handshake
mends, whose state does not outlast the reset. The layout of ECO run 82
(`runs/eco_query_cycles_006.rst`, built by commit `7d1d746`) has 0 cells
added, removed, moved or resized, every rerouted net with changed pins and
no router marker. Its whole sign-off under `--release`
(`runs/eco_query_cycles_006_signoff.txt`) gives SIGNOFF PASS with 31 checks
passed: `electrical` at every corner in both modes, setup +8.08 ps at SS in
the functional mode and +31.1 ps in shift, hold +8.35 ps at FF. Mutants
caught 28 of 30 and 20 of 20 in control; the two survivors, as on run 37,
lie in the key path's `untagged_pending` and the request synchronizer's
reset value, and have no port-level effect that a test could find. Release
1.4 is not yet released or tagged.
Flat timing with the ECO top (flat_query_cycles) passes: setup +8.6 ps at SS
in the functional mode and +31.6 ps in shift, hold +8.3 ps at FF, and every
slice port of every instance meets. On run 82's layout
`make query-cycles-scan-shift` passes, `make handoff-views` gives HANDOFF
PASS (44 views), and `make context-check` gives CONTEXT PASS, every top port
within 4.0 ps of flat timing with the same 42 rows listed as in release
1.3.2. `make query-cycles-equiv` stops
inconclusive at its 900 s budget, as on earlier layouts, so `make signoff`
ends with that one project step not passed, and the layout's equivalence
rests on sign-off's `equiv` check. The rebuilt base's `final.def`
equals that of `v1.3.2` at both levels.

![Spares taken by the query time change with the reset mends and the slew repairs (red flops, blue gates) along the strip, run 82](doc/images/eco_query_cycles_run82.png)

Release 1.3.2 is commit `8296f4d`, tagged `v1.3.2` (`runs/release_006.rst`).
It is release 1.3.1 with the ECO stage that holds every other routed net
fixed while the router works, so that both trials reroute only the nets
whose pins changed. A clean checkout ran `make signoff` with SIGNOFF PASS at
both levels under `--release` and every project step passed, then
`make handoff` (HANDOFF PASS) and `make context-check` (CONTEXT PASS). It
rebuilt the layouts of release 1.3.1 to the same DEFs and the two trial
layouts to the DEFs and netlists that their sign-off runs passed, and its
sign-off figures, flat timing (flat run flat_012) and context rows equal
release 1.3.1's.

Release 1.3.1 is commit `fc534b7`, tagged `v1.3.1` (`runs/release_005.rst`),
with the layouts of runs slice_011 and indexer_020 (`runs/slice_011.rst`,
`runs/indexer_020.rst`). It is release 1.3 with the top's logic power brought
back under release 1.1's 17.17 mW (16.64 mW, against 18.19 mW in release
1.3's commit `15ba00d`, tagged `v1.3`, `runs/release_004.rst`). A clean
checkout ran `make signoff` with SIGNOFF PASS at both levels under
`--release` and every project step passed, then `make handoff` and
`make context-check`. Flat timing of both levels meets at every slice port of
every instance and every top port (FLAT PASS), and every slice port group lies
within its fixed budget. The indexer's timing views are written from flat
timing and shipped with a context SDC of the indexer's boundary; every top
port's slack through them lies within 10 ps of flat timing, or is listed with
its cause (`runs/context_003.rst`). `signoff/pending` is empty.

Release 1.3's top had put 32 spare flops between the slice rows, 146 to 192
um from any register, and the tree builder padded the whole register tree to
balance the branches that it gave them (73 more `BUFx12f`, clock power 5.55
mW against 4.68 mW). Release 1.2, rebuilt from its tag, gave the figures to
compare. Modules with no register within 60 um now hold no flops, and the
top's finish stage moves SLVT logic cells to LVT where setup slack allows,
leaving the cells on slice paths as they are (`flow/indexer/thresholds.tcl`).

With the pool, the first slice carried no delay cells on its output paths,
where release 1.2's slice had them without its SDC asking for them, and the
top's hold repair put 4,068 buffers on the slice outputs into the strip.
That took the top's shares of `result_*`, `drain_*` and `stall` over their
budgets (run indexer_018, flat_007). The slice's flow now holds those outputs
40 ps past its mean clock in its own hold repair, while the SDC keeps the
early budget of 0 ps (`flow/slice/output_hold.tcl`).

Closed in release 1.3, by finding of the review of release 1.2 and by item:

- F1, the slice's port budgets: `signoff/slice.toml` binds `result_*` first
  and names every port budget's modes, and the slice's sign-off reads the
  budget record's 610 ps (commit `800093d`, `runs/slice_010.rst`).
- F2, paths in run files: `make sizes` names layouts from the repository
  root, and the two hold-class tables carry corrected headers that say so
  (commit `05f7645`).
- F3, exceptions left out of the views: `make handoff` ships a context SDC of
  the indexer's boundary beside the views, and `make context-check` passes
  within 10 ps of flat timing at every top port but the listed rows, and
  fails on a bad input (`runs/context_001.rst` to `runs/context_003.rst`).
- F4, DRC coverage: two further draws at each level, each with its own
  output folder, with the windows read and unchecked counted
  (`runs/release_005.rst`, `runs/release_006.rst`).
- The spare pool at both levels (`make sizes`, the row below), and the
  metal-only ECO stage with its trial at each level
  (`runs/eco_slice_003.rst`, `runs/eco_indexer_004.rst`).

Open in release 1.3.2:

- The slice's clock skew is 36.7 ps against its 18.0 ps target (24.2 ps in
  release 1.2), and the top's mean latency 435.2 ps against 400 ps (437.3 ps
  in release 1.2). Both were missed in release 1.2 too.
- DRC reads a sample of windows. On the slice, the release run and six
  further seeds read 105 of its 210 windows, all passing with no judged
  marker; 105 are unchecked. On the top, the release run and four further
  seeds read 1,036 of its 2,016 windows, all passing with no judged marker;
  980 are unchecked (`runs/release_005.rst`, `runs/release_006.rst`; the
  layout is unchanged since release 1.3.1).
- Release 1.3.2's RTL and layout keep four faults at the ports, which the
  ECO revision mends (release 1.4 above): a pair or query offered as
  `core_rst_n` falls is counted as accepted although the port showed no
  transfer, and a pair taken so can be seen by the query ahead of it;
  STATUS.query_active reads 0 while a last beat waits at the index port;
  `query_ready` can stay high into a fourth `core_clk` cycle after
  `apb_rst_n` falls, against the interface specification's three; and a
  read answered just before a core reset can return a cleared or mixed word
  without `apb_pslverr`. The ECO revision's tests of them (`reset_key_stream`,
  `status_output`, `apb_phase`, `reset_read`) fail on this revision's RTL.
- The threshold recovery spends setup slack that a later metal-only fix may
  want. The flow's own report of an ECO layout reads a long patch net far
  worse than sign-off does: the top trial's patch path reads -42.2 ps there,
  +129.6 ps by the libraries' tables alone on the same SPEF, and sign-off
  reads the layout at +80.2 ps (`runs/eco_indexer_004.rst`,
  `make indexer-trial-eco-paths`). ECO layouts are judged by their sign-off
  run.

Release 1.2 is commit `9226a0d`, tagged `v1.2` (`runs/release_003.rst`), with
the layouts of runs slice_009 and indexer_017. A clean clone of its tag
built both levels to GDS again, and its top's power run gave release 1.2's
figures (`runs/release_005.rst`). Release 1.1 is commit `6bd92f7`, tagged `v1.1` (`runs/release_002.rst`),
and release 1.0 is commit `2cf4fc4`, tagged `v1.0` (`runs/release_001.rst`).

The RTL is frozen at commit `b852365`. The slice's `result_*` budget was
revised once, after the first flat run, and the budgets stay fixed since
(the specification's budget record). Sign-off reads that budget: the slice's
configuration binds `result_*` first and gives every port budget its modes.

## Targets and results

Each figure names the commit of its sources and the run that measured it.
Runs are recorded in `runs/` (`runs/runs.csv` and one record for each run
that decided something). Rows with the commit `8296f4d` come from the
release run of release 1.3.2 (`runs/release_006.rst`), which rebuilt the
layouts of runs slice_011 (commit `7de34c3`) and indexer_020 (commit
`1935173`) to the same DEFs, and flat run flat_012 is its flat-timing step
(its port table equals that of flat run flat_009, release 1.3.1's).
Rows that name slice_011 give figures of a slice that did not change since.

| target | limit | measured | commit, run |
| --- | --- | --- | --- |
| query with k = 2,048, sustained workload | at most 1,200 cycles | 908 cycles | 8296f4d, top sign-off bench, run `+test=workload` |
| query latency, south edge to every slice | at most 5 cycles | 4, or 5 when a decision takes the broadcast register | b852365, RTL assertion in every bench run |
| select-pass turnaround | at most 8 cycles | 8 | b852365, RTL assertion in every bench run |
| slice cells at LANES = 4 | about 24,000 | 18,447 after synthesis, 23,673 placed, and 294 spares | 7de34c3, slice_011, `make sizes` |
| top cells | about 12,000 | 27,156 after synthesis, 45,157 placed, and 955 spares | 1935173, indexer_020, `make sizes` |
| whole design | about 204,000 cells, 96 SRAMs | 234,541 placed cells (1.15 times) without spares, 96 SRAMs placed | `make sizes` on slice_011 and indexer_020 |
| hold buffers, whole design | at most 31,500 | 26,712 (slice 2,747 each, top 4,736) | `make sizes` on slice_011 and indexer_020 |
| slice setup and hold, SS and FF, extracted | not negative | +52.1 ps, +9.3 ps | 8296f4d, release_006 |
| top setup and hold, SS and FF, extracted | not negative | +78.3 ps, +8.3 ps | 8296f4d, release_006 |
| flat timing at all eight instances | met | every slice port and every top port met in both modes (FLAT PASS), setup +78.2 ps, hold +8.3 ps | flat_012 |
| top's share of each slice port group | `result_*` 610 ps, others 444.5 ps | `result_*` 538.2 ps, `drain_*` 380.0 ps, `stall` 286.3 ps, others 270.1 to 365.2 ps | flat_012 |
| slice clocks against the top's mean | within 10 ps at SS and FF | -3.1 to +4.9 ps at SS, -7.9 to +4.3 ps at FF | flat_012 |
| slice clock tree | mean latency at most 170 ps at SS, skew 18.0 ps or less | 162.7 ps, skew 36.7 ps (missed; 24.2 ps in release 1.2) | 8296f4d, release_006 |
| top clock tree | mean latency at most 400 ps at SS | 435.2 ps (missed; 462.1 ps in release 1.3, 437.3 ps in release 1.2) | flat_012 |
| slice utilization | 53% | 50.9% (cells with taps, tree, hold buffers and spares, plus macros), of which the spares take 0.3 points | 8296f4d, target check |
| SLVT share | at most 25% of cells | slice 10.0%, top 9.7% (19.7% in release 1.3) | 8296f4d, target check |
| channels between slices | at most 10 um | 9.612 um (columns), 9.720 um (rows) | 4400364, floorplan check of the final top |
| static IR drop at SS | 0.5% slice, 2.5% top, 3% in all | slice 0.470%, top 2.077%, 2.547% in all | 8296f4d, release_006, target check |
| slice logic power at SS | at most 10.0 mW, and under release 1.1's 8.99 mW | 8.66 mW (68.75 mW less 60.09 mW in macros); clock tree 1.79 mW | 8296f4d, release_006 |
| top logic power at SS | under release 1.1's 17.17 mW | 16.64 mW (272.64 mW less the slices' 256 mW); 18.19 mW in release 1.3, 17.00 mW in release 1.2 | 8296f4d, release_006 |
| spare pool | at least 1% of placed cells, 16 flops in the slice and 48 at the top, every cell within 50 um of a module | slice 294 spares (1.24%), 28 flops, farthest cell 35.9 um; top 955 (2.12%), 62 flops, 45.0 um, no flops in the 16 modules with no register within 60 um | `make sizes` on slice_011 and indexer_020 |
| metal-only ECO trials | sign-off passes every item run, only metal changed, flat timing met with the slice trial | slice: 22 of 22 checks passed, 0 cells added, removed, moved or resized, 26 nets rerouted, all with changed pins, and flat timing with the trial at all eight instances FLAT PASS (setup +77.3 ps, hold +8.3 ps); top (release 1.3.1 base): 22 of 22 passed, 0 cells changed, 30 nets rerouted, all with changed pins | 8d2ffef, eco_slice_003 (flat_011), eco_indexer_004; both trial layouts rebuilt to the same DEFs and netlists in 8296f4d, release_006 |
| release 1.4 change as a metal-only ECO of the release 1.3.2 top | SIGNOFF PASS under `--release`, 0 cells added, removed, moved or resized, every rerouted net with changed pins | met: SIGNOFF PASS, 31 passed; `electrical` 13 of 13 (slew and capacitance at SS, TT and FF in both modes); `slack` setup +8.08 ps at SS in the functional mode, +31.1 ps in shift, hold +8.35 ps at FF; frozen, crossings, goals, levels, equiv, bench, gatesim, mutants, DRC (404 windows), LVS and record passed; 440 nets rerouted, all with changed pins | layout 7d1d746, eco_query_cycles_006 run 82; run at 92bc6cf, `signoff run signoff/indexer_query_cycles.toml --release -j 4` |
| flat timing with the ECO top | met at all eight instances | met: FLAT PASS, setup +8.6 ps (func) and +31.6 ps (shift) at SS, hold +8.3 ps at FF and +24.2 ps at SS; every slice port met; top's shares `result_*` 538.3 ps, `drain_*` 381.7 ps, `stall` 287.1 ps | 7d1d746, eco_query_cycles_006 run 82, flat_query_cycles from that sign-off run |
| ECO stage's patch timing against sign-off (F5) | worst setup and hold within 5 ps | within 1.5 ps in both modes at SS and FF (0.5 ps for setup at SS in both modes) | 7d1d746, eco_query_cycles_006 run 82, its whole sign-off run |
| release 1.4 change's bench | 16 of 16 items, mutants 26 of 30 and 14 of 20, coverage 90% | 16 of 16 at RTL, gate simulation 24 of 24, `bench_query_cycles` 908, coverage 100% of lines and branches with 2 of 807 points left out (in the base's sequencer), mutants 28 of 30 and 20 of 20 in control, with the two survivors of run 37 (no port-level effect found) | 7d1d746, run 82's whole sign-off run |
| indexer views with the context SDC | every top port within 10 ps of flat timing, or listed | CONTEXT PASS on the release 1.3.1 layouts, within 4.0 ps, 42 rows listed with cause; the same rows in release 1.3.2 and on the ECO revision's run 82 (within 4.0 ps, worst `key_data[14]`) | context_003, 8296f4d release_006; 7d1d746 run 82, `make handoff-views` (HANDOFF PASS, 44 views) and `make context-check` |
| scan shift | every chain of both levels | SCAN PASS at both levels, spare flops off the chains; SCAN PASS on the ECO revision's run 82 | 8296f4d, release_006; 7d1d746, `make query-cycles-scan-shift` |
| mutants caught, own bench alone | 26 of 30, 14 of 20 in control | slice 28 and 19; top 27 and 19 | 8296f4d, release_006 |
| code coverage | 90% of lines and branches | 100% at both levels, 2 points of `tsi_sequencer` excluded with their reason | 8296f4d, release_006 |
| equivalence, final netlists and RTL | proved | both levels proved (`make slice-equiv-final`, `make indexer-equiv`, slices as boxes) | 8296f4d, release_006 |

## Using the repository

You need the sign-off command `signoff`, which judges every level and which
the project does not replace, and the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions. `tools/` holds everything that
is specific to those tools. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
| --- | --- |
| `make test` | the checks of every landing (the CI test command) |
| `make bench` | every testbench run in the two-state simulator |
| `make sim` | every testbench run in the four-state simulator |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make slice` | slice to GDS, and its abstract for the top |
| `make indexer-gds` | indexer to GDS with the slices' abstract and GDS |
| `make signoff` | both levels from their sources to GDS and the ECO revision's top on them, each whole sign-off with the release bars, then the project's own checks |
| `make checks` | target checks, floorplan check of the final top, four-state reset test and flat timing |
| `make sizes` | cells of both final layouts by class, their hold buffers by the endpoint that each protects, and the SRAMs placed |
| `make handoff` | the hand-off views of the slice and of the ECO revision's top, with a manifest, into `build/handoff` |
| `make slice-scan-shift`, `make indexer-scan-shift` | shift through every chain of the final netlists |
| `make query-cycles-eco` | the release 1.4 change built as a metal-only ECO on the base top, with its patch timing in `build/eco/query_cycles/reports/eco_timing.txt` |
| `make query-cycles-copy`, `make query-cycles-sim-NAME` | the patched copies of the RTL and testbench, and a run of the patched testbench in the four-state simulator |
| `make indexer-trial-eco-paths` | a probe that judges nothing: the top trial's patch paths as the flow times them and by the libraries' tables alone |
| `make flat-paths` | a probe that judges nothing: the worst path to chosen top ports in flat timing with both clock paths expanded (`FLAT_PATHS_PORTS`, `_MODE`, `_CORNER`, `_CHECK`) |
| `python3 scripts/gds_compare.py A B` | passes when two GDS files differ at most in their header dates |

`build/` holds every result. It can be a link to a folder elsewhere.

## Documents

- `doc/plan.rst`: the specification, with the selection algorithm, the cycle
  budget, clocking and resets, the floorplans and the budget record.
- `doc/interface.rst`: ports, registers, transfer rules, outcomes where
  requests meet, and the frozen pin order.
- `doc/integration.rst`: what you need to place, feed, clock, reset and test
  the indexer beside the attention core, and the slice's own integration view.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.
- `model/tsi_model.py`: the reference model that the testbench's cases come
  from.
