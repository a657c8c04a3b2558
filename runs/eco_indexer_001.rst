ECO run eco_indexer_001: top trial change on spare cells
=======================================================

The trial notes in the register bridge, since the last core reset, whether
any slice stalled and whether all eight stalled in one cycle (a stall sum of
8), and reports the two flags in bits 3 and 4 of the status word. It adds two
registers (``u_bridge.trial_stall_seen[1:0]``, on ``core_clk``) and ORs them
into the next state of ``u_bridge.response_data[3]`` and ``[4]`` behind the
kept net ``response_base``, which equals the released snapshot at those D
pins. The testbench reads the status word through the mask 0x7, so the
released checks do not see the new bits. The RTL change is
``eco/trials/indexer_trial/rtl.patch``. The stage was developed on a trial
top with the pool (``build/eco/base_indexer``, 47 modules), and then run on
the top of run indexer_018 (48 modules), which is recorded below.

Commands
--------

::

    make indexer-trial-eco THREADS=4 INDEXER_ECO_BASE=build/eco/base_indexer \
        SLICE_VIEWS=$PWD/build/eco/base_slice/abstract
    signoff run signoff/indexer_trial.toml --only frozen,equiv,timing,layout,drc,lvs \
        -D base=build/eco/base_indexer -D slice=build/eco/base_slice --out build/eco/so_indexer

The make call took 50 s from the RTL patch to the GDS, of which the ECO stage
(``flow/indexer/eco.tcl``) took 10 s. The sign-off run took 35 min 5 s. Its
drc check ended last, at 2,102 s, while another sign-off ran on the machine.

Patch
-----

The cones have 10 inputs: the cuts at both D pins, ``u_apb.request_select``
(the qualified crossing field), ``u_bridge.stall_sum[3:0]`` and the two core
reset registers. Mapped onto the spare masters they take 14 cells: two SDFHx1
for the registers, 3 INVx1, 3 NAND2x1, 2 NOR2x1, 2 OAI21x1 and 2 AOI21x1, on
spares of modules 0, 1, 8 and 44. The gates that close each endpoint sit on
module 0, 4 to 6 um from their targets.

::

    eco: 987 spares in 47 modules, 0 flops on another clock, free by master:
    eco: 29 nets changed their pins, 14 of them new
    eco: routed overflow 0.0 edges 0 violations 0 setup 25.1241455078125 hold 2.783966064453125 tns 0.0
    eco: all 163652 instances as in the base
    eco: 30 nets rerouted, 1 of them with unchanged pins net9339

Results on the top of run indexer_018
-------------------------------------

``make indexer-trial-eco`` took the same 14 cells onto spares. On this base
the first form of the stage hung two patch gates on the reset register's own
output (``u_reset.u_core_own.gen_registered.reset_held_n``), whose tree
starts with an inverter pair that the search for a nearer copy did not pass.
The long wire to the spares slowed that register by 440 ps, and the stage's
own estimate fell from -10.4 to -299.3 ps of setup. The search now passes
inverter pairs, and the estimate stayed at the base's:

::

    eco: 30 nets rerouted, 1 of them with unchanged pins clknet_leaf_118_core_clk
    eco_base: setup slack -10.4 ps, tns -14.2 ps, hold slack -4.6 ps, 160839 cells, ...
    eco: setup slack -10.4 ps, tns -14.2 ps, hold slack -4.5 ps, 160839 cells, ...

The stage's check found all 163,569 instances as in the base. The router
rerouted one clock leaf net whose pins did not change.

``signoff run signoff/indexer_trial.toml --only logic,layout,decks,timing
--out build/so_indexer_trial`` passed 21 checks (size, placement, structure,
crossings, equiv, grid, macros, parasitics, electrical, slack, frozen,
corners, power, rtl, routing, clocks, constrained, exceptions, sdc, ir, lvs;
antenna has nothing to judge in this kit). Its DRC check had read DRC_DONE of
its 404 windows when the session ended, so this run has no verdict; the
trial's DRC passed on the development base (below).

Development base
----------------

::

    SIGNOFF PARTIAL indexer_trial (not signed off): 18 passed; not applicable: antenna; not run: lock, design,
    bench, coverage, mutants, gatesim, size, rtl, structure, crossings, rebuilt, levels, goals, faults, record

Every check of the run passed: frozen, equiv, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions. ``antenna`` has nothing to judge in this kit.
The drc check ran the deck on 404 of the die's 2,016 windows, as it draws
them.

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

Besides the 29 nets whose pins changed, the router rerouted one neighbour
(``net9339``) while it cleared its markers. The wiring of the 30 nets differs
on M1 to M7 and on the vias V1 to V6 (VIA12 to VIA67), by a comparison of the
nets of both DEFs. M8 and M9 carry only the grid and did not change.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Base, sign-off
     - ECO, sign-off
   * - setup, func, SS
     - 75.2
     - 74.1
   * - hold, func, SS
     - 26.3
     - 26.3
   * - setup, func, FF
     - 262.6
     - 261.5
   * - hold, func, FF
     - 9.6
     - 9.6
   * - setup, shift, SS / FF
     - 183.1 / 507.2
     - 183.1 / 507.2
   * - hold, shift, SS / FF
     - 26.3 / 9.6
     - 26.3 / 9.6

The base column comes from ``signoff run ... --only slack`` on the base, with
a copy of the trial's configuration that names the base's files
(``build/eco/so_indexer_base``). The flow's own reports (both corners loaded,
OpenROAD extraction) gave 19.1 ps of setup and 4.5 ps of hold before and
after. Functional setup at SS lost 1.1 ps in sign-off; which path moved was
not looked into.

Cause and fix during development
--------------------------------

A first form of the trial took the eight slice stall registers
(``u_bridge.stall_q``) directly: its cone needed 26 gates spread over several
modules, and the crossing path from ``u_apb.request_select`` to
``response_data[3]`` missed by 135 ps on a scratch top, behind a hold delay
cell that then drove a long wire. The trial now reads the registered stall
sum, and the stage puts the gates that read a cut net or close an endpoint
first on the spares nearest the endpoint. On a scratch top whose spare flops
had been hung on the nearest clock leaves after the tree was built, sign-off
failed clock slew at 18 spare flop pins (136 ps against 60); the flow's pool
joins the tree before it is built, and the clocks check passes on the real
base.

Not checked
-----------

The function group was left out, because the locked testbench tests the
released function. The trial's behaviour and the APB read of the new bits
were not simulated. On the development base ``rtl``, ``structure`` and
``crossings`` were not run; on the indexer_018 base they passed. The two
used spare flops are not on a scan chain.
