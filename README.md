# Penobscot-TSI

Penobscot-TSI is the token-selection indexer of a long-context attention core.
It keeps INT4 key sketches of rank 16 for 8,192 tokens, scores them against an
INT8 query and returns the indices of the k highest-scoring tokens, so that the
attention core fetches full keys only for those. It is built in ASAP7 at
1.125 GHz (889 ps) as eight copies of one hardened slice (four 256x64 key banks
and eight 256x32 candidate banks each, 96 SRAMs in all) under a top level that
holds the shared logic in a strip along its south edge.

![Routed indexer: eight slices in two rows over the strip of shared logic](doc/images/indexer_routed.png)

Both levels pass their whole sign-off runs with the release bars (SIGNOFF
PASS, release 1.1 below): the slice with the layout of run slice_008 (commit
`93fbc30`) and the top, with the eight slices merged into its GDS, with the
layout of run indexer_016 (commit `0298e19`). Flat
timing of both levels meets at every slice port of every instance and at every
top port (run flat_005). `signoff/pending` is empty, and there is no
`tb/pending`.

Every target of the closure is met. The top's tree now places each slice's
registers within 6.6 ps of the top's own mean clock arrival at SS and at FF,
against the 10 ps asked for (`runs/indexer_016.rst`, with the three earlier
attempts in `runs/indexer_015.rst`).

Two weaknesses remain, listed with the others in `runs/release_002.rst`. The
top's shares of the `result_*` and `drain_*` paths (614.3 and 466.4 ps) now
exceed those groups' fixed budgets (610 and 444.5 ps), while the flat paths
meet with +130 and +237 ps. The trim aims 2.2 ps (SS) and 2.6 ps (FF) after
the top's mean, an offset measured by flat timing rather than derived.

Release 1.1 is commit `6bd92f7`, tagged `v1.1`. On a clean checkout of it,
`make signoff` rebuilt both levels to the same layouts, passed both levels'
sign-off with the release bars (SIGNOFF PASS) and every project check in
62 minutes, and `make handoff` built all 38 hand-off views
(`runs/release_002.rst`, which also gives the DRC coverage that sign-off
states and what was not checked). Release 1.0 is commit `2cf4fc4`, tagged
`v1.0` (`runs/release_001.rst`).

The RTL is frozen at commit `b852365`. The slice's `result_*` budget was
revised once, after the first flat run, and the budgets stay fixed since
(the specification's budget record).

## Targets and results

Each figure names the commit of its sources and the run that measured it.
Runs are recorded in `runs/` (`runs/runs.csv` and one record for each run
that decided something). The slice's figures come from its whole sign-off
run on commit `0298e19` (layout of slice_008, commit `93fbc30`, the same
figures as its run on `9327bee`), the top's from its whole sign-off run on
commit `0298e19` (layout of indexer_016).

| target | limit | measured | commit, run |
| --- | --- | --- | --- |
| query with k = 2,048, sustained workload | at most 1,200 cycles | 908 cycles | 0298e19, top sign-off bench, run `+test=workload` |
| query latency, south edge to every slice | at most 5 cycles | 4, or 5 when a decision takes the broadcast register | b852365, RTL assertion in every bench run |
| select-pass turnaround | at most 8 cycles | 8 | b852365, RTL assertion in every bench run |
| slice cells at LANES = 4 | about 24,000 | 18,447 after synthesis, 27,187 placed | 93fbc30, slice_008 |
| top cells | about 12,000 | 27,034 after synthesis, 54,671 placed | 0298e19, indexer_016 |
| whole design | about 204,000 cells, 96 SRAMs | 272,167 placed cells (1.33 times), 96 SRAMs placed | `make sizes` on slice_008 and indexer_016 |
| slice setup and hold, SS and FF, extracted | not negative | +58.4 ps, +9.1 ps | 0298e19, slice_008 |
| top setup and hold, SS and FF, extracted | not negative | +97.0 ps, +9.1 ps (shift mode +209.1 ps setup) | 0298e19, indexer_016 |
| flat timing at all eight instances | met | every slice port met (worst +130.0 ps setup, `result_*` at u_slice0; +50.7 ps hold, `scan_in` at u_slice0, FF); whole design +89.5 ps setup, +9.1 ps hold | flat_005 |
| slice clocks against the top's mean | within 10 ps at SS and FF | -6.1 to +1.6 ps at SS, -3.1 to +6.6 ps at FF | flat_005 |
| slice utilization | 53% | 52.5% (cells with taps, tree and hold buffers, plus macros) | 93fbc30, target check on slice_008 |
| SLVT share | at most 25% of cells | slice 9.4%, top 14.4% | target check, slice_008 and indexer_016 |
| channels between slices | at most 10 um | 9.612 um (columns), 9.720 um (rows) | 4400364, floorplan check of the final top |
| static IR drop at SS | 0.5% slice, 2.5% top, 3% in all | slice 0.320%, top 2.077%, together 2.397% | slice_008, indexer_016 |
| slice logic power at SS | at most 10.0 mW | 8.99 mW (69.08 mW less 60.10 mW in macros) | slice_008, target check |
| clock tree, core_clk | skew bounded | slice 18.0 ps skew, 221.4 ps latency at SS; top: port registers within 13.0 ps of the mean (sign-off limit 44.5 ps), mean latency 522.0 ps at SS | slice_008, indexer_016, flat_005 |
| mutants caught, own bench alone | 26 of 30, 14 of 20 in control | slice 28 and 19; top 27 and 19 | slice_008, indexer_016 |
| code coverage | 90% of lines and branches | 100% at both levels, 2 points of `tsi_sequencer` excluded with their reason | slice_008, indexer_016 |
| equivalence, final netlists and RTL | proved | both levels proved (`make slice-equiv-final`, `make indexer-equiv`, slices as boxes) | a8dc92d (slice, on slice_008) and 0298e19 (top, on indexer_016) |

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
| `make signoff` | both levels from their sources to GDS, each level's whole sign-off with the release bars, then the project's own checks |
| `make checks` | target checks, floorplan check of the final top, four-state reset test and flat timing |
| `make sizes` | cells of both final layouts by class, and the SRAMs placed |
| `make handoff` | the hand-off views of both levels, with a manifest, into `build/handoff` |
| `make slice-scan-shift`, `make indexer-scan-shift` | shift through every chain of the final netlists |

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
