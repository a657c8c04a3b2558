Indexer run 017: shorter trees, hold at its causes, branches matched by their parting
====================================================================================

Release 1.1 held the top's registers back to a mean clock arrival of
522.0 ps at SS, so that the slices' registers, reached 315 to 324 ps after
the port and then 202 ps inside the slice, came out within 10 ps of it. The
top placed 14,845 hold buffers. By class (``runs/hold_classes_r11.txt``),
5,335 sat on scan hops, 3,377 behind slice outputs into the strip, 3,123 at
top ports and 2,880 between the top's own flops. This run takes the slice of
run slice_009 (mean latency 161.3 ps at SS) and rebuilds the top on it. The
layout is commit ``5aef3cb``.

Changes
-------

* **Scan chains by clock leaf.** As in the slice, chains 16 and 17 are
  ordered leaf by leaf once the tree stands (351 and 7 leaves, 3,890 hops
  moved, 30 idle buffers removed). Scan-hop hold buffers fell from 5,335 to
  274.
* **Delay cells for hold.** Hold repair frees ``HB1xp67`` to ``HB4xp67`` at
  the tree step and on the global routes.
* **SLVT register trees and branches.** The slice's tree is now SLVT and parts
  between SS and FF by 1.52 (161.3 ps against 106.1 ps), against 1.66 for the
  release 1.1 slice. The top's register trees and the slice branches take
  SLVT buffers too, so that both sides of each slice's balance part alike.
  The branches keep their 60 um steps.
* **A parting edit on the routed top** (``flow/indexer/clock_eco.tcl``). The
  threshold trim moves a slice about 3.3 ps at SS for each 1 ps at FF, so it
  cannot change a slice's ``F - S / 3.3`` (S and F its offsets from the aim at
  SS and FF), and a slice fits the 10 ps box at both corners only where that
  value lies near zero. Routing moves each branch by its own amount (the
  top's register tree came out 31 ps faster at SS than its global-route
  estimate, the far branches 17 to 20 ps, the near ones 7 to 10 ps), so the
  value is read on the routed top. The edit then takes pads out of the
  branches whose value lies too high (each pad lowers it by about 8 ps) and
  can add chain buffers (each lowers every slice's by 4.6 ps), routes the
  edit with the router's own edit command and writes ``route_eco.odb``, which
  is extracted again before the trim.
* **Idle hold buffers out.** Hold repair runs after the tree step and on the
  global routes, before the trims and the edit move the slices' clocks by
  tens of picoseconds, and a buffer stays where its path no longer needs it.
  The pivot chooser's sample register showed it: four delay cells (193 ps at
  SS) sat on the segment that the ``result_*`` path from u_slice1 shares with
  the register's own enable loop, whose hold slack at FF was +100.4 ps. The
  same edit now takes out each hold buffer whose paths meet hold by 15 ps
  more than its own delay at both corners. Three tries set its conditions:

  - Without further conditions it took out 1,673 buffers, and a delay cell
    then drove nine loads in a 127 ps stage (setup -18.8 ps on the edit's own
    extraction).
  - Keeping the buffers whose driver is a delay cell or a small buffer, or
    whose driver would then drive more than four pins, left 907 to go and
    setup at +23.2 ps. Flat timing of that layout then gave the top an early
    share of ``result_*`` of -3.0 ps: the top times the slices by their
    views, while the slice was closed against a minimum outside share of
    0 ps at every pin.
  - Keeping also every buffer whose logic reaches a slice pin, 349 of 5,209
    go. This is the rule of this run.

From the edit::

   clock parting: u_slice5 at SS +53.4 ps, FF +32.1 ps, parting +15.9 ps, 8 pads
   clock parting: u_slice7 at SS +4.0 ps, FF +10.2 ps, parting +9.0 ps, 1 pads
   clock parting: 0 chain buffers added, worst slice expected at 9.0 ps
   clock parting: edit routed, overflow 0.0 edges 0 violations 0 setup 22.83056640625 hold 2.75250244140625 tns 0.0
   clock parting: u_slice5 now at SS -4.2 ps, FF -5.2 ps, parting -3.9 ps
   clock parting: u_slice7 now at SS -0.9 ps, FF +5.6 ps, parting +5.9 ps

Six slices gave up one or two pads. The trim then made 31 swaps and left
every slice within 7.2 ps of its aim::

   clock balance: u_slice5 at slow -1.7 ps, fast +2.0 ps from the aim, was slow +4.7 ps, fast +3.8 ps
   clock balance: u_slice7 at slow -6.1 ps, fast +7.2 ps from the aim, was slow +4.0 ps, fast +10.2 ps
   clock balance: 31 threshold swaps, worst slice 7.2 ps from the aim

Attempts on the top's latency
-----------------------------

The issue's target is a mean of at most 400 ps at SS with every slice within
10 ps at both corners. Each attempt below ran from the top's scan stage on
the slice of run slice_009. Latency is the flow's mean at SS on the final
routes (or on the global routes where the run stopped there), and the
balance is the worst slice's offset from the aim after the trim.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Branches
     - Register tree
     - Mean at SS
     - Worst slice
   * - 1
     - 120 um steps of SLVT ``BUFx16f``
     - LVT
     - 450.7 ps
     - 23.7 ps at FF
   * - 2
     - 120 um steps, wires of double width and spacing on M6 and M7
     - SLVT
     - 404.6 ps (global route)
     - 32.9 ps at FF, flow hold -2.8 ps
   * - 3
     - as 2
     - LVT
     - 417.0 ps (global route)
     - 17.9 ps at FF on the global routes, stopped there
   * - 4
     - 120 um steps of SLVT ``BUFx16f``
     - SLVT
     - 435.1 ps
     - 12.9 ps at FF
   * - 5
     - as 2, with the chain built as three 120 um stages of the same wire
     - SLVT
     - 433.6 ps (global route)
     - stopped: setup -58.1 ps, TNS -4,965 ps on the global routes
   * - 6
     - 60 um steps of SLVT ``BUFx12f``, no parting edit
     - SLVT
     - 456.3 ps
     - 15.1 ps at FF (u_slice5)
   * - 7
     - 90 um steps of SLVT ``BUFx16f``, double-width hop over the lower row, parting edit
     - SLVT
     - 428.0 ps
     - 11.2 ps at FF (u_slice7)
   * - 8
     - as 7, with the chain's overshoot at the tree step taken back, and no chain buffer moved to LVT by the trim
     - SLVT
     - 440.0 ps
     - 8.8 ps; the edit added three chain buffers (45 ps at SS) to lower the far slices' parting
   * - **this run**
     - **60 um steps of SLVT** ``BUFx12f``, **parting edit**
     - **SLVT**
     - **437.3 ps**
     - **7.2 ps**

The latency is set by the farthest slice. u_slice7's clock pin lies 545 um
from the clock port (a frozen pin), and its branch reaches it about 285 ps
after the port at SS. The slice then adds 146 to 161 ps, depending on the
pin's slew. Faster branches are made of longer wire, and long wire delays FF
nearly as much as SS, while the top's tree and the slice's own tree are
cells. Every attempt that shortened the branches (2, 3, 4, 7) left the far
slices late at FF by more than the trim and the parting edit could take
back, and where the edit took it back with chain buffers (8) the mean rose
by as much as the branches had gained. The chain built of the same wire (attempt 5) matched the parting but
took routing from the strip's logic. The best balanced layout is this run,
37 ps over the target.

Hold buffers by class
---------------------

From ``make sizes`` on the final layouts (release 1.1:
``runs/hold_classes_r11.txt``, this run: ``runs/hold_classes_r12.txt``).

.. list-table::
   :header-rows: 1

   * - Class
     - Top, release 1.1
     - Top, this run
     - Whole design, release 1.1
     - Whole design, this run
   * - bank inputs
     - 0
     - 0
     - 13,576
     - 5,656
   * - scan hops
     - 5,335
     - 269
     - 22,463
     - 1,821
   * - port registers at slice inputs
     - 0
     - 0
     - 8,240
     - 4,408
   * - top ports
     - 3,123
     - 1,574
     - 3,123
     - 1,574
   * - slice output ports
     - 0
     - 0
     - 264
     - 984
   * - slice outputs into the strip
     - 3,377
     - 1,154
     - 3,377
     - 1,154
   * - reset and removal
     - 130
     - 54
     - 506
     - 502
   * - flop-to-flop
     - 2,880
     - 1,809
     - 11,464
     - 8,097
   * - all
     - 14,845
     - 4,860
     - 63,013
     - 24,196

The top's global routes held 5,209 hold buffers, of which the edit took out
349. The whole design places 233,160 cells, against 272,167 in release 1.1.

Sign-off and flat run 006
-------------------------

``signoff run signoff/indexer.toml --record`` on ``5aef3cb`` passed every
check, ``levels`` included (the slice's own run of slice_009 had judged its
GDS). An earlier whole run on ``eb1ef55``, before the edit took out idle hold
buffers, had also passed (setup +73.7 ps, hold +7.4 ps, power 273.01 mW).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1917 s
           note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   figures: bench_query_cycles=908 synth_cells=27061 die_area_um2=1.9621e+05 core_area_um2=1.1233e+05
     cell_area_um2=6934 wire_length_um=6.871e+05 power_mw=273 period_ns=0.889 setup_slack_ns=0.077976
     hold_slack_ns=0.007416 timed_endpoints=39848 exceptions=18 excepted_endpoints=544 max_delays_ns=0.889
   SIGNOFF PASS indexer: 30 passed; not applicable: frozen, antenna, faults, record

Flat run 006 (``make flat-timing`` on the sign-off files of both levels)
ends in FLAT PASS. Whole-design setup is +80.3 ps at SS and hold +7.4 ps at
FF, at a scan input of one of the top's registers, and the shift mode keeps
+292.9 ps of setup. ``runs/flat_006_ports.txt`` gives every slice port at
every instance.

.. list-table:: Top figures, release 1.1 (indexer_016) and this run
   :header-rows: 1

   * - Figure
     - indexer_016
     - indexer_017
   * - mean clock latency, SS (sign-off)
     - 522.0 ps
     - 437.3 ps
   * - mean clock latency, FF (sign-off)
     - 328.5 ps
     - 288.0 ps
   * - slices' means against the top's, flat, SS
     - -6.1 to +1.6 ps
     - -6.0 to +0.5 ps
   * - slices' means against the top's, flat, FF
     - -3.1 to +6.6 ps
     - -5.0 to +6.3 ps
   * - setup, functional mode, SS
     - +97.0 ps
     - +78.0 ps
   * - hold, FF
     - +9.1 ps
     - +7.4 ps
   * - setup, shift mode, SS
     - +209.1 ps
     - +293.4 ps
   * - power at SS, workload run
     - 273.17 mW
     - 273.00 mW
   * - logic power (power less the slices' 256 mW)
     - 17.17 mW
     - 17.00 mW
   * - clock tree power
     - 4.18 mW
     - 4.68 mW
   * - static IR drop at SS
     - 2.077%
     - 2.077%
   * - placed cells
     - 54,671
     - 45,368
   * - hold buffers
     - 14,845
     - 4,860
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - whole-design setup and hold, flat
     - +89.5 ps, +9.1 ps
     - +80.3 ps, +7.4 ps

The clock tree's power rose by 0.50 mW. Its SLVT cells leak more, and the
branches still hold 40 pads that bring the nearer slices to the far one's
latency. The logic power fell by 0.17 mW with the 9,985 buffers that went.

Every slice port group now lies within its fixed budget at all eight
instances. The top's share of ``result_*`` is at most 510.4 ps (610 ps
budget, 614.3 ps in release 1.1), and of ``drain_*`` 422.2 ps (444.5 ps,
466.4 ps before). The shares of the other groups are 240.0 to 386.2 ps, and
every early range contains 0. The ``result_*`` path from u_slice1 into the
pivot chooser's sample register still carries the four delay cells named
above, on the segment it shares with the register's enable loop, because the
edit keeps every hold buffer on a path from a slice pin.

The trim's aim stays as measured in run indexer_016 (2.2 ps at SS and 2.6 ps
at FF after the top's mean). Read against flat run 006, the session places
each slice's registers 1.8 to 2.3 ps later at SS than flat timing does, and
1.8 to 4.0 ps later at FF. At FF the offset grows with the slew at the pin:
u_slice0, 2 and 5 (15.0 to 17.0 ps) read 1.8 to 2.1 ps, u_slice4 (23.7 ps)
2.7 ps, and u_slice1, 3, 6 and 7 (30.7 to 36.7 ps) 3.4 to 4.0 ps. That points
at the way the slice's views carry the pin's slew into its own tree, but no
cause was found in them.

Not checked here
----------------

DRC ran on 404 of the die's 2,016 windows, as sign-off chooses for the top.
The SRAMs have typical views only, and the slices enter the top's timing by
their views, so power, IR drop and the slice paths are estimates.
