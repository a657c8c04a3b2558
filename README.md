# Penobscot-TSI

Penobscot-TSI is the token-selection indexer of a long-context attention core.
It keeps INT4 key sketches of rank 16 for 8,192 tokens, scores them against an
INT8 query and returns the indices of the k highest-scoring tokens, so that the
attention core fetches full keys only for those. It is built in ASAP7 at
1.125 GHz (889 ps) as eight copies of one hardened slice (four 256x64 key banks
and eight 256x32 candidate banks each, 96 SRAMs in all) under a top level that
holds the shared logic in a strip along its south edge.

![Routed indexer: eight slices in two rows over the strip of shared logic](doc/images/indexer_routed.png)

The design is **not signed off**. The slice passes its whole sign-off run
(SIGNOFF PASS). The indexer top, with the eight slices merged into its GDS,
passes every check of its whole sign-off run but the static IR drop, which
`signoff/pending` lists (SIGNOFF OPEN): the limits count each SRAM's Liberty power on top of
the specification's 2.5 and 1.5 mW, and with the specification's figures the
same grid drops 1.88%, within its 2%. Flat timing across both levels meets at
every slice port of every instance, and misses hold by 2.4 ps at one top
output (`scan_out[16]`) against the mean clock arrival of all registers. The
port budgets have not been revised. `make signoff` from a clean checkout
rebuilds both levels to the same layouts and verdicts; the project's own
equivalence run of the final top ends inconclusive, while sign-off's
equivalence checks pass (`runs/make_signoff_001.rst`).

The RTL is frozen at commit `b852365`. The last changes before the freeze, each
answering a run report, are recorded in `runs/indexer_008.rst`.

## Targets and results

Each figure names the commit of its sources and the run that measured it.
Runs are recorded in `runs/` (`runs/runs.csv` and one record for each run
that decided something). The slice's figures come from its whole sign-off run
on commit `b852365`, and the top's from its whole sign-off run on commit
`4805df1` (layout of run indexer_014, commit `bc23a7c`).

| target | limit | measured | commit, run |
| --- | --- | --- | --- |
| query with k = 2,048, sustained workload | at most 1,200 cycles | 908 cycles | b852365, sign-off bench, run `+test=workload` |
| query latency, south edge to every slice | at most 5 cycles | 4, or 5 when a decision takes the broadcast register | b852365, RTL assertion in every bench run |
| select-pass turnaround | at most 8 cycles | 8 | b852365, RTL assertion in every bench run |
| slice cells at LANES = 4 | about 24,000 | 18,705 after synthesis, 26,678 after routing | b852365, slice sign-off (slice_007) |
| top cells | about 12,000 | 27,054 after synthesis, 53,448 after routing | 4805df1, indexer sign-off (indexer_014) |
| slice setup and hold, SS and FF, extracted | not negative | +68.6 ps, +9.7 ps | b852365, slice sign-off (slice_007) |
| top setup and hold, SS and FF, extracted | not negative | +88.2 ps, +8.5 ps (shift mode +195.8 ps setup) | 4805df1, indexer sign-off (indexer_014) |
| flat timing at all eight instances | met | every slice port met, worst +121.1 ps setup and +38.4 ps hold; whole design hold -2.4 ps at `scan_out[16]` | flat_002 |
| slice utilization | 53% | 52.3% (cells with taps, tree and hold buffers, plus macros) | b852365, target check on the slice sign-off files |
| SLVT share | at most 25% of cells | slice 10.8%, top 15.8% | target check, slice_007 and indexer_014 |
| channels between slices | at most 10 um | 9.612 um (columns), 9.720 um (rows) | bc23a7c, floorplan check of the final top |
| static IR drop | 1% slice, 2% top, 3% in all | slice 0.315%; top 3.57% (1.88% with the specification's macro power) | slice_007, indexer_014 |
| clock tree, core_clk | skew bounded | slice 18.7 ps skew, 227.7 ps latency at SS; top 18.0 ps, 455.0 ps; slices' registers 20 to 45 ps after the top's at SS | slice_007, indexer_014, flat_002 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 26 and 19; top 27 and 19 | slice_007, indexer_014 |
| code coverage | 90% of lines and branches | 100% at both levels, 2 points of `tsi_sequencer` excluded with their reason | slice_007, indexer_014 |
| scan shift, every chain of the final netlists | passes | all 18 chains (16 through the slices, 8,985 and 121 top flops) | bc23a7c, `make indexer-scan-shift` |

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
| `make signoff` | both levels from their sources to GDS, each level's whole sign-off, then the project's own checks |
| `make checks` | target checks, floorplan check of the final top, four-state reset test and flat timing |
| `make slice-scan-shift`, `make indexer-scan-shift` | shift through every chain of the final netlists |

`build/` holds every result. It can be a link to a folder elsewhere.

## Documents

- `doc/plan.rst`: the specification, with the selection algorithm, the cycle
  budget, clocking and resets, the floorplans and the budget record.
- `doc/interface.rst`: ports, registers, transfer rules, outcomes where
  requests meet, and the frozen pin order.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.
- `model/tsi_model.py`: the reference model that the testbench's cases come
  from.
