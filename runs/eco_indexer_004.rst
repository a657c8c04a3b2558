ECO run eco_indexer_004: the top trial with the other nets held
================================================================

The top trial of run eco_indexer_003 (the same RTL patch,
``eco/trials/indexer_trial/``, on the top of run indexer_020, the release
1.3.1 layout) was made again with the stage of commit ``8d2ffef``, which
holds every routed net whose pins did not change as special wiring during the
detailed route and gives it its own wire back afterwards (method in
``runs/eco_slice_003.rst``). In eco_indexer_003 the router had moved one M3
segment of ``net18370`` by a track.

Commands
--------

::

    make indexer-trial-eco THREADS=4
    signoff run signoff/indexer_trial.toml --only logic,layout,decks,timing -j 8 --out build/so_indexer_trial

The ECO stage took 36 s, with the slice trial's sign-off on the machine (27 s
for the former stage). The patch took the same 14 spares:

::

    eco: 30 nets changed their pins, 14 of them new
    eco: global route overflow 0.0 edges 0
    eco: 46762 routed nets held as special wiring
    eco: routed by the detailed router
    eco: 46762 held nets put back, 0 markers on the whole layout
    eco: all 162168 instances as in the base
    eco: 30 nets rerouted, 0 of them with unchanged pins
    eco_base: setup slack 24.0 ps, tns 0.0 ps, hold slack 3.7 ps, ...
    eco: setup slack -42.2 ps, tns -95.3 ps, hold slack 3.7 ps, ...

Results
-------

The sign-off run left out only the function group and took 77 min (DRC
4,598 s), with the slice trial's run and two flat runs beside it:

::

    SIGNOFF PARTIAL indexer_trial (not signed off): 22 passed; not applicable: antenna; not run: lock, design,
    bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check of the run passed, frozen, rtl, equiv, slack, DRC (404 of 2,016
windows, no judged marker, 409,913 markers in rules that stock cells break
too) and LVS among them.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 30 (31 in eco_indexer_003)
   * - base_layers, pins, pin_order, outline
     - 0 changes each

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Base (release run of fc534b7)
     - eco_indexer_003
     - This run
   * - setup, func, SS / FF
     - 78.3 / 254.2
     - 78.3 / 254.5
     - 80.2 / 254.5
   * - hold, func, SS / FF
     - 24.2 / 8.3
     - 24.2 / 8.3
     - 24.2 / 8.3
   * - setup, shift, SS / FF
     - 210.3 / 517.9
     - 210.3 / 517.9
     - 210.3 / 517.9
   * - hold, shift, SS / FF
     - 24.2 / 8.3
     - 24.2 / 8.3
     - 24.2 / 8.3

The flow's own report reads 7.6 ps less setup than with the former stage
(-42.2 ps against -34.6 ps), on the same path from ``u_bridge.stall_sum[3]``:
with its neighbours fixed, the patch's 103 um net from that register takes
more M4 in place of M6, its load rose from 14.4 to 14.9 fF and the register's
delay at SS from 243.7 to 250.8 ps. Sign-off reads the top about 50 ps better
than the flow's report, and that path is not its worst.

``make indexer-trial-eco-paths`` (``flow/indexer/eco_paths.tcl``, a probe
that judges nothing) then read the ECO layout and its SPEF as the flow's
report does, and again after ending the place-and-route tool's own
allowances for sign-off, which the database keeps (``tools/README.rst``):

.. list-table::
   :header-rows: 1

   * - Reading of the same layout and SPEF
     - From ``u_bridge.stall_sum[3]``
     - Register delay at SS
     - Worst setup slack
   * - the flow's timing, as its report
     - -42.2 ps
     - 250.8 ps
     - -42.2 ps
   * - the libraries' tables alone
     - +129.6 ps
     - 130.4 ps
     - +80.9 ps
   * - sign-off (this run)
     - not less than +82.1 ps to ``u_bridge.stall_count[30]``, whose worst path in sign-off starts at ``stall_sum[0]``
     - not read
     - +80.2 ps

The load (14.9 fF) and the output slew (147.1 ps) are the same in both
readings; the allowances double the register's delay into the long wire. By
the tables alone the flow's reading of the worst setup slack lies 0.7 ps
from sign-off's, so the negative figure comes from the flow's allowances and
not from the layout.

Layers that changed
-------------------

``python3 scripts/def_net_layers.py`` on the base's and the ECO's DEF finds
30 nets whose wiring differs, exactly the nets whose pins changed, on M1 to
M7 and the vias V1 to V6. M8 and M9 did not change.

Not checked
-----------

The function group was left out, as in eco_indexer_003. The trial is in the
top's control logic, so flat timing was not run on it. The release run of
release 1.3.1 built the trial with the former stage. The release run of
release 1.3.2 (``runs/release_006.rst``) built it with this stage, to the
same ``eco.def`` and ``eco.v`` as this run signed off.
