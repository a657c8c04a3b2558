ECO run eco_indexer_002: the top trial on the base of run indexer_019
=====================================================================

The top trial of run eco_indexer_001 (the same RTL patch,
``eco/trials/indexer_trial/``: two flags in bits 3 and 4 of the register
bridge's status word) was made again on the top of run indexer_019, the
release 1.3 layout. Method, patch and the checks seen to fail are those of
``runs/eco_indexer_001.rst`` and ``runs/eco_slice_001.rst``. The layout is
commit ``7de34c3``.

Commands
--------

::

    make indexer-trial-eco THREADS=4
    signoff run signoff/indexer_trial.toml --only logic,layout,decks,timing -j 4 --out build/so_indexer_trial

The make call took 2 min 8 s from the RTL patch to the GDS, beside other
runs. The patch took 14 spares, on modules 0 (7 cells), 1 (3), 8, 9 (1 each)
and 46 (2):

::

    eco: 987 spares in 47 modules, 0 flops on another clock, free by master:
    eco: 30 nets changed their pins, 14 of them new
    eco: routed overflow 0.0 edges 0 violations 0 setup 33.6624755859375 hold -5.678741455078125 tns 0.0
    eco: all 163511 instances as in the base
    eco: 30 nets rerouted, 0 of them with unchanged pins

The stage's own estimate after routing (both corners in one session,
OpenROAD extraction) read -5.7 ps of hold; the flow's report of the ECO
layout read +2.9 ps, and sign-off +8.6 ps (below).

Results
-------

The sign-off run left out only the function group. It took 102 min 19 s,
6,127 s of it in DRC, with the release run and two DRC draws on the machine:

::

    SIGNOFF PARTIAL indexer_trial (not signed off): 22 passed; not applicable: antenna; not run: lock, design,
    bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check of the run passed: size, equiv, rtl, structure, crossings,
frozen, placement, macros, grid, routing, power, ir, drc (404 of the die's
2,016 windows, as it draws them), lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 30
   * - base_layers, pins, pin_order, outline
     - 0 changes each

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Base (indexer_019 whole run)
     - ECO, sign-off
   * - setup, func, SS
     - 90.4
     - 89.1
   * - hold, func, SS
     - 23.6
     - 23.6
   * - setup, func, FF
     - 269.5
     - 270.0
   * - hold, func, FF
     - 8.6
     - 8.6
   * - setup, shift, SS / FF
     - 250.5 / 535.0
     - 250.4 / 535.0
   * - hold, shift, SS / FF
     - 23.6 / 8.6
     - 23.6 / 8.6

Functional setup at SS lost 1.2 ps; which path moved was not looked into.
The trial is in the top's control logic, not in the slice, so flat timing was
not run on it.

Not checked
-----------

The function group was left out, as in eco_indexer_001, and the trial's own
behaviour was not simulated; ``rtl`` proves the layout equal to the trial's
RTL.

Layers that changed
-------------------

A comparison of the NETS sections of the base's and the ECO's DEF
(``python3 scripts/def_net_layers.py`` on both DEFs) finds 30 nets whose
wiring differs, exactly the 30 rerouted nets. Their wiring lies on M1 to M7
and the vias V1 to V6 (VIA12 to VIA67). M8 and M9 carry only the grid and did
not change, and no cell, fill or pin moved (frozen).
