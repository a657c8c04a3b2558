Release 1.1
===========

Release 1.1 is commit ``6bd92f7``, tagged ``v1.1``. It carries the top of run
indexer_016, whose clock tree balances every slice to the top's mean at SS
and at FF. This record describes ``make signoff`` and then ``make handoff`` on
a clean checkout of that commit, with ``build/`` a link to an empty folder,
at the default of eight threads. ``make signoff`` builds both levels from
their sources to GDS, runs each level's whole sign-off with ``--release``,
and then runs the project's own checks. It ended with
``signoff: 0 steps not passed`` after 62 min 20 s, and ``make handoff`` with
``HANDOFF PASS (38 views)`` after 18 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS indexer: 31 passed; not applicable: frozen, antenna, faults

Both runs hold the release bars, so no extra bench counts and nothing may be
listed as open. ``signoff/pending`` is empty and there is no ``tb/pending``.
Both runs compared the limits with the specification's lock. The layouts are
byte for byte those of runs slice_008 and indexer_016 (the final DEF files
and the top's netlist compared equal, and the SPEF files equal apart from
their date line), and the flat summary and the per-port table equal those of
run flat_005.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice, synthesis to GDS and views
     - built once
     - 1.3 min
   * - indexer, synthesis to GDS
     - built once
     - 18.0 min, 9 of them in the clock trim of the finish stage
   * - slice whole sign-off, ``--release``
     - SIGNOFF PASS
     - 6.1 min
   * - indexer whole sign-off, ``--release``
     - SIGNOFF PASS (setup +97.0 ps, hold +9.1 ps, IR 2.077%, mutants 27 of 30 and 19 of 20)
     - 35.5 min
   * - slice scan shift
     - SCAN PASS, 2 chains of 1,993 flops
     - 7 s
   * - indexer scan shift
     - SCAN PASS, 18 chains (16 through the slices, 8,985 and 121 top flops)
     - 6 s
   * - slice equivalence, final netlist
     - proved
     - 8 s
   * - indexer equivalence, final netlist, slices as boxes
     - proved
     - 6 s
   * - target check
     - TARGETS PASS (utilization 52.5%, SLVT 9.4% and 14.4%, IR 2.397% of 3%, slice logic 8.99 mW of 10.0)
     - 1 s
   * - floorplan check of the final top
     - all passed
     - 1 s
   * - four-state reset test
     - passed
     - 2 s
   * - flat timing
     - FLAT PASS (setup +89.5 ps, hold +9.1 ps, every slice port met, every slice within 6.6 ps of the top's mean clock)
     - 52 s
   * - hand-off views
     - HANDOFF PASS, 38 views with sizes and SHA-256 in the manifest
     - 18 s

The step times come from the dates of the step logs. The top's sign-off run
stamped DRC at 2,125 s, LVS at 878 s, IR at 846 s and mutants at 718 s, the
last of its checks to end.

DRC coverage
------------

The kit's deck ran on a sample of windows, as sign-off states:

.. code-block:: text

   indexer: note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   indexer: note: 408395 markers lie in 17 rules that stock blocks break too, and are not judged
   slice:   note: the deck ran on 42 of the die's 210 windows; --seed draws others

So 20% of each die's windows were read. Other windows were not checked in
this run.

Not checked, or weak
--------------------

* The trim's aim, 2.2 ps at SS and 2.6 ps at FF after the top's mean, is an
  offset measured by flat timing (``runs/indexer_016.rst``), not derived.
* The top's share of ``result_*`` is up to 614.3 ps against its 610 ps
  budget, and of ``drain_*`` up to 466.4 ps against 444.5 ps. The flat paths
  meet with +130 and +237 ps; the budgets stay as revised once.
* The SRAMs have a typical Liberty view only, so their timing at SS and FF,
  their power and the IR drop rest on that view with the derates and power
  figures that the specification gives, and are estimates.
* The extraction gives one set of RC values for the slow and the fast
  corner, so the SS and FF parasitics of both levels are the same file.
* The indexer's timing views for the attention core leave out path
  exceptions with ``-through`` or ``-to`` (the scan outputs' false path and
  the clock-to-clock maximum delays), as the layout tool warns when it writes
  them.
