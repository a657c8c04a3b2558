Penobscot-TSI design plan
=========================

Penobscot-TSI is the token-selection indexer of a long-context attention core.
It stores INT4 key sketches of rank 16 for 8,192 tokens, scores every valid
token against an INT8 query of the same rank and returns the indices of the k
highest-scoring tokens. The attention core then fetches full keys only for
those tokens. The indexer runs at 1.125 GHz (889 ps) in ASAP7.

The design has two levels. Eight copies of one hardened slice (``tsi_slice``,
instances ``u_slice0`` to ``u_slice7``) each hold 1,024 tokens. The top
(``tsi_indexer``) holds the slices, the shared logic in a strip along the south
edge and the APB register block. Every slice copy is instantiated without
parameter overrides, so you can treat the slices as identical. The top adds
1,024 times the slice number to every offset it drains, decodes key addresses
and drives per-slice values on each slice's own pins.

The ports, registers, transfer rules and pin order are given in the interface
specification. This plan gives the selection algorithm,
the candidate buffer, the cycle budget, clocking and resets, the floorplan and
the constraints.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slice unit
     - Function
   * - key-load path
     - Writes a key pair from the top into two of the four key banks.
   * - key banks
     - Four ``tsi_sram_256x64``. Token offset o is in bank o[1:0] at row o[9:2].
   * - score array
     - ``LANES`` dot-product lanes, each summing 16 INT4 x INT8 products to a
       16-bit signed score.
   * - select unit
     - Compares scores with two pivots, writes (score, offset) into three
       bucket regions, counts them and keeps each bucket's minimum and maximum.
   * - candidate buffer
     - Two sets (A and B) of four ``tsi_sram_256x32``, 1,024 entries a set.
   * - slice drain
     - Reads committed entries and sends up to four offsets a cycle to the top.
   * - pass control
     - Runs the sample, score and refine passes on commands from the top.

The score pipeline has at least four stages: bank read with the macro output
registered, products, adder tree and score register. A skid FIFO in front of
the select unit absorbs the contents of the pipeline. The pass control issues
a key read only when the FIFO has room for everything in flight, so a bank
conflict in the candidate buffer never reaches the key banks combinationally.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Top unit
     - Function
   * - query path
     - Input register at the south edge, a broadcast register in the middle of
       the strip, a register below each column, then the slice input register.
   * - key-load path
     - Input register, a FIFO of four pairs, slice decode and the hold rule.
   * - pivot chooser
     - Collects the samples of all slices and chooses the score-pass pivots.
   * - decision unit
     - Sums the eight slices' counts in a pipelined adder, chooses the bucket,
       detects the final decision and computes refine pivots.
   * - pass sequencer
     - Sends SAMPLE, SCORE, DECIDE and REFINE commands to all slices.
   * - drain arbiter
     - Takes offsets from up to two slices a cycle and packs them into beats of
       up to eight indices.
   * - APB register block
     - Registers in ``apb_clk`` and the crossings to ``core_clk``.
   * - reset and test
     - Reset synchronizers of both domains, the reset pipeline to the slices
       and scan control.

Every slice port is registered inside the slice and every indexer input is
registered before any logic, except ``drain_ready`` and ``index_ready``, which
load the drain and index output registers directly.

Selection
---------

A query runs one sample pass, one score pass and then refine passes until the
k-th score is isolated. Let N be the number of valid tokens taken at the
query's handshake and T = min(k, N) the number of indices the query returns.
Slice s holds n_s = min(max(N - 1024 s, 0), 1024) valid tokens, at offsets
0 to n_s - 1. Tokens at or beyond N are neither scored into the buffer nor
counted. When T = 0 no pass runs and the query returns one empty beat.

Sample pass
~~~~~~~~~~~

Each slice with n_s > 0 scores 16 sample tokens at offsets
floor(j n_s / 16) for j = 0 to 15. Duplicate offsets (n_s < 16) count as
separate samples. A slice with n_s = 0 reads no bank and its samples are
ignored. The top collects the S samples of the slices with n_s > 0 (16 from
each) and sorts them in descending order, v_1 >= v_2 >= ... >= v_S. It then
sets the rank and the pivots:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Value
     - Rule
   * - rank r
     - ceil(k S / N) when k < N, else S
   * - high pivot H
     - v_(r-14) when r - 14 >= 1, else 32,767
   * - low pivot L
     - v_(r+14) when r + 14 <= S, else -32,768

The sample pass uses only the key banks, the score array and the result bus,
so it can run in a slice while the previous query still refines and drains.

Score and refine passes
~~~~~~~~~~~~~~~~~~~~~~~

A pass sorts every token of its source into three buckets:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bucket
     - Scores
   * - above
     - s > H
   * - between
     - L <= s <= H
   * - below
     - s < L

The score pass reads the key banks and scores offsets 0 to n_s - 1. A refine
pass reads the (score, offset) entries of the refined bucket straight from the
candidate buffer into the select unit, bypassing the score array. After either
pass each slice reports its three counts, then the minimum and maximum score
of each bucket.

Decision
~~~~~~~~

After every pass the top sums the counts (A, B and W for above, between and
below) and decides with R = T - C, where C is the number of indices committed
so far:

#. If A >= R, the k-th score is in above.
#. Otherwise, if A + B >= R, above is committed, R drops by A and the k-th
   score is in between.
#. Otherwise above and between are committed, R drops by A + B and the k-th
   score is in below.

Buckets above the chosen bucket b are committed and start to drain at once.
Buckets below it are discarded. Let c_b be the count of b, and m and M its
minimum and maximum over the slices that have entries in it. The decision is
final in two cases:

* c_b = R. Every slice then takes all its entries of b.
* m = M, so every score in b is equal. Slice s then takes
  t_s = min(max(R - sum of c_(b,j) for j < s, 0), c_(b,s)) entries, which
  fills the takes from slice 0 upwards.

Otherwise b is refined. The pivots of the refine pass split b's range into
thirds. With w = M - m + 1 (at least 2),

* L = m + floor(w / 3)
* H = m + floor(2 w / 3) - 1

When k >= N, the score pass has L = -32,768. Below is then empty, between
holds every token that above does not, and the first decision is final with
every valid token taken. A query with 0 < N <= k therefore runs exactly one
pass.

Bound on the number of passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refine pivots leave three ranges of width floor(w / 3),
floor(2w / 3) - floor(w / 3) and w - floor(2w / 3) = ceil(w / 3). None is
wider than ceil(w / 3), and each is narrower than w for w >= 2. Scores run
from -16,256 to 16,384, which is 32,641 values, so the bucket chosen after the
score pass is at most 32,641 wide. The widest bucket after each refine pass is
then:

.. list-table::
   :header-rows: 1

   * - Refine pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Widest bucket
     - 32,641
     - 10,881
     - 3,627
     - 1,209
     - 403
     - 135
     - 45
     - 15
     - 5
     - 2
     - 1

A bucket of width 1 holds a single score, so the decision after the tenth
refine pass is always final. A query runs at most 11 select passes (one score
pass and ten refine passes). The testbench reads PASS_COUNT after each query
and checks it against the reference model and against this bound. The bound
can be reached. The model's deepest case has k = 1 and N = 1,024, one token
scoring 14,455, one token at H + 1 of each refine pass and every other token
at -12,680, and it takes 11 passes.

Every index of a token scoring above the k-th score is returned. Among tokens
whose score equals the k-th score the choice is free, and exactly T indices are
returned in total. The rules above fix how many indices each slice returns, but
not which of its tied tokens.

Candidate buffer
----------------

A candidate entry is 32 bits wide. Bits [15:0] hold the score, [25:16] the
offset and bit 26 the valid bit. Bits [31:27] are zero. Entry e of a set is in
bank e[1:0] at row e[9:2]. Set A is banks 0 to 3 and set B is banks 4 to 7.

Regions
~~~~~~~

Each set keeps the entries already committed at its bottom, from entry 0 up to
its committed top. Both committed tops are 0 at the start of a query. A pass
reads from its source and writes three regions:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Placement
   * - above
     - Grows up from the committed top of the destination set.
   * - below
     - Grows down from entry 1,023 of the destination set.
   * - between
     - Grows up from the committed top of the source set and never passes the
       read pointer.

For every between entry the below region also takes one filler entry with the
valid bit clear. In the score pass the destination set then takes exactly one
write per bank in every cycle with four tokens a cycle, because the below
pointer always stands one bank behind the above pointer. The score pass
therefore never stalls. Refine passes skip fillers when they read. A refine
pass may write fillers or not, and the space argument below holds either way.

The score pass has set A as destination and set B as the source of the between
region. When a committed above or between region starts exactly at its set's
committed top, the commit simply moves that top. After a decision that refines
above or below, the two sets swap roles, because the refined bucket lies in the
destination. After a decision that refines between, they keep them. In every
case the set that holds the refined bucket becomes the source.

A region that grows down is read from its lowest entry upwards. The between
region of the next pass then starts at the source's committed top, below that
lowest entry, and cannot overtake the read pointer.

Why the regions fit
~~~~~~~~~~~~~~~~~~~

Every valid token of a slice is at any time in exactly one committed region,
the region being refined or a discarded region. The destination takes the
above and below entries and at most one filler for each between entry, which
is never more than the entries read. The committed entries of both sets plus
the refined region never exceed n_s <= 1,024, so no region runs into another.

Final region
~~~~~~~~~~~~

A below bucket is committed only by the last decision of a query (k >= N, or a
tie at the k-th score in below). The last decision therefore names, in each
slice, a final region (its set, start, count and direction). The slice drains
its committed regions first and then the first t_s valid entries of the final
region, in the region's own order. Once that drain is done, both committed tops
return to 0.

Bank access order
~~~~~~~~~~~~~~~~~

Each candidate bank serves one access a cycle. The drain read wins, then pass
reads, then pass writes. A pass access that loses its bank stalls the select
unit and raises the slice's ``stall`` output, which STALL_COUNT adds up.

Narrow slices
~~~~~~~~~~~~~

The slice works with ``LANES`` of 2, 3 and 4. With fewer than four lanes the
score pass walks the four key banks in rotation (three lanes take 342 rows of
reads) and the select unit either packs scores into groups of four or stalls.
The slice RTL states which.

Cycle budget
------------

The requirement is that a query with k = 2,048 over 8,192 tokens completes
within 1,200 cycles of its handshake on the sustained workload, with four
lanes. The sustained workload offers each query as soon as ``query_ready``
allows, with random sketches over all tokens and ``index_ready`` held high.
``query_ready`` rises when the running query has finished its score pass, so
a new query waits for the running one to finish draining before its own score
pass can start. Its sample pass and pivot choice run during that wait.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Rate or rule
     - Cycles
   * - wait for the previous query's drain
     - the previous query's time after its score pass
     - 270
   * - sample pass and pivot choice
     - 16 tokens a slice, then the pivot chooser, during the wait
     - 0
   * - score pass
     - 1,024 tokens at four a cycle, pipeline and three result beats
     - 270
   * - first decision
     - turnaround limit
     - 8
   * - refine passes
     - about 20 cycles each plus the region read, during the drain
     - 0
   * - drain of 2,048 indices
     - eight indices a beat, then the arbiter and output registers
     - 270
   * - total from the handshake
     -
     - about 820

This budget holds when the score pass brackets the k-th score, so that its
first decision commits most of the 2,048 indices and the refine passes run
while they drain. The sample window of the pivot rule is therefore wide, 14
samples on each side of the rank. The rank of the true k-th score among 128
samples has a standard deviation of about 4.9 at k / N = 1/4, so a window of
2 samples missed the k-th score in 246 of 400 modelled queries, and the first
refine pass then read up to 871 entries of one slice. With 14 samples the
between bucket holds about 30 of 128 sample intervals (about 240 entries a
slice), and the model's statistics (``python3 model/tsi_model.py --statistics
--count 400``) show the score pass choosing between in 399 of 400 queries.

The refine passes of the slice read a row of up to four entries a cycle, and
the in-place between writes wait behind the reads, so a refine pass takes
about 2.3 entries a cycle plus about 20 cycles of turnaround. The sustained
run of the testbench measures the whole budget as ``FIGURE query_cycles``:
908 cycles against the limit of 1,200 (sign-off bench check, RTL, the run
``+test=workload``).

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 889 ps
     - all slice logic, the query, key and index interfaces
   * - ``apb_clk``
     - 10 ns
     - APB register block, asynchronous to ``core_clk``
   * - both, mode ``shift``
     - 10 ns
     - scan shift, with ``scan_en`` and ``test_mode`` set

Multi-bit values cross between the domains only as held data qualified by a
toggle that passes a two-flop synchronizer (``tsi_sync_bit``). Crossings and
the reset inputs are bounded by ``set_max_delay`` of one ``core_clk`` period.

Clock trees
~~~~~~~~~~~

The slice's ``core_clk`` reaches 3,986 flops, 28 clock gates and 12 SRAMs in a
131 x 144 um outline. Its depth follows from these counts:

* A leaf buffer (``BUFx12`` SLVT) can take up to 64 flop clock pins within a
  cluster of up to 90 um and keep the sink slew under 50 ps, so the flops fill
  about 120 leaves, 33 flops each on average.
* A ``BUFx12f`` or ``BUFx16f`` drives six to eight leaves over a quarter of the
  outline, and the root (``BUFx24``) four to sixteen of those. The free flops
  therefore need the root and one or two levels above the leaves, four buffers
  in all.
* Half the flops sit behind a clock gate, and the tree builder balances the
  free flops to the gated ones. The gate is swapped for the SLVT ``ICGx2``
  before the tree is built, and its subtree takes one or two levels, so the
  gated flops see four or five stages.
* Each stage takes 25 to 30 ps at SS with its wire, so the mean arrival comes
  to about 15 ps at the port plus five stages, 150 to 165 ps.

Built so, the tree has four or five levels and a mean latency of 161.3 ps at
SS and 106.1 ps at FF, with 24.2 ps of skew (run slice_009), against seven
levels and 221.4 ps with the RVT ``ICGx1`` gates and LVT buffers of release
1.1. A tighter skew bound (14 or 10 ps in place of 20) built a 179.1 ps tree.

The SRAMs need 50 ps of hold at every corner, and their input pins have at
least 98 ps of setup slack at SS. Each bank therefore takes its clock from a
``BUFx12f`` SLVT beside its pin, fed two levels below the port, about 25 to
40 ps ahead of the flops. Scan chains are stitched by location after
placement and ordered again leaf by leaf once the tree stands, so that a hop
between two flops of one leaf meets hold on the flop's own clock-to-output.
Hold repair may use the kit's delay cells.

At the top, the register trees and the branches to the eight slice clock pins
take SLVT buffers, like the slice's own tree, so that both sides of each
slice's balance part alike between SS and FF. The branches run in 60 um
steps. The farthest pin, u_slice7's, lies 545 um from the clock port and is
reached about 285 ps after it at SS. With the slice's own 146 to 161 ps, that
sets the top's mean at about 437 ps at SS (288 ps at FF). A chain of buffers
under the root holds the top's own registers back to it, and pads in front of
the nearer pins bring those slices to it. On the routed top, the parting edit
and the threshold trim bring every slice's mean within 10 ps of the top's at
both corners (runs/indexer_017.rst).

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``apb_rst_n`` are active low and asserted asynchronously by
the outside. In each domain the raw reset passes a two-flop synchronizer
(``tsi_reset_sync``) whose output is the synchronous reset of every other flop
in that domain. Both assertion and release are synchronized. The core's own
synchronizer has a third, registered stage (``REGISTERED``), because its output
reaches about 8,700 registers and, through the enables, every clock gate of
the strip. The raw reset is
used only to force ``query_ready``, ``key_ready`` and ``index_valid`` low
through a gate at the output, so that no port accepts a transfer in the cycle
a reset arrives. In the ECO revision the registers that note a handshake at
those ports take the same gate (Register map). Every flop uses a synchronous reset, because the kit's scan
flops have no asynchronous reset.

Each domain also synchronizes the other domain's reset and uses it to reset
its own end of every crossing. Either reset therefore resets both ends. The
reset must be held for at least 16 ``core_clk`` and 4 ``apb_clk`` cycles with
both clocks running.

Reset pipeline to the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slices are far from the strip, so their ``core_rst_n`` comes from a
register pipeline with the same depth as the query broadcast (at most five
stages). A counter in the top keeps ``query_ready`` and ``key_ready`` low
after release until the release has reached every slice. After either reset
the APB side sends CONTROL and VALID_TOKENS to the core again. After a core
reset both ready outputs wait for that refresh, and after an APB reset alone
``query_ready`` does. The interface specification gives the outcome at the
ports.

Test mode and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``test_mode`` the output of each reset synchronizer is replaced by its raw
reset input, so that the tester drives resets directly. The bypass is written
as two kept AND terms, so that with ``test_mode`` held low no path from the raw
reset stays sensitized. In the core's synchronizer the bypass drives only the
registered third stage, which is on a scan chain. Clock gates are
instances of ``tsi_clock_gate`` (the kit's ICGx1 cell). The enable of every
gate is ORed with its domain's synchronous reset, so that the flops behind it
take their reset values, and its test enable is ``scan_en``. Gates are used for
wide registers that load rarely (the query vector, pivots, sample store, held
query and APB holding registers).

Scan chains
~~~~~~~~~~~

The indexer has 18 scan chains. Only the reset synchronizers' own flops are
left out.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chain
     - Flops
   * - 2s and 2s + 1
     - slice s (its ``scan_in[0]`` and ``scan_in[1]``), s = 0 to 7
   * - 16
     - the top's ``core_clk`` flops
   * - 17
     - the top's ``apb_clk`` flops

The RTL ties every ``scan_out`` low. The flow stitches the chains.

Floorplan
---------

Indexer
~~~~~~~

The indexer is a rectangle of about 3:2. Its long south edge faces the
attention core and carries every wide interface, and APB, its clock and reset
and the scan ports enter on the west edge. The pin order is the attention
core's and is listed in the interface specification. It is frozen with the
outline.

The slices stand in two rows of four above a south strip that holds all top
logic. The pivot chooser, decision unit and drain arbiter sit in the middle of
the strip. Slice s is in column s mod 4, counted from the west, with slices 0 to
3 in the lower row. The channels between slices are plain and at most 10 um
wide. The first estimate gives the following outline, which the trial
synthesis will set:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Derivation
     - Size
   * - slice
     - see below
     - 126 x 138 um
   * - die width
     - 4 x 126 + 3 x 10 + 2 x 3 um at the west and east edges
     - 540 um
   * - die height
     - 50 um strip + 138 + 10 + 138 um
     - 336 um
   * - aspect ratio
     - 540 / 336
     - 1.61

The first routed slice held 56.9% of its core with cells and macros, against
the target of 53%, because the clock tree and hold buffers came after the
outline had been sized. The outline was then grown by about 4% in each
direction. The final layouts of both levels have these sizes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size
     - Area (um²)
   * - slice die
     - 131.22 x 143.64 um
     - 18,848.4
   * - slice core
     - 129.06 x 141.48 um
     - 18,259.4
   * - indexer die
     - 559.872 x 350.460 um
     - 196,212.7
   * - channels between columns and between rows
     - 9.612 um and 9.720 um
     -

The routed slice then holds 52.3% of its core. The channel between the slice
rows keeps its standard-cell rows, but global placement is kept out of it by a
soft blockage, because the upper row's pins open into it.

Over the slices the top has only M7, which is vertical. Every horizontal top
wire therefore runs in the strip on M2, M4 and M6, and the upper row's buses
reach the strip on M7 over the lower row. The strip height is set by the wires
that cross its middle. The query and key pins lie mostly east of the middle
and the index pins west of it, and the arbiter and decision logic sit in the middle:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires crossing the middle of the strip
     - Count
   * - broadcast to the two west columns (data 128, key pair 9, four key
       strobes, command 7, four take counts of 11, pivots 32, reset 1)
     - 225
   * - results of the four west slices (4 x 51)
     - 204
   * - drain of the four west slices (4 x 46) and their stall bits
     - 188
   * - ``index_`` bus from the arbiter to the west pins
     - 119
   * - total
     - 736

M4 and M6 give 36.5 horizontal tracks per um. A 50 um strip then has 1,823
tracks, or 1,367 after a quarter is lost to power, vias and blockages. The
buses take 54 % of those, which leaves the rest for the strip's own logic and
clock. A 35 um strip would leave 957 tracks, of which the buses would take
77 % before any wiring of the strip itself, so the strip must be at least
50 um tall.

Slice
~~~~~

Inside a slice the four key banks stand in the top row and the eight candidate
banks in a second row. Between the two rows lies the score array, directly
under the key banks, so that the bank read into the first product stage is
short. The select unit and slice drain lie under the candidate banks, and the
port registers along the south edge. Both rows are placed as back-to-back
mirrored pairs, so that every pin edge faces a channel that opens south to the
logic. All slice pins are on the slice's south edge on M5, in the order that
the interface specification lists.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Derivation
     - Area (um²)
   * - key banks
     - 4 x 16.72 x 42.0 um
     - 2,809
   * - candidate banks
     - 8 x 8.36 x 42.0 um
     - 2,809
   * - slice core, final
     - 129.06 x 141.48 um
     - 18,259.4
   * - cells after routing, with taps, tree and hold buffers
     - 26,498 cells
     - 3,600.2

Both macro rows are 66.9 um wide without channels. Utilization is the area of
the standard cells (taps, tree and repair buffers included) and the macros over
the core area, and its target is 53 %. The first outline (126 x 138 um) was
sized for 53 % from the placed netlist and read 56.9 % after routing, because
the clock tree and hold repair add about three points. The final outline
holds 49.2 % when placed. After routing it read 52.3 % in run slice_007, and
reads 50.5 % ((3,600.2 + 5,617.9) / 18,259.4) since run slice_009, whose
shorter clock tree, delay cells and leaf-ordered scan chains need 3,600 fewer
hold buffers. The outline is frozen, so the utilization falls with them.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Power
   * - slice
     - M1 to M6
     - straps and supply pins on M6
   * - top
     - M1 to M7
     - grid on M8 and M9

Static IR drop is limited to 3 % per rail at the SS corner (0.63 V, 100 C),
shared between the levels because their drops add. The slice takes 0.5 %
(3.2 mV) and the top grid 2.5 % (15.8 mV). Power and IR drop are analysed at
SS at both levels. The top counts each slice as 32.0 mW, which is 22.0 mW in
its twelve macros (2.5 mW for each 256x64 macro and 1.5 mW for each 256x32
macro) and a logic budget of 10.0 mW. The slice's own run adds the same macro
figures to the placeholder power of the kit's SRAM views, which overstates
its macro power, so its logic power is taken as its total less its macro
power. The target check holds that figure to the 10.0 mW budget.

The top's logic power is held under release 1.1's 17.17 mW. SLVT logic leaks
about nine times as much as LVT at SS, and repair leaves some 8,000 SLVT
logic cells in the top. After routing, the top's finish stage moves each of
them to LVT where the setup slack through the cell and its drivers stays over
25 ps in the router's timing, most slack first, and takes back any swap that a
later one pushed under that margin. The two thresholds share their layouts
but for the implant layers, so no wire moves. Cells on paths into or out of a
slice keep their threshold, because the slice port budgets bound the top's
share of those paths and the top's own timing sees only whole paths through
the slices' views. Clock cells, spare cells and held cells are left as they
are.

The top grid is fed as from the chip's bump array. For each rail a 16 um pad
on M9 stands at every 50 um, and the straps under each pad are given to
sign-off as feed points. The VSS pads are offset by 25 um to the east of the
VDD pads.

Timing constraints
------------------

Every level has one SDC per mode (``func`` and ``shift``), arranged by clock
and interface. Setup is checked at SS (0.63 V, 100 C) and hold at both SS and
FF, with 5 % OCV and an uncertainty of 27 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Interface of the indexer
     - Ports
     - Delay
   * - query
     - ``query_*`` inputs, ``query_ready`` output
     - 355 ps
   * - key write
     - ``key_*`` inputs, ``key_ready`` output
     - 400 ps
   * - indices
     - ``index_*`` outputs, ``index_ready`` input
     - 355 ps
   * - APB
     - ``apb_p*``
     - 4 ns

Delays are counted from the mean clock arrival at the registers. The limits
give no driver or load, so each SDC states its own. A mid-size buffer drives
every input, and each output sees the attention core's pin and a short wire.

The slice has one SDC per mode that holds at all eight placements, with a
budget on every port. Every slice port meets a register inside the slice
(``drain_ready`` at the drain output register's load), so a budget splits one ``core_clk`` period between the top's wire and the slice's
own path from the pin to its register (or from its register to the pin). The
budgets may be revised once, after the first flat run. Flat timing reads both
levels' netlists and parasitics at all eight instances and is the sign-off
for the slice boundary.

Trial synthesis
---------------

``LANES`` is set once, to the value whose slice comes nearest 24,000 cells.
The top is estimated at 12,000 cells, mostly pipeline registers. The limits are
48,000 cells for the slice and 24,000 for the top. The figures below come from
``make slice-trial`` (run slice_003), at the slow corner with 889 ps. Cells
include the 12 SRAMs, and the area is that of the standard cells alone.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Slice cells
     - Score array cells
     - Flops
     - Cell area (um²)
     - SLVT share
   * - 2
     - 15,581
     - 3,574
     - 3,580
     - 2,207.6
     - 7.4%
   * - 3
     - 17,554
     - 5,226
     - 3,783
     - 2,474.8
     - 8.0%
   * - 4
     - 18,717
     - 6,342
     - 3,986
     - 2,652.9
     - 8.7%

Four lanes come nearest 24,000, so ``LANES`` stays at 4. The top synthesizes
to 25,415 cells with 8,657 flops (run indexer_006), about twice the estimate
and just over the 24,000 of its limits file, within the 1.5 times that
synthesis may hold. The sample store alone takes 2,048 flops (128 samples of
16 bits), and the result stores and decision pipeline about 2,500.

Budget record
-------------

Each slice port group has a late budget, the share of the 889 ps period that
the top uses outside the slice, given as the external delay in the slice SDC,
and an early budget of 0 ps. Each side got half the period at first, because
the port registers sit at the slice's south edge and the longest top wire,
from a column register in the strip to the upper row, is only about 175 um.

The slacks come from flat timing (``make flat-timing``). It links the final
netlists of both levels, reads each slice's extracted parasitics at its own
instance, and times the indexer constraints of both modes with setup at SS and
hold at SS and FF. The slack of a port group at an instance is that of the
worst path through any of its pins. The budget range is the span of outside
shares that every path of the group at all eight instances allows: at least
what the top's wire and logic take, and at most what the slice's own path
leaves. ``runs/flat_006_ports.txt`` gives the same for every port at every
instance of the final run, as the flat-timing script writes it
(``runs/flat_005_ports.txt`` and ``runs/flat_003_ports.txt`` for the runs
before).

The first flat run (flat_002) read the slice at commit ``b852365`` and the top
at commit ``bc23a7c``. Every group met at every instance, but the late range
of ``result_*``, 605 to 642 ps, lay above its budget of 444.5 ps, so that
budget did not describe the boundary that the slice was closed against. It was
the only group whose budget lay outside its range. The budgets were revised
once, after that run, and stay fixed since.

The revised ``result_*`` budget of 610 ps is derived from the worst path, from
``result_valid`` of u_slice2 to the pivot chooser's sample register in the
strip:

* The slice's own path, from its result register to the pin, ends about 85 ps
  after that register's clock, and at most 220 ps after the slice's mean clock
  arrival at any instance, which leaves 642 ps of the period.
* The top's wire to the far row and the repeaters on it take about 150 ps,
  and the top's logic behind the pin (two inverters and an AO32) about 70 ps.
* The top's hold repair adds about 310 ps of delay buffers on the same path,
  because the pin's early budget is 0 ps and the pivot register also takes
  short paths at FF. With the setup time and the uncertainty, the top took
  605 ps in flat_002, of which 24 ps was the late clock of u_slice2's
  registers, which the balanced tree removes (runs/indexer_015.rst).

A budget of 610 ps thus leaves the top about 30 ps over its balanced need
and the slice 32 ps short of its own path's limit. The slice was rebuilt and
signed off with the revised SDC (setup +58.4 ps). Flat run flat_003 read it
with the top of run indexer_015, flat_005 with the top of run indexer_016,
whose clock tree balances the slices at both corners, and the final flat run
(flat_006) the slice of run slice_009 with the top of run indexer_017.

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Budget before
     - Budget after
     - Late range, flat_002
     - Late range, flat_006
     - Worst slack, flat_006 (setup SS, hold SS, hold FF)
   * - ``key_write``, ``key_pair``
     - in
     - 444.5 ps
     - 444.5 ps
     - 299 to 602 ps
     - 291 to 649 ps
     - +409 (u_slice1), +142 (u_slice3), +71 (u_slice3)
   * - ``broadcast_data``
     - in
     - 444.5 ps
     - 444.5 ps
     - 338 to 639 ps
     - 375 to 688 ps
     - +323 (u_slice4), +101 (u_slice1), +48 (u_slice2)
   * - ``command_*``
     - in
     - 444.5 ps
     - 444.5 ps
     - 336 to 641 ps
     - 386 to 671 ps
     - +345 (u_slice7), +82 (u_slice1), +37 (u_slice2)
   * - ``drain_ready``
     - in
     - 444.5 ps
     - 444.5 ps
     - 230 to 506 ps
     - 316 to 521 ps
     - +232 (u_slice6), +131 (u_slice1), +65 (u_slice1)
   * - ``core_rst_n``
     - in
     - 444.5 ps
     - 444.5 ps
     - 273 to 654 ps
     - 240 to 695 ps
     - +471 (u_slice7), +116 (u_slice1), +56 (u_slice0)
   * - ``result_*``
     - out
     - 444.5 ps
     - 610 ps
     - 605 to 642 ps
     - 510 to 641 ps
     - +162 (u_slice2), +115 (u_slice6), +56 (u_slice6)
   * - ``drain_valid``, ``drain_mask``, ``drain_offset``
     - out
     - 444.5 ps
     - 444.5 ps
     - 419 to 664 ps
     - 422 to 633 ps
     - +239 (u_slice6), +153 (u_slice5), +71 (u_slice0)
   * - ``stall``
     - out
     - 444.5 ps
     - 444.5 ps
     - 326 to 678 ps
     - 368 to 652 ps
     - +298 (u_slice3), +225 (u_slice5), +109 (u_slice1)

Every group meets at every instance in both modes in the final run. In the
shift mode the scan links between the top's ports and the slices keep at
least 5.0 ns of setup and 64 ps of hold. Every late range now begins within
its budget: the top's share of ``result_*`` is at most 510.4 ps (610 ps
budget) and of ``drain_*`` 422.2 ps (444.5 ps). In flat_005, with the top of
run indexer_016, these were 614.3 and 466.4 ps, over both budgets, because
hold repair had put about 310 ps of buffers on the segment that the long
``result_*`` paths share with the sample register's short paths. The top of
run indexer_017 pays hold with delay cells, and its clock reaches both ends
over shorter paths that carry less derate, so fewer buffers are needed. Four delay cells (193 ps at SS)
still stand on that segment at u_slice1, because the top keeps every hold
buffer on a path from a slice pin: the slice was closed against an early
budget of 0 ps there. The early ranges all contain 0. The budgets stay as
revised once.

With the spare pool, the first flat run (flat_007, slice of run slice_010, top
of run indexer_018) put the top's shares of ``result_*``, ``drain_*`` and
``stall`` at 661.6, 538.9 and 551.9 ps, over all three budgets. The top had
put 4,068 hold buffers on the slice outputs into the strip, against 1,154 in
run indexer_017. Release 1.2's slice carried delay cells on its output paths
that its SDC never asked for, and the slice with the pool carried none, so
its outputs changed up to 40 ps earlier at FF (``runs/slice_011.rst``). The
slice's flow now keeps its outputs 40 ps past its mean clock arrival in its
own hold repair (``flow/slice/output_hold.tcl``), while the SDC and sign-off
keep the early budget of 0 ps. In flat run flat_008 (runs slice_011 and
indexer_019) the top needs 1,857 hold buffers there, and the late ranges of
the three groups begin at 579.2, 424.5 and 366.0 ps, within their budgets; in
flat run flat_009 (runs slice_011 and indexer_020, release 1.3.1) at 538.2,
380.0 and 286.3 ps.

.. list-table:: Worst flat slack by instance, first run (flat_002), functional mode, setup at SS / hold at SS / hold at FF, in ps
   :header-rows: 1

   * - Port group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
     - u_slice4
     - u_slice5
     - u_slice6
     - u_slice7
   * - ``key_write``, ``key_pair``
     - 402 / 156 / 80
     - 454 / 130 / 64
     - 457 / 146 / 69
     - 400 / 161 / 74
     - 385 / 216 / 115
     - 396 / 203 / 101
     - 435 / 192 / 95
     - 409 / 191 / 85
   * - ``broadcast_data``
     - 375 / 128 / 63
     - 448 / 118 / 57
     - 437 / 120 / 50
     - 362 / 136 / 55
     - 351 / 200 / 98
     - 373 / 179 / 86
     - 351 / 174 / 82
     - 359 / 160 / 65
   * - ``command_*``
     - 392 / 112 / 52
     - 481 / 105 / 49
     - 429 / 100 / 44
     - 374 / 103 / 38
     - 338 / 182 / 88
     - 359 / 162 / 78
     - 349 / 165 / 78
     - 321 / 158 / 65
   * - ``drain_ready``
     - 324 / 189 / 96
     - 370 / 148 / 74
     - 294 / 213 / 110
     - 283 / 226 / 123
     - 304 / 207 / 112
     - 330 / 187 / 98
     - 288 / 219 / 119
     - 313 / 197 / 90
   * - ``core_rst_n``
     - 551 / 124 / 55
     - 532 / 145 / 69
     - 542 / 130 / 58
     - 539 / 134 / 53
     - 463 / 205 / 95
     - 450 / 214 / 106
     - 387 / 260 / 130
     - 445 / 211 / 88
   * - ``result_*``
     - 291 / 146 / 76
     - 172 / 129 / 60
     - 121 / 130 / 68
     - 272 / 136 / 71
     - 281 / 184 / 114
     - 300 / 133 / 79
     - 284 / 128 / 78
     - 257 / 183 / 113
   * - ``drain_valid``, ``drain_mask``, ``drain_offset``
     - 335 / 141 / 68
     - 323 / 137 / 61
     - 306 / 202 / 107
     - 295 / 228 / 128
     - 332 / 174 / 98
     - 364 / 184 / 102
     - 310 / 219 / 130
     - 286 / 225 / 141
   * - ``stall``
     - 379 / 284 / 134
     - 411 / 246 / 118
     - 374 / 285 / 166
     - 384 / 280 / 169
     - 502 / 166 / 93
     - 493 / 169 / 93
     - 418 / 248 / 154
     - 363 / 296 / 182

.. list-table:: Worst flat slack by instance, final run (flat_006), functional mode, setup at SS / hold at SS / hold at FF, in ps
   :header-rows: 1

   * - Port group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
     - u_slice4
     - u_slice5
     - u_slice6
     - u_slice7
   * - ``key_write``, ``key_pair``
     - 448 / 187 / 90
     - 409 / 154 / 81
     - 485 / 158 / 74
     - 411 / 142 / 71
     - 424 / 226 / 124
     - 472 / 180 / 95
     - 413 / 199 / 103
     - 420 / 211 / 100
   * - ``broadcast_data``
     - 363 / 135 / 69
     - 459 / 101 / 51
     - 460 / 102 / 48
     - 382 / 126 / 62
     - 323 / 185 / 107
     - 389 / 171 / 90
     - 380 / 179 / 96
     - 330 / 188 / 91
   * - ``command_*``
     - 367 / 107 / 52
     - 488 / 82 / 42
     - 475 / 85 / 37
     - 422 / 115 / 56
     - 384 / 162 / 96
     - 390 / 152 / 81
     - 411 / 155 / 90
     - 345 / 171 / 89
   * - ``drain_ready``
     - 300 / 201 / 102
     - 379 / 131 / 65
     - 271 / 230 / 126
     - 274 / 225 / 134
     - 258 / 236 / 140
     - 310 / 192 / 99
     - 232 / 260 / 164
     - 258 / 242 / 132
   * - ``core_rst_n``
     - 561 / 125 / 56
     - 571 / 116 / 61
     - 553 / 129 / 61
     - 525 / 156 / 72
     - 500 / 179 / 96
     - 516 / 164 / 86
     - 497 / 176 / 101
     - 471 / 206 / 95
   * - ``result_*``
     - 233 / 132 / 66
     - 180 / 141 / 64
     - 162 / 131 / 60
     - 260 / 136 / 57
     - 247 / 207 / 108
     - 321 / 163 / 93
     - 225 / 115 / 56
     - 316 / 170 / 104
   * - ``drain_valid``, ``drain_mask``, ``drain_offset``
     - 283 / 167 / 71
     - 259 / 179 / 73
     - 296 / 198 / 94
     - 249 / 232 / 113
     - 282 / 175 / 87
     - 279 / 153 / 77
     - 239 / 177 / 94
     - 292 / 205 / 130
   * - ``stall``
     - 365 / 275 / 128
     - 415 / 254 / 109
     - 304 / 357 / 184
     - 298 / 361 / 191
     - 448 / 228 / 113
     - 445 / 225 / 116
     - 408 / 262 / 138
     - 383 / 279 / 166

Register map
------------

The APB block holds CONTROL and VALID_TOKENS and answers ID, and the register
bridge in the core domain holds the counters. Reads of core registers cross
as a request toggle with held fields and return as a response toggle with a
held snapshot (Clocking and resets). The interface specification, section APB
registers, gives every field.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - Offset
     - Register
     - Domain
     - Revision
   * - 0x000
     - ID
     - APB
     - 0x54534901 in the base, 0x54534902 in the ECO revision
   * - 0x004, 0x008
     - CONTROL, VALID_TOKENS
     - APB, copied to core
     - both
   * - 0x00C to 0x018
     - STATUS and the three counters
     - core
     - both
   * - 0x01C
     - LAST_QUERY_CYCLES
     - core
     - ECO revision only, refused in the base

The ECO revision adds LAST_QUERY_CYCLES in the metal and via layers of the top,
so its design follows from what the spare pool offers. The pool has no flop
on ``apb_clk``, so nothing is added on the APB side but logic ahead of
existing registers:

* The address register takes word 3 (STATUS) for offset 0x01C. The access
  then runs through the unchanged STATUS path, so the access state machine,
  the refusal of a write and the request hold gate keep their logic. Offsets
  above 0x01C stay unmapped.
* Bit 0 of the write data register carries a marker for a read of 0x01C,
  because a read never uses that register. At the launch of an access,
  ``request_control`` takes the marker, since the core reads that field only
  with a write. A refresh launch, the only launch with ``refresh_pending``
  high, still sends CONTROL.
* The bridge answers a STATUS read with the marker set with LAST_QUERY_CYCLES
  in bits [15:0]. Bits [31:16] of a STATUS snapshot are zero in both
  revisions, and so are bits [15:3], so those bits join the released leg with
  an exclusive OR of the register's bit and the read select (a NOR2 and an
  XOR2 a bit), and only bits [2:0] need a multiplexer.
* ``apb_prdata[1:0]`` take the new ID whenever the address register holds
  the ID's offset. An ID read loads the ID in its access phase and holds it,
  and the register carries no meaning outside a read, nor in a write to ID,
  which ends with ``apb_pslverr``. The decode is then the address compare
  alone, without the access state machine's terms.

The crossing keeps its qualified fields and its toggles, and the request hold
gate keeps its enable. The new state sits in the bridge on ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Register
     - Bits
     - Function
   * - ``query_outstanding``
     - 3
     - queries past their handshake whose last beat is not yet taken
   * - ``query_start_q``
     - 1
     - a query starts, a cycle late
   * - ``query_clear_q``, ``query_done_q``
     - 2 each
     - a query starts or the core is in reset; a last beat was taken or the
       core is in reset; each a cycle late, one copy for each byte of the
       count and of the register
   * - ``query_cycles``
     - 16
     - running count, four nibbles
   * - ``query_carry``
     - 3
     - carry into nibbles 1 to 3, registered a cycle ahead
   * - ``query_full``
     - 1
     - the count has reached 0xFFFF and stops
   * - ``query_nibble_full``
     - 3
     - each upper nibble of the count is 0xF, a cycle late
   * - ``last_query_cycles``
     - 16
     - the register, captured at each last beat

The query port's accept and the index port's ``query_done`` each come one
cycle after their port edges. The start and the capture are registered once
more, because the spares of the count and the capture register lie across
the strip and their enables need a whole cycle to reach them. The running
count is therefore loaded with 1 two cycles after the start and holds the
distance between the two port edges when it is captured, and the register
takes its figure at the second edge after the last beat. A query starts at the last beat of the one ahead of it, or at its
own handshake when no query is outstanding. Up to six queries can be
outstanding at the ports, four with a last beat in the index port and its
drain pipeline, one running and one waiting, so the outstanding count has 3
bits. Each nibble increments on its carry bit, which is set a cycle ahead
from the nibbles below, so the longest carry chain is 4 bits. Each upper
nibble's compare with 0xF is registered too (``query_nibble_full``): a
nibble changes only as the low nibble wraps, and the carries read the
compares only with the low nibble at 14, thirteen cycles or more later, so
no compare wider than 4 bits lies on a path. The count stops at 0xFFFF: as it goes from 0xFFFE to
0xFFFF no carry is set and ``query_full`` is set, which holds the low nibble,
so the captured figure needs no gate of its own for the saturation. The
spares have no reset pin, so every new register clears synchronously.
``query_clear_q`` folds the core reset into the registered start, so the
reset's net stays off the count's spares, each byte of the count and of the
register takes its own copy of the clear and of the capture enable, so that
no one net reaches all sixteen bits' spares, and ``query_done_q`` is held high
through a core reset, in which the count is zero, so the register takes zero
without a clear of its own (a core reset lasts at least 16 cycles, section
Resets of the interface specification).

The ECO revision also mends four faults of the base revision at the ports,
each with gates on existing registers:

* ``key_ready`` and ``query_ready`` fall with the raw reset, three cycles
  before the synchronized reset reaches the ports' logic. The key path's and
  query port's ``ready_seen`` registers take the raw reset as well, so that a
  pair or a query counts as accepted exactly where the port showed the
  transfer. In the base revision a pair offered as the reset falls was taken
  inside, and could reach its bank ahead of a query that came before it.
  ``query_done`` takes the same gate, so QUERY_COUNT and LAST_QUERY_CYCLES
  count a last beat only where ``index_valid`` showed it.
* STATUS.query_active also reads 1 while beats wait in the index port, so a
  query is active until its last beat is taken. The base revision reads the
  sequencer alone, which finishes when the last beat is formed.
* ``query_ready`` closes on the next state of the crossing reset, the output
  of the APB reset's synchronizer, a cycle ahead of ``core_ready``. It then
  falls within three ``core_clk`` cycles of ``apb_rst_n``, where the base
  revision takes four.
* The response clock gate opens on a request alone. The snapshot then holds
  through a core reset until the APB side has taken it or given up the
  access. In the base revision a core reset cleared it, so a read that the
  core had answered just before the reset could return a cleared or mixed
  word without ``apb_pslverr``.

Spare cells and ECOs
--------------------

Both levels carry a pool of spare cells in their base layers, so that a
functional fix found after the base layers are fixed can be made in the metal
and via layers alone. The pool is sized for the largest change that each
level must absorb without new base layers.

Classes of change
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Level
     - Change
     - Cells, by function
   * - slice
     - a fix in the pass control or the select unit, up to an 8-bit register
       with a compare
     - 8 flops, 8 multiplexers for the load enable, 8 XOR for the compare,
       5 NOR2 and 2 NAND2 to reduce the compare to one bit, 2 inverters,
       2 AOI or OAI gates to join the fix, 1 buffer (36 cells)
   * - top
     - register-map additions and control fixes in the strip's control logic
       (register block, register bridge, sequencer, drain arbiter), up to a
       16-bit counter with a capture register and one more leg of the APB
       read path
     - 32 flops, 16 XOR and 15 NAND2 with 15 inverters for the increment,
       16 NOR2 for its clear, 16 multiplexers for the capture, 16 more for the
       read leg (a multiplexer with both data inputs on the old leg serves as
       its OR), 3 NAND2 or NOR2 and one inverter for the address decode,
       2 buffers (148 cells)

The kit has no multiplexer cell. ``AO22x1`` with an inverter on the select
serves as one. A new register that loads on an enable, or clears on a
select, can instead take its spare flop's scan multiplexer, with the select
on ``SE``, since the spare flops stay off the chains.

The first change of the top's class, the query time register of the ECO
revision (Register map), maps onto 258 spares, 47 of them flops, against the
148 planned. The count needs 15 more flops than the class for its carries,
its nibble compares, its stop at 0xFFFF, the outstanding queries and the
registered start, clear and capture (two copies of each of the last two), and synthesis builds the carry compares, the sync clear and the
address decodes from two-input gates. Its first form took 263 to 272 spares,
with an overflow bit on every captured bit, a clear of its own on the
capture register and the whole access state machine in the ID decode. It
fits the pool (955 spares, 62 flops), but its flops take 24 of the 31
modules with flops, so the patch spans about 400 um of the strip. With the
reset and status mends it is again 258 spares, since its capture and clears
take the flops' scan multiplexers. The ECO stage adds 23 spare buffers and
21 XOR2 repeaters on the nets that an x1 spare cannot drive, and the strip's
31 buffers are still too few for every such net. Two of the count's AO22s
would sit on spares whose pins the router cannot reach, so once the edit is
routed an OAI22 and an XNOR2 beside their flops take their function. The
routed edit then takes 38 more spares as repeaters, chains of them and
copies of the selects' inverters, on the 22 nets whose extracted slew or load
an x1 spare cannot meet, which makes 340 spares in all.

Module
~~~~~~

Both levels use one module of 21 spares and a tie cell, all LVT at the
smallest drive that the flow uses:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Count
     - Connection
   * - ``SDFHx1``
     - 2
     - ``CLK`` on ``core_clk`` ahead of the tree, ``D``, ``SI`` and ``SE``
       tied low, ``QN`` open
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 3 each
     - inputs tied low, output open
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - inputs tied low, output open
   * - ``XOR2x1``
     - 2
     - inputs tied low, output open
   * - ``XNOR2x1``
     - 1
     - inputs tied low, output open
   * - ``AO22x1``
     - 2
     - inputs tied low, output open
   * - ``BUFx2``
     - 1
     - input tied low, output open
   * - ``TIELOx1``
     - 1
     - drives the module's net ``spare_M_low``

The spare flops are scan flops, the kind that the design uses, and they sit on
the functional clock from the start. The tree builder balances them with the
other registers of their leaf, so a used spare flop needs no clock change and
meets the same skew as its neighbours. Their clock pins cost about 1% more
clock load at either level. They stay off the scan chains: chains and their
order are fixed with the base layers, and a spare flop stitched in would
change the chain lengths that the test program uses. A flop that an ECO
uses is therefore not scanned, and the patch's own logic is not covered by
the scan test. The ECO record lists such flops.

Spares are created after global placement and kept out of setup repair, hold
repair and resizing (``dont_touch`` on the cells and tie nets). The flops are
held only once the tree stands, since the tree builder stops on a sink that
may not be touched. ``make sizes`` counts them as their own class, apart from
the placed cells that the size estimates count.

Placement rule and count
~~~~~~~~~~~~~~~~~~~~~~~~

The die is cut into squares of 36 um. A square that holds at least 100 placed
cells (slice) or 300 (top) takes a module at the centre of its cells. Any
cell then farther than 44 um from every module takes one more module at the
centre of the cells near it, until none is left. The 6 um left to the 50 um
limit covers legalization and the cells that the tree and repair add later.
At the top, the strip's squares hold about 1,000 cells each, and the channel
between the slice rows about 100, so the channel gets its modules from the
coverage pass only.

A module with no register within 60 um of its cells loses its two flops once
the pool is legalized, after the first detailed placement. That takes the
flops out of the modules between the slice rows, which hold repeaters and no
register: a fix there has no register to join, and the tree builder gave their
32 flops, 150 um or more from any other register, branches of their own. To
balance those branches within its skew bound it padded the whole register
tree, with 73 more ``BUFx12f`` than release 1.2's and a mean latency 24.8 ps
longer, and the top's clock power rose from 4.68 mW to 5.55 mW (run
indexer_019). The slice has registers near every module and keeps all its
flops. ``make sizes`` and the floorplan check accept a module without flops
only where no register lies within 60 um of its centre.

A class must be built from spares within 60 um of the logic that it joins.
Squares of 36 um put at least four modules within that reach of any cell of a
busy region. The slice's class needs four modules (8 flops and 8 multiplexers
at two a module). The top's needs sixteen (32 flops and 32 multiplexers),
which its control logic finds along the western 440 um of the strip.

.. list-table:: Pool in the layouts of runs slice_011 and indexer_020 (make sizes)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Top
   * - modules (without flops)
     - 14 (0)
     - 47 (16)
   * - spares (without ties)
     - 294
     - 955
   * - share of the placed cells (at least 1%)
     - 1.24% of 23,631
     - 2.12% of 45,094
   * - spare flops (at least 16 and 48)
     - 28
     - 62
   * - farthest placed cell from a module (at most 50 um)
     - 35.9 um
     - 45.0 um
   * - nearest register to a module without flops (over 60 um)
     - none without
     - 146.4 um
   * - spare flops and AO22 multiplexers within 60 um of the class's logic (needed)
     - 28 and 28 (8 and 8)
     - 54 and 54 (32 and 32)

The top of run indexer_018 had 48 modules (1,008 spares, 96 flops, farthest
cell 41.8 um) and 72 flops and 72 multiplexers within 60 um of its control
logic. Run indexer_019 synthesized the top again against the slice of run
slice_011, whose placement then differs, and it got one module fewer; its 47
modules all held flops (987 spares, 94 flops). Run indexer_020 takes the flops
out of the 16 modules between the slice rows.

The floorplan check measures these figures on the placed slice, the placed
top and the final top, and ``make sizes`` on both final layouts. Either fails
when a target is missed; on release 1.2's placed slice, which has no pool,
the check failed all four items.

Verification
------------

The reference model (model/tsi_model.py) implements the selection rules above
pass for pass. The testbench takes its expected results from it, and the
model's ``--selftest`` option checks the model against a sorted list on random and
directed cases. The self-checking testbench runs these cases:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``+test=workload``
     - sustained queries with k = 2,048 over 8,192 random sketches, prints
       ``FIGURE query_cycles``, the spacing of handshakes and the stall count
   * - ``+test=ties``
     - few distinct key values, ties at the k-th score in each bucket, k >= N
   * - ``+test=back_to_back``
     - a query offered in every cycle
   * - ``+test=corner_k``
     - k = 0, 1, N and above N, N = 0, partial N
   * - ``+test=reset_core``
     - core reset alone in mid-traffic and an access right after it
   * - ``+test=reset_apb``
     - APB reset alone in mid-traffic and an access right after it
   * - ``+test=key_order``
     - key writes against a query handshake, two writes to one pair, N
       changed during a query
   * - ``+test=apb_regs``
     - register map, refused writes and counters
   * - ``+test=backpressure``
     - random ``index_ready``
   * - ``+test=single_slice``
     - N = 1,024, so that slice 0 alone works, with refine passes and the
       drain meeting on its banks and the next query sampled mid-refine
   * - ``+test=sample_timing``
     - the next query's sample pass moved across short refine passes
   * - ``+test=pivot_samples``
     - sampled tokens that mislead the pivots, so that the score pass refines
       above and below

The RTL asserts the 5-cycle query latency from the south-edge input register
to every slice's input register, the 8-cycle turnaround from the last slice's
count register to the decision registered in every slice, and one access per
candidate bank per cycle.

Sizes
-----

The estimate is about 24,000 cells for each slice and 12,000 for the top,
about 204,000 placed cells in all with 96 SRAMs. Both levels came out larger,
and the planned sizes below replace the estimate. The counts come from
``make sizes`` on the synthesis netlists and final layouts of runs slice_011
(commit ``7de34c3``) and indexer_020 (commit ``1935173``), except where a
table names release 1.2's runs slice_009 and indexer_017. A
placed cell is any standard cell except taps, fill and decap. Each cell is
classed by its master, and otherwise by the name that synthesis, the tree
builder, the flow's own clock steps or repair gave it. No cell was left
unclassified.

.. list-table:: Cells by class in the final layouts, runs slice_011 and indexer_020
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Whole design (top and eight slices)
   * - logic
     - 13,055
     - 17,686
     - 122,126
   * - logic restructured by setup repair
     - 1,647
     - 488
     - 13,664
   * - flops
     - 3,986
     - 9,114
     - 41,002
   * - clock gates
     - 28
     - 76
     - 300
   * - tie cells
     - 42
     - 63
     - 399
   * - clock tree
     - 156
     - 518
     - 1,766
   * - repair buffers
     - 2,012
     - 12,476
     - 28,572
   * - hold buffers
     - 2,747
     - 4,736
     - 26,712
   * - placed cells
     - 23,673
     - 45,157
     - 234,541
   * - spares, with their ties (apart from the placed cells)
     - 308
     - 1,002
     - 3,466
   * - taps
     - 3,024
     - 2,722
     - 26,914
   * - fill
     - 13,175
     - 26,015
     - 131,415
   * - decap
     - 31,749
     - 87,264
     - 341,256
   * - SRAMs
     - 12
     - -
     - 96

Release 1.2's layouts (runs slice_009 and indexer_017) had 23,474 placed
cells in the slice, 45,368 at the top and 233,160 in all, with 2,417, 4,860
and 24,196 hold buffers. The spare pool stands apart from these counts. The
slice's hold buffers grew by 330, 200 of them at its output ports
(``flow/slice/output_hold.tcl``, budget record). Release 1.3's first top
(run indexer_019) had 5,935 hold buffers and 46,247 placed cells; run
indexer_020, with a shorter register tree, has 4,736 and 45,157.

.. list-table:: Planned sizes
   :header-rows: 1
   :widths: 15 15 25 45

   * - Level
     - Estimate
     - Planned now
     - Cause
   * - slice
     - about 24,000
     - about 23,700 placed cells, 308 spare cells and 12 SRAMs
     - Synthesis gives 18,447 cells, under the estimate. The clock tree,
       2,747 hold buffers and 2,012 repair buffers come on top.
   * - top
     - about 12,000
     - about 27,200 cells after synthesis, 45,200 placed and 1,002 spare
       cells
     - The top holds 9,114 flops. The pivot chooser has 2,748 of them, 2,048
       in the sample store (128 samples of 16 bits). The decision unit has
       2,598: 1,032 in the result stores of the eight slices (33 count bits
       and two 48-bit range beats for each) and 1,566 in the pipelined count
       sum, bucket choice, range and refine stages. Repair buffers then add
       12,476 cells and hold buffers 4,736.
   * - whole design
     - about 204,000
     - about 235,000 placed cells (261,000 with taps), 3,466 spare cells
       and 96 SRAMs
     - 1.15 times the estimate, mostly from the top

All 96 SRAMs are placed, 32 ``fakeram_256x64`` and 64 ``fakeram7_256x32``.
Every slice stands in R0 and holds its banks in mirrored pairs, so 48 SRAMs
are in R0 (16 ``fakeram_256x64`` and 32 ``fakeram7_256x32``) and 48 in MY in
the die. ``make sizes`` also lists each SRAM with its position.

The top grows from 27,156 standard cells after synthesis to 45,570 after
global routing in run indexer_020, and the clock edit on the routed top
leaves 45,157 (413 idle hold buffers fewer). The table
below gives the same growth for release 1.2's run indexer_017, from 27,061
cells to 45,723 after global routing and 45,368 after the clock edit (349
idle hold buffers and 6 pads out).

.. list-table:: Growth of the top from synthesis to the final layout, run indexer_017
   :header-rows: 1
   :widths: 20 12 12 10 46

   * - Class
     - Synthesis
     - Final
     - Change
     - Reason
   * - logic, with gates restructured by setup repair
     - 17,870
     - 18,346
     - +476
     - Setup repair restructures 910 gates and resizes or removes others.
   * - flops
     - 9,114
     - 9,114
     - 0
     - Scan insertion swaps each flop for its scan twin one for one.
   * - clock gates
     - 76
     - 76
     - 0
     -
   * - tie cells
     - 1
     - 63
     - +62
     - Repair splits tie cells that held too many pins or too much wire.
   * - clock tree
     - 0
     - 566
     - +566
     - The tree builder adds 468 buffers for both clocks. The flow adds 98
       of its own: 46 in the repeated branches to the eight slice clock pins,
       40 small pads in front of those pins that bring each slice's registers
       to the top's mean, and 12 in the chain that holds the register tree
       back.
   * - repair buffers
     - 0
     - 12,343
     - +12,343
     - Repair adds buffers for slew and load on the long nets of the strip,
       whose buses run 560 um along it and up to the upper row, at the input
       and output ports, and where it rebuffers nets for timing. The flow
       lets setup repair spend area in the sparse strip.
   * - hold buffers
     - 0
     - 4,860
     - +4,860
     - Hold repair runs at SS and FF after the tree and again on the global
       routes, with ``scan_en`` left free, and may use the kit's delay cells.
       Chains 16 and 17 are ordered by clock leaf, so only 269 pad scan hops.
       1,574 sit behind the top's ports, whose minimum delay is 0 ps from
       the mean clock arrival, 1,154 behind slice outputs and 1,809 between
       the top's own flops. The clock edit takes out 349 that the later clock
       steps left idle.
   * - placed cells
     - 27,061
     - 45,368
     - +18,307
     -

The slice grows in the same way, from 18,447 cells to 23,474. Its clock tree
holds 136 buffers of the tree builder and 12 of the flow beside the SRAM clock
pins. Its 2,417 hold buffers split into 707 ahead of bank inputs, 194 on scan
hops, 551 behind its input ports, 123 at its output ports, 56 on reset paths
and 786 between flops (``runs/hold_classes_r12.txt``, with release 1.1 in
``runs/hold_classes_r11.txt``).
