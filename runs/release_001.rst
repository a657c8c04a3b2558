Release 1.0
===========

Release 1.0 is commit ``2cf4fc4``, tagged ``v1.0``. This record describes
``make signoff`` and then ``make handoff`` on a clean checkout of that commit,
with ``build/`` a link to an empty folder, at the default of eight threads.
``make signoff`` builds both levels from their sources to GDS, runs each
level's whole sign-off with ``--release``, and then runs the project's own
checks. It ended with ``signoff: 0 steps not passed`` after 42 min 44 s, and
``make handoff`` with ``HANDOFF PASS (38 views)`` after 20 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS indexer: 31 passed; not applicable: frozen, antenna, faults

Both runs hold the release bars, so no extra bench counts and nothing may be
listed as open. ``signoff/pending`` is empty and there is no ``tb/pending``.
Both runs compared their figures with ``runs/signoff.csv`` (record, 16 of 16
items at the top) and the limits with the specification's lock. The layouts
are byte for byte those of runs slice_008 and indexer_015 (the same DEF
checksums), and the flat summary and the per-port table equal those of run
flat_003.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice, synthesis to GDS and views
     - built once
     - 0.9 min
   * - indexer, synthesis to GDS
     - built once
     - 4.1 min
   * - slice whole sign-off, ``--release``
     - SIGNOFF PASS
     - 4.3 min
   * - indexer whole sign-off, ``--release``
     - SIGNOFF PASS
     - 31.5 min
   * - slice scan shift
     - SCAN PASS, 2 chains of 1,993 flops
     - 10 s
   * - indexer scan shift
     - SCAN PASS, 18 chains (16 through the slices, 8,985 and 121 top flops)
     - 9 s
   * - slice equivalence, final netlist
     - proved
     - 11 s
   * - indexer equivalence, final netlist, slices as boxes
     - proved
     - 10 s
   * - target check
     - TARGETS PASS (utilization 52.5%, SLVT 9.4% and 17.0%, IR 2.397% of 3%, slice logic 8.99 mW of 10.0)
     - 1 s
   * - floorplan check of the final top
     - all passed (channels, pin order, 18 chains over 9,106 flops)
     - 2 s
   * - four-state reset test
     - passed
     - 2 s
   * - flat timing
     - FLAT PASS (setup +89.5 ps, hold +0.2 ps, every slice port met)
     - 77 s
   * - hand-off views
     - HANDOFF PASS, 38 views with sizes and SHA-256 in the manifest
     - 20 s

The longest checks of the top's sign-off run were DRC (1,883 s), LVS (677 s),
IR (659 s) and mutants (603 s).

DRC coverage
------------

The kit's deck ran on a sample of windows, as sign-off states:

.. code-block:: text

   indexer: note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   indexer: note: 409829 markers lie in 17 rules that stock blocks break too, and are not judged
   slice:   note: the deck ran on 42 of the die's 210 windows; --seed draws others

So 20% of each die's windows were read. Other windows were not checked in
this run.

Not checked, or not met
-----------------------

* The slices' registers lie within 12.4 ps of the top's mean clock arrival
  (flat_003), not within the 10 ps that the closure asked for.
  ``runs/indexer_015.rst`` gives the cause and the attempts.
* The top's share of ``drain_*`` at u_slice7 is 449.8 ps, 5.3 ps over its
  444.5 ps budget. The flat path meets with 247 ps.
* The SRAMs have a typical Liberty view only, so their timing at SS and FF,
  their power and the IR drop rest on that view with the derates and power
  figures that the specification gives, and are estimates.
* The extraction gives one set of RC values for the slow and the fast
  corner, so the SS and FF parasitics of both levels are the same file.
* The indexer's timing views for the attention core leave out path
  exceptions with ``-through`` or ``-to`` (the scan outputs' false path and
  the clock-to-clock maximum delays), as the layout tool warns when it writes
  them.
