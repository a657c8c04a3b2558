ECO run eco_indexer_003: the top trial on the base of run indexer_020
=====================================================================

The top trial of runs eco_indexer_001 and eco_indexer_002 (the same RTL patch,
``eco/trials/indexer_trial/``: two flags in bits 3 and 4 of the register
bridge's status word) was made again on the top of run indexer_020, the
release 1.3.1 layout, whose modules between the slice rows hold no flops and
whose logic cells were moved to LVT where slack allowed. Method, patch and
the checks seen to fail are those of ``runs/eco_indexer_001.rst`` and
``runs/eco_slice_001.rst``. The layout is commit ``1935173``; the release run
of ``fc534b7`` built the same trial (step indexer-trial-eco, passed).

Commands
--------

::

    make indexer-trial-eco
    signoff run signoff/indexer_trial.toml --only slack -j 2 --out build/so_trial_slack
    signoff run signoff/indexer_trial.toml --only logic,layout,decks,timing -j 4 --out build/so_indexer_trial

The ECO stage took 16 s, the make call about 2 minutes from the RTL patch to
the GDS. The patch took 14 spares, on modules 0 (7 cells), 1 (4, one of them
a flop), 8, 9 (1 each) and 46 (1 flop):

::

    eco: 955 spares in 47 modules, 0 flops on another clock, free by master:
    eco: 30 nets changed their pins, 14 of them new
    eco: routed overflow 0.0 edges 0 violations 0 setup -25.675445556640625 hold 3.7081909179687504 tns -50.57830810546875
    eco: all 162168 instances as in the base
    eco: 28 nets rerouted, 0 of them with unchanged pins
    eco_base: setup slack 24.0 ps, tns 0.0 ps, hold slack 3.7 ps, 159438 cells, 9176 flops, 10.2% SLVT, 30940.6 um2 of cells, utilization 94.2%
    eco: setup slack -34.6 ps, tns -69.4 ps, hold slack 3.7 ps, 159438 cells, 9176 flops, 10.2% SLVT, 30940.6 um2 of cells, utilization 94.2%

The flow's own report of the ECO layout reads -34.6 ps of setup, on the
paths from ``u_bridge.stall_sum[3]`` into ``u_bridge.stall_count``: the patch
joins that register's output, which now drives 14.4 fF through the wire to a
spare 60 um away, and its delay at SS rose to 244 ps. On indexer_019 the same
patch read +33.7 ps in the stage's estimate; the threshold recovery of
indexer_020 had taken LVT cells into the counter's carry chain. The flow's
report reads the top's setup about 50 ps worse than sign-off.

Results
-------

The sign-off run left out only the function group. It took 163 min, 9,696 s
of it in DRC, with the release run, two DRC draws and a second DRC run of the
trial (stopped) on the machine:

::

    SIGNOFF PARTIAL indexer_trial (not signed off): 22 passed; not applicable: antenna; not run: lock, design,
    bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check of the run passed: size, equiv, rtl, structure, crossings,
frozen, placement, macros, grid, routing, power, ir, drc (404 of the die's
2,016 windows, as it draws them, 258 rules, no judged marker), lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 31
   * - base_layers, pins, pin_order, outline
     - 0 changes each

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Base (release run of fc534b7)
     - ECO, sign-off
   * - setup, func, SS / FF
     - 78.3 / 254.2
     - 78.3 / 254.5
   * - hold, func, SS / FF
     - 24.2 / 8.3
     - 24.2 / 8.3
   * - setup, shift, SS / FF
     - 210.3 / 517.9
     - 210.3 / 517.9
   * - hold, shift, SS / FF
     - 24.2 / 8.3
     - 24.2 / 8.3

The slack of ``signoff run --only slack`` on the ECO layout, run first, was
the same (+78.3 ps setup, +8.3 ps hold). The trial's own paths are not the
worst in sign-off, which reads the layout about 50 ps better than the flow's
report does.

Layers that changed
-------------------

A comparison of the NETS sections of the base's and the ECO's DEF
(``python3 scripts/def_net_layers.py`` on both DEFs) finds 31 nets whose
wiring differs: the 30 whose pins changed (14 of them new; the tie nets of the
five modules used are among the other 16) and ``net18370``, whose pins did not change and whose wiring
the router moved beside them. Their wiring lies on M1 to M7 and the vias V1
to V6 (VIA12 to VIA67). M8 and M9 carry only the grid and did not change.

The router moved one M3 segment of ``net18370`` by one track (108 nm), with a
new M4 jog, beside a changed net. The stage's own count above ("28 nets
rerouted, 0 of them with unchanged pins") compared each net's wire length and
bounding box, which this move kept, so it missed that net. Commit ``9f69773``
makes the stage compare the NETS sections of both DEFs segment by segment.
The same ECO, made again with it (``make indexer-trial-eco THREADS=4``, 27 s
for the stage, the same ``eco.def`` byte for byte), reads::

    eco: 31 nets rerouted, 1 of them with unchanged pins net18370

and the slice trial's (13 s) reads 26 and 0. The stage reroutes the changed
nets and, at the top, one neighbour's segment as well. Commit ``8d2ffef``
holds every other routed net fixed while the router works
(``runs/eco_indexer_004.rst``).

Not checked
-----------

The function group was left out, as in eco_indexer_001, and the trial's own
behaviour was not simulated; ``rtl`` proves the layout equal to the trial's
RTL, with 16 of 28,952 compare points resting on 20,000 random cycles, as
sign-off's own note says (the base's release run shows the same note with 16
of 28,946). The trial is in the top's control logic, not in the slice, so
flat timing was not run on it.
