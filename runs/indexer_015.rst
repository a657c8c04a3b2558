Indexer run 015: the slices' clocks balanced to the top's mean
=============================================================

Flat run 002 showed every slice's registers clocked 20 to 45 ps after the
mean of the top's own registers at SS (6 to 41 ps at FF), although the top's
tree aimed each slice at that mean. The offset took setup slack from every
path from a slice into the strip, and it was the cause of the one flat hold
miss, at ``scan_out[16]``: the flat run counts the port budgets from the mean
over all 40,973 registers, and the late slices moved that mean 15 ps after the
top's own, so every top output lost 15 ps of hold against the top's own
sign-off.

Cause
-----

The top's tree took a slice's insertion delay as the midpoint of the earliest
and latest register in the slice's timing view, 180.6 ps at SS and 111.1 ps
at FF. The slice's registers lean late within that range. Their mean arrival,
read from the slice's routed database in a session of each corner, is
201.2 ps at SS and 126.5 ps at FF with a sharp clock, and 2 to 8 ps more at
the slews that the top's branches give. That accounts for about 25 ps of the
offset. The rest came from the steps of the padding (one BUFx4 is about
37 ps at SS) and from the estimates before routing, which left the slices'
arrivals 10 to 25 ps off their aim.

Fix
---

* The slice's view step writes, for each corner, its mean register arrival
  against the slew at its clock pin (0 to 80 ps). The top's tree aims at the
  top flops' mean with that table, read at each pin's own slew.
* The chain of buffers that holds the top's register tree back grows in
  measured steps (15.9 ps each at SS) until the latest slice is no longer
  late.
* After the pads, the last two drivers of each branch are sized at both
  corners, and they are sized again on the global routes.
* On the routed database, branch buffers are moved between LVT and SLVT one
  at a time, the one that helps most first, on the extracted wires of both
  corners. Both flavors share outline and pins, so no wire moves.
* The finish stage now reads its extracted SPEF back before it times the
  layout. It had timed the final layout without wires, so its figures, and
  a first try of the threshold trim, were wrong.

The tree step reported, at SS on the placement estimate::

   cts: 14 buffers of 15.9 ps hold the tree back, mean now 534.3 ps, latest slice -17.8 ps from it

and the finish stage, on the extracted routes::

   clock balance: u_slice0 +6.2 ps from the mean at its worst corner after 9 threshold swaps, was +28.2 ps
   clock balance: u_slice4 +9.1 ps from the mean at its worst corner after 7 threshold swaps, was +22.9 ps
   clock balance: u_slice7 +10.3 ps from the mean at its worst corner after 1 threshold swaps, was +12.3 ps

Results
-------

The figures below come from flat timing of both levels (runs flat_002 and
flat_003), which reads each level's final netlist and its sign-off
parasitics. The mean is midway between the early and late arrival of each
register, and the spread runs from the earliest early to the latest late
arrival over all registers of both levels, so it holds the 5% on-chip
variation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (flat_002)
     - After (flat_003)
   * - top registers' mean arrival, SS
     - 455.0 ps
     - 518.5 ps
   * - top registers' mean arrival, FF
     - 281.7 ps
     - 318.1 ps
   * - spread over all 40,973 registers, SS
     - 157.7 ps
     - 128.8 ps
   * - spread over all registers, FF
     - 120.2 ps
     - 81.0 ps
   * - mean over all registers less the top's mean, SS and FF
     - +22.7 ps, +15.0 ps
     - -7.4 ps, +3.2 ps
   * - whole-design hold at FF
     - -2.4 ps (``scan_out[16]``)
     - +0.2 ps (``index_data[58]``)
   * - whole-design setup at SS
     - +64.6 ps
     - +89.5 ps

.. list-table:: Each slice's mean register arrival less the top's mean, in ps
   :header-rows: 1

   * - Slice
     - SS before
     - SS after
     - FF before
     - FF after
   * - u_slice0
     - +38.6
     - -10.7
     - +16.6
     - +2.1
   * - u_slice1
     - +20.6
     - -8.6
     - +5.7
     - +2.7
   * - u_slice2
     - +24.1
     - -5.8
     - +13.0
     - +1.1
   * - u_slice3
     - +30.2
     - -9.4
     - +21.0
     - +0.8
   * - u_slice4
     - +26.0
     - -12.4
     - +20.0
     - +3.3
   * - u_slice5
     - +24.6
     - -8.3
     - +16.6
     - +4.3
   * - u_slice6
     - +23.8
     - -8.6
     - +19.7
     - +10.8
   * - u_slice7
     - +44.6
     - -12.2
     - +40.8
     - +7.7

The ``scan_out[16]`` hold miss is gone at this cause, with no hold repair on
the routed top. The slices now lie within 12.4 ps of the top's mean, not the
10 ps asked for: three slices at SS (u_slice0, u_slice4, u_slice7) and one at
FF (u_slice6) are up to 2.4 ps outside. Two effects set that residue.

* The threshold swaps speed a branch about 3.8 ps at SS and only 1.0 ps at
  FF, so each slice's SS and FF offsets part by 13 to 19 ps once its branch
  holds SLVT buffers. The swaps are needed because the routed top's tree is
  about 30 ps faster at SS (22 ps at FF) than its global-route estimate, while
  the branches to the slices move by 5 to 25 ps, slice by slice.
* The flow's own extraction reads the top's tree 2 to 3 ps shorter and the
  branches about 3 ps longer than sign-off's, so the flat offsets lie about
  4 ps earlier than the flow's (-9.5 to -2.9 ps at SS and +5.0 to +10.3 ps at
  FF).

The latency of the top's tree rose by 64 ps at SS. It is set by the far
upper-row slice: its branch reaches the pin about 300 ps after the clock
port, and the slice's own tree adds 205 ps at SS, so the top's registers
must be held back to about 515 ps. The branch is repeated every 60 um along
the strip and crosses the lower slice on M7 in one hop.

Second attempt: shorter branches and a wired hold-back chain
------------------------------------------------------------

A second layout (not kept) changed the branches and the aim. Each branch
spaced its buffers evenly at most 65 um apart and ended an upper-row branch in
the lowest row of the channel between the rows. The hold-back chain set its
buffers 45 um apart, so that its wire moves the top's mean between the corners
as the branches' wire moves the slices, and the aim was the midpoint of the SS
and FF offsets. The column channels hold no rows once the taps are placed, so
no repeater can stand beside a slice, and the crossing over the lower slice
stays one unbuffered hop of about 145 um. On the placement estimate the slices
came within 6.4 ps of the top's mean at both corners with 8 hold-back buffers
in place of 14, and the top's mean fell from 534 to 517 ps at SS. On the
global routes the timing was worse than run 015 (setup -30.8 ps, TNS
-953 ps), and on the extracted routes the threshold trim left the slices at
-7.5 to +5.7 ps at SS and +4.8 to +12.1 ps at FF in the flow's own figures,
no better than run 015. The routed top's tree came out 30 ps faster than its
global-route estimate there too, which the threshold trim has to make up.

The global-route estimate and the routed extraction of run 015 were compared
net by net at SS: the hold-back chain agrees within 3.3 ps, while the top's
register tree below the chain is 26.5 ps faster routed (252 against 278 ps)
and the branch to u_slice7 24 ps faster (275 against 299 ps). The long clock
wires are thus priced about 10% high before routing, and the threshold swaps
that make up for it part the corners.

Not done
--------

No hold repair was made on the routed top, and none was needed. The remaining
parting of the corners could be closed by an ECO on the routed database that
resizes LVT clock buffers and routes the touched nets again, so that the last
correction scales between the corners as the tree does. That was not tried.
