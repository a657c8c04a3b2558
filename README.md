# Penobscot-TSI

Penobscot-TSI is the token-selection indexer of a long-context attention core.
It keeps INT4 key sketches of rank 16 for 8,192 tokens, scores them against an
INT8 query and returns the indices of the k highest-scoring tokens, so that the
attention core fetches full keys only for those. It is built in ASAP7 at
1.125 GHz (889 ps) as eight copies of one hardened slice (four 256x64 key banks
and eight 256x32 candidate banks each, 96 SRAMs in all) under a top level that
holds the shared logic in a strip along its south edge.

![Routed indexer: eight slices in two rows over the strip of shared logic](doc/images/indexer_routed.png)

Both levels pass their whole sign-off runs (SIGNOFF PASS): the slice with
the layout of run slice_009 (commit `f9b1095`) and the top, with the eight
slices merged into its GDS, with the layout of run indexer_017 (commit
`5aef3cb`). Flat timing of both levels meets at every slice port of every
instance and at every top port (run flat_006). `signoff/pending` is empty,
and there is no `tb/pending`.

This layout shortens both levels' clock trees and pays hold at its causes.
The whole design places 24,196 hold buffers, against 63,013 in release 1.1,
and 233,160 cells, against 272,167. The slice's tree reaches its registers
161.3 ps after its pin at SS (221.4 ps before), the top's shares of every
slice port group now lie within their fixed budgets, and both levels' logic
power fell (`runs/slice_009.rst`, `runs/indexer_017.rst`, and the hold
buffers by class in `runs/hold_classes_r11.txt` and
`runs/hold_classes_r12.txt`).

Two of the closure's targets are missed, each after the attempts that its
run record lists. The top's mean clock latency is 437.3 ps at SS against
400 ps: the far slice's pin lies 545 um from the frozen clock port, and the
faster branches of long wire part between SS and FF unlike the cells of both
trees, so the slices could no longer be balanced within 10 ps at both
corners (eight attempts). The slice's clock skew is 24.2 ps against the
18.0 ps of release 1.1; the best of four attempts gave 21.5 ps. The trim's
aim (2.2 ps at SS, 2.6 ps at FF) is still an offset measured by flat
timing, not derived.

Release 1.2 is commit `9226a0d`, tagged `v1.2`. On a clean checkout of it,
`make signoff` rebuilt both levels to the same layouts, passed both levels'
sign-off with the release bars (SIGNOFF PASS) and every project check in
42 minutes, and `make handoff` built all 38 views (`runs/release_003.rst`).
Release 1.1 is commit `6bd92f7`, tagged `v1.1` (`runs/release_002.rst`), and
release 1.0 is commit `2cf4fc4`, tagged `v1.0` (`runs/release_001.rst`).

The RTL is frozen at commit `b852365`. The slice's `result_*` budget was
revised once, after the first flat run, and the budgets stay fixed since
(the specification's budget record).

## Targets and results

Each figure names the commit of its sources and the run that measured it.
Runs are recorded in `runs/` (`runs/runs.csv` and one record for each run
that decided something). The slice's figures come from its whole sign-off
run on commit `f9b1095` (layout of slice_009), the top's from its whole
sign-off run on commit `5aef3cb` (layout of indexer_017).

| target | limit | measured | commit, run |
| --- | --- | --- | --- |
| query with k = 2,048, sustained workload | at most 1,200 cycles | 908 cycles | 5aef3cb, top sign-off bench, run `+test=workload` |
| query latency, south edge to every slice | at most 5 cycles | 4, or 5 when a decision takes the broadcast register | b852365, RTL assertion in every bench run |
| select-pass turnaround | at most 8 cycles | 8 | b852365, RTL assertion in every bench run |
| slice cells at LANES = 4 | about 24,000 | 18,447 after synthesis, 23,474 placed | f9b1095, slice_009 |
| top cells | about 12,000 | 27,061 after synthesis, 45,368 placed | 5aef3cb, indexer_017 |
| whole design | about 204,000 cells, 96 SRAMs | 233,160 placed cells (1.14 times), 96 SRAMs placed | `make sizes` on slice_009 and indexer_017 |
| hold buffers, whole design | at most 31,500 | 24,196 (slice 2,417 each, top 4,860) | `make sizes` on slice_009 and indexer_017 |
| slice setup and hold, SS and FF, extracted | not negative | +44.2 ps, +8.8 ps | f9b1095, slice_009 |
| top setup and hold, SS and FF, extracted | not negative | +78.0 ps, +7.4 ps (shift mode +293.4 ps setup) | 5aef3cb, indexer_017 |
| flat timing at all eight instances | met | every slice port met (worst +162.3 ps setup, `result_*` at u_slice2; +37.0 ps hold, `command_*` at u_slice2, FF); whole design +80.3 ps setup, +7.4 ps hold | flat_006 |
| top's share of each slice port group | `result_*` 610 ps, others 444.5 ps | `result_*` 510.4 ps, `drain_*` 422.2 ps, others 240.0 to 386.2 ps | flat_006 |
| slice clocks against the top's mean | within 10 ps at SS and FF | -6.0 to +0.5 ps at SS, -5.0 to +6.3 ps at FF | flat_006 |
| slice clock tree | mean latency at most 170 ps at SS, skew 18.0 ps or less | 161.3 ps, skew 24.2 ps (missed, best attempt 21.5 ps) | f9b1095, slice_009 |
| top clock tree | mean latency at most 400 ps at SS | 437.3 ps (missed, eight attempts); port registers within 9.2 ps of the mean (sign-off limit 44.5 ps) | 5aef3cb, indexer_017 |
| slice utilization | 53% | 50.5% (cells with taps, tree and hold buffers, plus macros), down from 52.5% with 3,600 fewer hold buffers | target check on slice_009 |
| SLVT share | at most 25% of cells | slice 11.9%, top 18.2% | target check, slice_009 and indexer_017 |
| channels between slices | at most 10 um | 9.612 um (columns), 9.720 um (rows) | 4400364, floorplan check of the final top |
| static IR drop at SS | 0.5% slice, 2.5% top, 3% in all | slice 0.363%, top 2.077%, together 2.440% | slice_009, indexer_017 |
| slice logic power at SS | at most 10.0 mW, and under release 1.1's 8.99 mW | 8.57 mW (68.66 mW less 60.09 mW in macros); clock tree 1.69 mW (1.65 before) | slice_009, target check |
| top logic power at SS | under release 1.1's 17.17 mW | 17.00 mW (273.00 mW less the slices' 256 mW); clock tree 4.68 mW (4.18 before) | indexer_017 |
| mutants caught, own bench alone | 26 of 30, 14 of 20 in control | slice 28 and 19; top 27 and 19 | slice_009, indexer_017 |
| code coverage | 90% of lines and branches | 100% at both levels, 2 points of `tsi_sequencer` excluded with their reason | slice_009, indexer_017 |
| equivalence, final netlists and RTL | proved | both levels proved (`make slice-equiv-final`, `make indexer-equiv`, slices as boxes) | 5aef3cb (both levels) |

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
| `make sizes` | cells of both final layouts by class, their hold buffers by the endpoint that each protects, and the SRAMs placed |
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
