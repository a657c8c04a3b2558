Indexer run 016: the slices' clocks balanced at both corners
============================================================

Run indexer_015 brought every slice's registers to within 12.4 ps of the
mean clock arrival of the top's own registers, against the 10 ps that the
closure asks for at SS and at FF: the slices lay 5.8 to 12.4 ps early at SS
and 0.8 to 10.8 ps late at FF (flat_003). This run closes that gap. It is the
fourth attempt on the item; the first three are in ``runs/indexer_015.rst``.

Cause
-----

Two effects were found, one in the figures and one in the tree.

* **The flow read the branches with vias at zero.** The router's extractor
  takes every resistance from the rules file, which gives none for the vias.
  Read with sign-off's parasitics in the same session, the slices of
  indexer_015 came out between -3.1 and +3.3 ps from the flow's own figures,
  slice by slice (u_slice6 +3.1 ps at SS, u_slice0 -3.2 ps), because the
  branches climb to M7 and back through via stacks. The trim had aimed each
  slice on those figures.
* **The slices' paths part between the corners more slowly than the top's.**
  A slice's path runs long wires and a tree of its own, and its delay falls
  less from SS to FF than that of the top's path, whose hold-back chain is
  cells alone. With the top balanced at SS, the slices therefore lay late at
  FF. Moving one buffer between LVT and SLVT moves its path 3 to 4 ps at SS for
  each 1 ps at FF (about 3.3 on average), and the sizing moves of the earlier attempts about
  2 ps for 1 ps, so neither can change a slice's FF offset without moving its
  SS offset further. For each slice the value ``FF offset - SS offset / 3.3``
  stays as it is under threshold swaps, and on the indexer_015 layout it lay
  between 5.6 and 15.3 ps with sign-off's parasitics; a slice fits the 10 ps
  box at both corners only where it lies under about 13 ps, and with margin
  only near zero.

Changes
-------

* Both levels' routed layouts are extracted by ``flow/common/extract.tcl``
  with the kit's rules and the via resistances of the kit's wire model file.
  Its SPEF of a layout equals sign-off's apart from the header (compared on
  the slice's final layout and on the final top of indexer_015). The slice's
  views, the top's trim and both levels' final timing read it. The slice's
  layout does not change; its views move by at most 0.5 ps.
* The chain that holds the top's register tree back gets two more
  ``BUFx12f`` buffers, and chain buffers then move to SLVT one at a time until
  the SS mean is back where it was. The tree step reported::

     cts: 14 buffers of 15.9 ps hold the tree back, mean now 530.1 ps, latest slice -13.3 ps from it
     cts: 16 chain buffers, 13 in SLVT, top mean 531.1 ps at SS (was 530.1 ps) and 337.5 ps at FF (was 326.3 ps)

  That moves the top's mean 11.2 ps later at FF for 1.0 ps at SS, and so
  every slice's ``FF - SS / 3.3`` value by about -10 ps.
* The trim on the routed top (``flow/indexer/clock_trim.tcl``) moves chain
  buffers as well as branch buffers between LVT and SLVT, one at a time, the
  move that helps most first. A chain move shifts every slice, a branch move
  one. The score is the worst slice at its worst corner, then the sum of
  squares of all sixteen offsets.
* The trim aims 2.2 ps after the top's mean at SS and 2.6 ps after it at FF.
  In flat timing of both netlists the slices' registers come that much
  earlier than the session reads them from the pin's arrival and the slice's
  insertion table (flat run 004, below): 2.1 to 2.3 ps at SS, and 2.2 to
  4.0 ps at FF, where the two slices with the slowest pin slew (30 and 36 ps)
  read the most. About 0.6 ps of it lies at the pin and the rest in the
  slice's own tree; the cause inside the tree was not found.

Both builds ran to the same routed database: the layout up to detailed
routing repeated byte for byte, and only the trim's aim differs.

Flat run 004: the trim without the aim
---------------------------------------

The first build trimmed to the top's mean itself (65 swaps on the flow's
own figures, worst slice 6.8 ps). Flat timing of that layout on the flow's
final netlists and SPEF files
(``make flat-timing FLAT_SLICE_NETLIST=build/slice/final.v``, with the flow's
SPEF as both corners' files) gave these offsets, each slice's mean less the
top's mean (524.7 ps at SS, 329.6 ps at FF):

.. list-table::
   :header-rows: 1

   * - Slice
     - SS, flow
     - SS, flat
     - FF, flow
     - FF, flat
   * - u_slice0
     - -1.1
     - -3.3
     - +5.2
     - +3.0
   * - u_slice1
     - +1.1
     - -1.2
     - -0.6
     - -4.2
   * - u_slice2
     - +1.2
     - -1.0
     - +0.6
     - -1.7
   * - u_slice3
     - -5.1
     - -7.3
     - +6.4
     - +4.2
   * - u_slice4
     - -6.5
     - -8.6
     - +6.8
     - +4.6
   * - u_slice5
     - -0.8
     - -2.9
     - +4.0
     - +1.8
   * - u_slice6
     - +0.0
     - -2.3
     - +5.7
     - +1.7
   * - u_slice7
     - -6.5
     - -8.8
     - +2.5
     - -0.1

Every slice met the 10 ps, but u_slice7 only by 1.2 ps at SS. The flat
figures lie 2.1 to 2.3 ps earlier at SS and 2.2 to 4.0 ps earlier at FF than
the flow's, which set the aim above. Whole-design setup was +89.5 ps and hold
+9.1 ps.

Result
------

The trim of the final layout made 65 swaps: 15 in the chain (which ends with
6 LVT and 10 SLVT buffers) and 50 in the branches. It reported, from the aim::

   clock balance: u_slice0 at slow -0.6 ps, fast +3.7 ps from the aim, was slow +54.8 ps, fast +19.0 ps
   clock balance: u_slice1 at slow +1.5 ps, fast -2.1 ps from the aim, was slow +37.1 ps, fast +8.1 ps
   clock balance: u_slice2 at slow +1.5 ps, fast -0.6 ps from the aim, was slow +28.0 ps, fast +7.7 ps
   clock balance: u_slice3 at slow -0.2 ps, fast +6.1 ps from the aim, was slow +35.2 ps, fast +17.8 ps
   clock balance: u_slice4 at slow -2.4 ps, fast +6.2 ps from the aim, was slow +41.0 ps, fast +19.0 ps
   clock balance: u_slice5 at slow -0.3 ps, fast +2.5 ps from the aim, was slow +27.1 ps, fast +11.1 ps
   clock balance: u_slice6 at slow -1.2 ps, fast +3.8 ps from the aim, was slow +18.4 ps, fast +9.9 ps
   clock balance: u_slice7 at slow -6.0 ps, fast +1.1 ps from the aim, was slow +0.9 ps, fast +2.8 ps
   clock balance: 65 threshold swaps, worst slice 6.2 ps from the aim

The routed top's register tree again came out about 32 ps faster at SS and
25 ps faster at FF than its global-route estimate, so every slice was late
before the trim. The finish stage, with the trim, took 9 minutes.

Flat run 005 and sign-off
-------------------------

The top's whole sign-off run on commit ``0298e19`` passed every check but
``levels``, which failed because the slice's GDS had been written again
(its layout and netlist are unchanged, but the finish stage now ends in
the extraction step, and the GDS carries its date): ``tsi_slice: no run of its
own has judged this GDS``. The slice's whole sign-off run then judged it
(SIGNOFF PASS, the same figures as slice_008), and ``levels`` passed on its
own (``--only levels``). The release run gives both verdicts in one pass.

.. list-table:: Top sign-off, whole run on commit 0298e19
   :header-rows: 1

   * - Figure
     - indexer_015
     - indexer_016
   * - setup, functional mode, SS
     - +88.1 ps
     - +97.0 ps
   * - hold, functional mode, FF
     - +8.4 ps
     - +9.1 ps
   * - setup, shift mode, SS
     - +229.2 ps
     - +209.1 ps
   * - static IR drop at SS, VDD
     - 2.077%
     - 2.077%
   * - power at SS, workload run
     - 273.2 mW
     - 273.2 mW
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The top's own SPEF from the flow equals sign-off's apart from the header.
Flat run 005 (``make flat-timing`` on the sign-off files of both levels) ends
in FLAT PASS, and its summary is the same as that of the same layout on the
flow's files.

.. list-table:: Clock figures, flat runs, in ps
   :header-rows: 1

   * - Figure
     - flat_002
     - flat_003
     - flat_005
   * - top registers' mean arrival, SS
     - 455.0
     - 518.5
     - 522.0
   * - top registers' mean arrival, FF
     - 281.7
     - 318.1
     - 328.5
   * - spread over all 40,973 registers, SS
     - 157.7
     - 128.8
     - 124.0
   * - spread over all registers, FF
     - 120.2
     - 81.0
     - 80.3
   * - mean over all registers less the top's mean, SS and FF
     - +22.7, +15.0
     - -7.4, +3.2
     - -0.7, +2.0
   * - whole-design hold at FF
     - -2.4
     - +0.2
     - +9.1
   * - whole-design setup at SS
     - +64.6
     - +89.5
     - +89.5

.. list-table:: Each slice's mean register arrival less the top's mean, in ps
   :header-rows: 1

   * - Slice
     - SS, flat_002
     - SS, flat_003
     - SS, flat_005
     - FF, flat_002
     - FF, flat_003
     - FF, flat_005
   * - u_slice0
     - +38.6
     - -10.7
     - -0.5
     - +16.6
     - +2.1
     - +4.1
   * - u_slice1
     - +20.6
     - -8.6
     - +1.5
     - +5.7
     - +2.7
     - -3.1
   * - u_slice2
     - +24.1
     - -5.8
     - +1.6
     - +13.0
     - +1.1
     - -0.2
   * - u_slice3
     - +30.2
     - -9.4
     - -0.1
     - +21.0
     - +0.8
     - +6.5
   * - u_slice4
     - +26.0
     - -12.4
     - -2.3
     - +20.0
     - +3.3
     - +6.6
   * - u_slice5
     - +24.6
     - -8.3
     - -0.2
     - +16.6
     - +4.3
     - +2.9
   * - u_slice6
     - +23.8
     - -8.6
     - -1.3
     - +19.7
     - +10.8
     - +2.4
   * - u_slice7
     - +44.6
     - -12.2
     - -6.1
     - +40.8
     - +7.7
     - +1.1

Every slice now lies within 6.6 ps of the top's mean at both corners, inside
the 10 ps asked for. The whole-design setup is set inside a slice and does
not move. The whole-design hold at FF, +9.1 ps, lies at scan inputs inside
both levels; the top's outputs, which held +0.2 ps in flat_003, are no longer
among the 100 narrowest hold endpoints.

The top's latency rose by 3.5 ps at SS and 10.4 ps at FF against
indexer_015, because the chain now holds the top's registers back at FF as
well. It was not shortened: the branches reach the slice pins 315 to 324 ps
after the clock port at SS, and the slice's own tree adds about 202 ps, so
the top's registers must wait about 520 ps.

Weaknesses
----------

* The aim of 2.2 and 2.6 ps is a measured offset between the session's slice
  model and flat timing, not a derived one. Its part inside the slice's tree
  was not traced to a cause. A change to the slice's tree or to the slews at
  the slice pins can move it; the flat run is the check.
* The two slices whose pins see the slowest slew (u_slice1, 30.3 ps, and
  u_slice6, 35.7 ps) read 1.3 to 1.8 ps further off at FF in flat timing than
  the others.
* u_slice0's branch now holds 14 SLVT buffers of its 15, so little is left
  there for a later trim to speed it.
* The trim's figures rest on the slice's SRAM views, which are typical only.
