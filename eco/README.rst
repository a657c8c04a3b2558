ECO changes
===========

A change that must reach a routed layout without a new placement is made as
a metal-only ECO. The base layout keeps its cells, fill and pins, and the
change is wired from the spare cells that the flow places at both levels
after global placement. The frozen RTL and flow scripts stay as they are, so
that make can rebuild the base.

Each change lives in a folder of its own under ``eco/trials/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - unified diff against ``rtl/``, with paths counted from that folder
   * - ``patch.cfg``
     - the registers that the change adds, the registers whose next state
       changes, and the cut points
   * - ``design.json``
     - the level's design description, with the files of the patched copy

Running a change
----------------

You run the slice trial with::

    make slice-trial-eco THREADS=4
    signoff run signoff/slice_trial.toml --only frozen,equiv,timing,layout,drc,lvs \
        --out build/eco/so_slice

and the indexer trial with ``indexer-trial-eco`` and
``signoff/indexer_trial.toml`` in the same way. The base is the level's own
final layout (``build/slice`` or ``build/indexer``). ``SLICE_ECO_BASE`` or
``INDEXER_ECO_BASE`` on make's command line, and ``-D base=`` on the sign-off
command line, name another folder that holds ``final.odb``, ``final.def`` and
``final.spef``. For the indexer, the slices must be the ones that the base
holds: ``SLICE_VIEWS`` names their views for make, with the slice's
``final.gds`` in the folder above, and ``-D slice=`` names that folder for
sign-off.

The stage works in ``build/eco/NAME``. It copies ``rtl/`` and applies the
patch, synthesizes the copy as the flow does (``synth/synth.v``, which
sign-off proves the layout against), and takes the cone of every changed
register back to the cut points (``cone.v``). It maps each cone onto the
masters of the base's spare cells alone (``cone_spare.v``), writes the patch
(``patch.txt``) and rewires the nearest free spares in the base. The wires of
the nets whose pins changed are taken off and routed again. Left to itself,
the router moves a neighbour's segment to make room, so for the detailed
route every other routed net is made a special net whose wiring the router
takes as fixed. Each keeps its own wire aside and gets it back unchanged after
the route. The clock trunks, whose non-default spacing special wiring can't
carry, stay routed nets. The stage then checks the whole layout for markers
and ends by comparing every net's wiring in the NETS sections of the base's
DEF (``reports/eco_base.def``) and ``eco.def``. It prints the nets rerouted,
with those whose pins did not change by name, and that count should be 0.
Check that line before you hand the change on. The results are ``eco.odb``,
``eco.def``,
``eco.v``, ``eco.spef`` and ``eco.gds``, with the timing before and after in
``reports/eco_base_summary.txt`` and ``reports/eco_summary.txt``.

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
     - a register of the base whose next state changes; its D pin is
       rewired
   * - ``cut NET REGISTER/PIN``
     - a net of the new netlist that equals the base's net at that pin

Registers are named by their source names (``u_bridge.stall_q[3]``), without
the suffix that synthesis adds for the kind of register. A cone stops at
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
- the new registers sit on more than one clock, or a cone needs a constant 1;
- a register input or endpoint depends on more than 12 cut points and
  registers, or the patch needs more than 60 cells;
- no free spare of a master is left, counting as free only the spare flops
  whose clock tree comes from the new registers' clock port;
- a net would have two drivers, or loads and no driver;
- any instance is added, removed, moved or given another master;
- router markers remain after three more detailed routes, or the layout has
  markers once the held nets have their wires back.

New registers take spare scan flops of the same drive and threshold, with
the scan input and enable left tied low, and keep the clock that the spare
already has. A patch therefore serves only logic on the functional clock.
