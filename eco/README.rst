ECO changes
===========

A change that must reach a routed layout without a new placement is made as
a metal-only ECO. The base layout keeps its cells, fill and pins, and the
change is wired from the spare cells that the flow places at both levels
after global placement. The frozen RTL and flow scripts stay as they are, so
that make can rebuild the base.

Each trial lives in a folder of its own under ``eco/trials/``, and each
change for a revision under ``eco/changes/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - unified diff against ``rtl/``, with paths counted from that folder
   * - ``tb.patch``
     - unified diff against ``tb/`` (changes only, and only where the
       testbench must change)
   * - ``patch.cfg``
     - the registers that the change adds, the registers whose next state
       changes, and the cut points
   * - ``design.json``
     - the level's design description, with the files of the patched copy

Running a change
----------------

You run a change with its own make target, for instance::

    make query-cycles-eco THREADS=8

and the trials with ``slice-trial-eco`` and ``indexer-trial-eco``. Each has
its own sign-off configuration (``signoff/indexer_query_cycles.toml``,
``signoff/slice_trial.toml``, ``signoff/indexer_trial.toml``), which you run
with an ``--out`` folder of its own. The base is the level's own final layout
(``build/slice`` or ``build/indexer``). ``SLICE_ECO_BASE`` or
``INDEXER_ECO_BASE`` on make's command line, and ``-D base=`` on the sign-off
command line, name another folder that holds ``final.odb``, ``final.def`` and
``final.spef``. For the indexer, the slices must be the ones that the base
holds: ``SLICE_VIEWS`` names their views for make, with the slice's
``final.gds`` in the folder above, and ``-D slice=`` names that folder for
sign-off.

The stage works in ``build/eco/NAME``. It copies ``rtl/`` (and ``tb/`` for a
change) and applies the patches, synthesizes the copy as the flow does
(``synth/synth.v``, which sign-off proves the layout against), and takes the
cone of every changed register back to the cut points (``cone.v``). The cone
is written as one assignment for each net, from the Liberty function of the
cell that drives it, so a net that several cells read stays shared. Synthesis
then rebuilds the cone on the masters of the base's spare cells alone
(``cone_spare.v``), with a fanout limit of 8, so that a net that reaches many
spares gets buffers. The patch step writes ``patch.txt``.

The stage then rewires free spares of the base. Each patch cell first takes
the nearest free spare of its master: the cells at the endpoints and cut
points go first, and after them the cell with the most neighbours already
placed, so that a register and the gates that serve it follow one another.
A spare within 100 um of the cell's target is taken before any farther one.
Annealing (``scripts/eco_assign.py``) then moves cells between free spares
of their masters, and swaps them, to shorten the patch: a net costs the sum
of its loads' distances from its driver, and a length above 60 um adds the
square of its excess, divided by 60 um. More rounds of annealing then
weight each net by its slack, estimated from the spares' places with a
delay that grows with the load that each spare drives (0.7 fF a pin and
0.2 fF for each um of the spanning tree of the net's pins), against the
tightest clock's period less 70 ps, so that the nets of the failing paths
shorten first. A base signal enters that estimate as the base's timing has it: a
register's output as the copy of its tree that the cell takes, a cut net at
the period less the slack at its register input and 50 ps, and a port at
once. A cell takes a register's output from the copy of its buffer tree
whose arrival, with 1.5 ps for each um between the copy's driver and the
cell, is earliest, and a port from the output of the port's input buffer (or
a copy of it), never from the port's own net. A module gives at most 6 of its
gates to one patch (``module_gates`` sets another limit for a change),
because its spares sit side by side and the router could not reach the pins
where a patch took 12 to 17 of a module's 19 gates. A patch net whose load
so estimated exceeds 17 fF, which an x1 spare drives within the 320 ps slew
limit, takes a free buffer spare as its driver, and its gate drives the
buffer and the loads nearer the gate than the buffer. The buffer is the one
within 81 um of the gate (as far as the gate's own 17 fF reaches) that
lengthens the way from the gate to the middle of the loads least, by at
most 40 um. A module holds one buffer, so the nets whose estimated slack is
under 100 ps take theirs first, from the least slack up, and the others
follow from the largest load down. Such a net short of time keeps its gate
where the buffer would be no faster by the estimate (a gate 40 + 12 C ps for
a load C, a buffer 40 + 6.5 C ps). Where no buffer is in reach, a free
XOR2 spare with one input on its tie net serves as a repeater: it drives no
faster than the gate, so it is taken under the same rule, which leaves it to
the nets with time to spare, and it keeps their slew within the limit. A part
of a net that still exceeds 17 fF after its buffer or repeater takes one of
its own in turn, after every net that the first pass met. A net with no
buffer or repeater in reach keeps its gate, and the stage prints each
choice. Once the edit is routed, the stage prints the spares that it used,
by master and by module, and the free spares left at that level, by master
(``reports/eco_spares.txt`` lists each cell's spare as routed).

The wires of the nets whose pins changed are taken off and routed again.
Left to itself, the router moves a neighbour's segment to make room, so for
the detailed route every other routed net is made a special net whose wiring
the router takes as fixed. Each keeps its own wire aside and gets it back
unchanged after the route. The clock nets, whose non-default spacing
special wiring can't carry, stay routed nets, and the router may move them to
make room. Each clock net that it moved gets its wire back, built again from
its record in the base's DEF, and is then held like the others while the
patch nets that meet it are routed again. Where the router finds no access
point on a patch spare's pin, because the held wires cover it, the cell moves
to the free spare of its master nearest the middle of what it joins, both
modules' tie nets are routed again, and the edit is routed again, up to
eight times. Where router markers remain, a patch cell on a spare under a
marker moves the same way, and the changed nets at other markers are taken
off and routed again inside their guides. A script then measures every
changed net's wires against the clock nets' wider spacing
(``scripts/eco_clock_spacing.py``). The changed nets that it finds too close
are routed again with every other net held and the clock nets held on
shapes widened by their rule's extra spacing within 5 um of each fault, up
to four times, and the stage fails on any wire still closer than the rule
(``flow/common/eco_route.tcl`` holds these routing steps).

A change's ``rewire`` lines then mend the last paths on the routed edit. Each
takes a patch cell off its spare and puts its function on a named free
spare, of its own master or another, whose input pins join named nets of the
routed edit and whose output drives the cell's output net; the old spare's
inputs go back to their tie net. Only the nets whose pins change are routed
again, by the same steps, with every other net held, so the rest of the
routed edit keeps its wires. The nets are named as the layout names them,
which holds only for the layout that the change's other settings give, and
the function that a line puts together must equal the cell's: sign-off's
equivalence check proves it.

A change's ``split`` and ``move`` lines then repair slew and load on the
routed edit, where a patch net runs too far for its driver. A ``split``
line puts a repeater or a copy of a gate on a named free spare: its input
pins join named nets of the routed edit, its output drives a new net of the
name given, and the loads named move onto that net. The spare's other
inputs stay on its tie net, so an XOR2 with one input left there, or an
AO22 with both pins of one pair on the same net, repeats a signal, and a
NOR2 or XNOR2 with one input left there, a NAND2 with both inputs on one
net, or an AOI22 or OAI22 with its pairs so joined inverts it. A later line
may read the net that an earlier one made, so that a chain of repeaters
carries a signal across the strip. A ``move`` line moves the loads named onto
an existing net of the same value, such as the output of a base buffer that
the register's own output drives. The lines are applied in their order after
the rewires, and every net whose pins change is routed again with the
others held, as for a rewire. A spare that the router cannot reach moves to
the free spare of its master nearest it, as a patch cell does. As with
``rewire``, the nets are named as the layout names them, and sign-off's
equivalence check proves the value that each new net carries. A spare's
electrical load is not estimated here: the lines come from the extracted
layout's slew and capacitance misses, and sign-off's ``electrical`` check
judges the result.

The stage then checks the whole layout for markers and ends by comparing
every net's wiring in the NETS sections of the base's DEF
(``reports/eco_base.def``) and ``eco.def``. It prints the nets rerouted,
with those whose pins did not change by name, and that count should be 0. Check that line before you hand the change on. The
results are ``eco.odb``, ``eco.def``, ``eco.v``, ``eco.spef`` and ``eco.gds``.

Patch timing
~~~~~~~~~~~~

The stage times the ECO layout on its extracted wires (``eco.spef``) by the
libraries' tables, with the constraints' 5% derates and clock uncertainty
(27 ps setup, 8 ps hold), as sign-off does. Each mode (``func`` and
``shift``) and corner (SS and FF) is timed in a session of its own, because
with both corners loaded the fast corner takes slow delays on some paths and
hides hold misses. A path counts for the patch when it passes an output of a
patch spare or ends at a patch flop. ``reports/eco_timing.txt`` holds the
table and the worst patch paths:

.. list-table::
   :header-rows: 1

   * - Column
     - Value
   * - Setup, patch and Hold, patch
     - worst slack of the paths through the patch
   * - Setup, design and Hold, design
     - worst slack of the whole layout

Every patch slack must be 0 or more at both corners in both modes. The paths
themselves are in ``reports/eco_patch_MODE_CORNER.rpt``.
``reports/eco_summary.txt`` is the layout's summary in the functional mode at
SS on the same basis. ``reports/eco_base_summary.txt`` is the base as the
place-and-route tool reads it with its own allowances for sign-off, both
corners loaded, which reads a long patch net slower than sign-off does
(``tools/README.rst``).

Patch settings
--------------

``patch.cfg`` holds one setting a line. Lines that begin with ``#`` are
comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``register PATTERN``
     - registers of the new netlist that the base lacks; ``*`` matches any
       text
   * - ``endpoint NAME``
     - a register of the base whose next state changes, whose D pin is
       rewired, or a clock gate whose enable changes, whose ENA pin is
   * - ``cut NET REGISTER/PIN``
     - a net of the new netlist that equals the base's net at that pin
   * - ``avoid MASTER``
     - a spare master that the change does not use (changes in
       ``eco/changes/`` only)
   * - ``module_gates N``
     - the gates that a module may give to the change, 6 if not given
       (changes only)
   * - ``region X0 Y0 X1 Y1``
     - the area, in um, that the change's spares must lie in (changes only)
   * - ``rewire CELL SPARE PIN NET ...``
     - after the route, the patch cell ``CELL`` (as the spare-cell netlist
       names it) moves to the free spare ``SPARE``, whose input ``PIN``
       joins the layout's net ``NET`` for each pair given, and whose output
       drives the cell's output net (changes only)
   * - ``split NET SPARE PIN NET ... : LOAD ...``
     - after the route and the rewires, the free spare ``SPARE`` drives
       the new net ``NET``, its input ``PIN`` joins the layout's net given
       for each pair, and each ``LOAD`` (instance and pin) moves from its
       net to the new one (changes only)
   * - ``move NET : LOAD ...``
     - after the splits before it, each ``LOAD`` moves from its net to the
       layout's net ``NET``, which carries the same value (changes only)
   * - ``scan_mux PATTERN SELECT``
     - new registers that take their spare flop's scan multiplexer, with
       the new register ``SELECT`` on SE, their next state with ``SELECT``
       high on SI and with it low on D; the pattern is a Tcl ``string
       match`` pattern, so ``\[[0-7]\]`` matches bits 0 to 7

Registers are named by their source names (``u_bridge.stall_q[3]``), without
the suffix that synthesis adds for the kind of register, and a clock gate by
its cell's instance (``u_bridge.u_response_gate.u_cell``). A cone stops at
registers, macros, input ports and cut nets. To keep the released logic out
of the patch, write its value on a kept wire in the patched RTL and name that
wire as a cut at the endpoint's D pin:

.. code-block:: verilog

    (* keep *) wire stall_base = !reset && (select_blocked || pass_lost);

    always @(posedge core_clk) begin
        stall <= stall_base || trial_stall;
    end

Limits
------

The stage stops with an error, and writes no layout, where:

- a pattern, endpoint or cut matches nothing, or a cut is not reached;
- the new registers sit on more than one clock;
- a register input or endpoint reaches more than 64 cut points and
  registers in the new netlist, or the patch needs more than 300 cells;
- no free spare of a master is left, counting as free only the spare flops
  whose clock tree comes from the new registers' clock port;
- a net would have two drivers, or loads and no driver;
- a ``rewire`` line names no patch cell, a spare that holds a patch cell or
  drives a net, or an input pin or net that the layout lacks;
- a ``split`` line names a net that the layout already has, a spare that
  holds a patch cell, drives a net or has an input off its tie net, or an
  input pin or net that the layout lacks; a ``split`` or ``move`` line names
  a load that is no connected input pin, or is on the target net already,
  or a ``move`` line a net that the layout lacks;
- a net has two drivers, or loads and no driver, after the rewires, splits
  and moves;
- the router finds no access point on a pin that is not a patch spare's, or
  stops on pins without access more than eight times in one route;
- any instance is added, removed, moved or given another master;
- router markers remain after three more detailed routes, or the layout has
  markers once the held nets have their wires back;
- the router still moves a clock net after three rounds of giving clock nets
  their wires back, or markers remain around the restored clock nets;
- a changed net's wire lies closer to a clock net than the clock net's rule
  allows.

The leaves are counted as the new netlist reaches them, before synthesis
drops the logic that never matters. The read data of the bus registers
(``u_apb.apb_prdata[0]``) reaches 55 that way, and 23 once rebuilt.

A constant 0 is the spare's own tie net. A constant 1 is a free spare
inverter whose input stays on its module's tie net, one for each pin that
takes it. No tie cell is ever added.

New registers take spare scan flops of the same drive and threshold, with
the scan input and enable left tied low, and keep the clock that the spare
already has. A register that a ``scan_mux`` line names takes its scan
multiplexer instead: its next state is split on the select by Shannon's
expansion, which is exact for any function, and the cone holds the register
as an instance of the spare's scan flop, which synthesis keeps and counts as
a load. A register that loads on an enable and holds otherwise then needs
only an inverter from QN to D for its hold, and one that clears on a select
needs no gate for its clear. None of these flops is on a scan chain, so the
scan enable never reaches them. A patch therefore serves only logic on the functional clock.
Every module holds two flops and 19 gates, and only the modules in the south
strip hold flops, so a patch of many registers spreads across the strip.
