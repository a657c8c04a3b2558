# Penobscot-TSI

Penobscot-TSI is the token-selection indexer of a long-context attention core.
It keeps INT4 key sketches of rank 16 for 8,192 tokens, scores them against an
INT8 query and returns the indices of the k highest-scoring tokens, so that the
attention core fetches full keys only for those. It is built in ASAP7 at
1.125 GHz (889 ps) as eight copies of one hardened slice (four 256x64 key banks
and eight 256x32 candidate banks each, 96 SRAMs in all) under a top level that
holds the shared logic in a strip along its south edge.

![Placed indexer](doc/images/indexer_placed.png)

The design is **not signed off**. The slice is routed to GDS, and its whole
sign-off run ends SIGNOFF OPEN: every check passes except the mutant score of
the testbench (24 of 30 caught, bar 26), which `signoff/pending` lists with
its reason. The indexer top is placed at 889 ps with the slice's abstract.
Its clock tree, routing, GDS and sign-off, flat timing across both levels and
the budget record come next. The RTL is not frozen yet.

## Targets and results

Each figure names the commit of its sources and the run that measured it.
Runs are recorded in `runs/` (`runs/runs.csv` and one record for each run
that decided something).

| target | limit | measured | commit, run |
| --- | --- | --- | --- |
| query with k = 2,048, sustained workload | at most 1,200 cycles | 908 cycles | 8dff3e1, sign-off bench check, run `+test=workload` |
| query latency, south edge to every slice | at most 5 cycles | 4, or 5 when a decision takes the broadcast register | 0fa292f, RTL assertion in every bench run |
| select-pass turnaround | at most 8 cycles | 8 | 0fa292f, RTL assertion in every bench run |
| slice cells at LANES = 4 | about 24,000 | 18,717 after synthesis, 27,558 placed after tree and hold repair | 8dff3e1, runs slice_003 and slice_006 |
| top cells | about 12,000 | 25,415 after synthesis | 14cd507, run indexer_006 |
| slice setup slack, SS, 5% OCV, extracted | not negative | +67.1 ps | 8dff3e1, slice sign-off run (slice_006) |
| slice hold slack, FF, extracted | not negative | +8.8 ps | 8dff3e1, slice sign-off run (slice_006) |
| indexer setup slack after placement, SS | WNS no worse than -44 ps | -18.3 ps | 14cd507, run indexer_006 |
| slice utilization | 53% | 56.9% (routed, with tree and hold buffers) | 8dff3e1, slice sign-off run |
| SLVT share | at most 25% of cells | slice 10.2% | 8dff3e1, slice_006 |
| channels between slices | at most 10 um | 9.648 um (columns), 9.960 um (rows) | 14cd507, run indexer_006 |
| static IR drop | 1% slice, 2% top | slice 0.30% | 8dff3e1, slice sign-off run |
| flat timing at all eight instances | met | not yet run | |

## Using the repository

You need the sign-off command `signoff`, which judges every level, and the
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
| `make slice` | slice through placement, and its abstract for the top |
| `make indexer` | indexer through placement with the slice abstract |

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
