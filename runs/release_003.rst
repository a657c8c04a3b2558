Release 1.2
===========

Release 1.2 is commit ``9226a0d``, tagged ``v1.2``. It carries the slice of
run slice_009 and the top of run indexer_017: shorter clock trees at both
levels, hold paid with delay cells and at its causes, and every slice port
group within its fixed budget. This record describes ``make signoff`` and
then ``make handoff`` on a clean checkout of that commit, with ``build/`` a
link to an empty folder, at the default of eight threads. ``make signoff``
builds both levels from their sources to GDS, runs each level's whole
sign-off with ``--release``, and then runs the project's own checks. It
ended with ``signoff: 0 steps not passed`` after 42 min 29 s, and ``make
handoff`` with ``HANDOFF PASS (38 views)`` after 14 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS indexer: 31 passed; not applicable: frozen, antenna, faults

Both runs hold the release bars, so no extra bench counts and nothing may be
listed as open. ``signoff/pending`` is empty and there is no ``tb/pending``.
Both runs compared the limits with the specification's lock, which now also
holds the testbench, its cases and the design descriptions. The layouts are
byte for byte those of runs slice_009 and indexer_017 (the final DEF files
and both netlists compared equal, and the SPEF files equal apart from their
date line).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Ended (started 09:24)
   * - slice, synthesis to GDS and views
     - built once
     - 09:25, about 1 min
   * - indexer, synthesis to GDS
     - built once
     - 09:35, about 10 min
   * - slice whole sign-off, ``--release``
     - SIGNOFF PASS (setup +44.2 ps, hold +8.8 ps)
     - 09:39
   * - indexer whole sign-off, ``--release``
     - SIGNOFF PASS (setup +78.0 ps, hold +7.4 ps, IR 2.077%, mutants 27 of 30 and 19 of 20)
     - 10:05, DRC 1,579 s
   * - scan shift, slice and indexer (18 chains)
     - passed
     - 10:05
   * - equivalence of both final netlists
     - proved
     - 10:05
   * - target check, floorplan check, four-state reset test
     - passed (utilization 50.5%, SLVT 11.9% and 18.2%)
     - 10:05
   * - flat timing
     - FLAT PASS (setup +80.3 ps, hold +7.4 ps)
     - 10:06
   * - hand-off views
     - HANDOFF PASS, 38 views
     - 14 s

The times come from the dates of the step logs.

DRC coverage
------------

The kit's deck ran on a sample of windows, as sign-off states:

.. code-block:: text

   indexer: note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   indexer: note: 411515 markers lie in 17 rules that stock blocks break too, and are not judged

So 20% of each die's windows were read. Other windows were not checked in
this run.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
     - Met
   * - hold buffers in the whole design, at most 31,500
     - 63,013
     - 24,196 (slice 2,417 each, top 4,860)
     - yes
   * - top's share of ``result_*``, at most 610 ps
     - 614.3 ps
     - 510.4 ps
     - yes
   * - top's share of every other group, at most 444.5 ps
     - 466.4 ps (``drain_*``)
     - 422.2 ps (``drain_*``)
     - yes
   * - slice logic power at SS, under release 1.1
     - 8.99 mW (clock tree 1.65 mW)
     - 8.57 mW (clock tree 1.69 mW)
     - yes
   * - top logic power at SS, under release 1.1
     - 17.17 mW (clock tree 4.18 mW)
     - 17.00 mW (clock tree 4.68 mW)
     - yes
   * - slice mean clock latency at SS, at most 170 ps
     - 221.4 ps
     - 161.3 ps
     - yes
   * - slice clock skew, 18.0 ps or less
     - 18.0 ps
     - 24.2 ps (best attempt 21.5 ps)
     - no
   * - top mean clock latency at SS, at most 400 ps
     - 522.0 ps
     - 437.3 ps (eight attempts)
     - no
   * - every slice within 10 ps of the top's mean, SS and FF
     - -6.1 to +6.6 ps
     - -6.0 to +6.3 ps
     - yes
   * - slice utilization, 53%
     - 52.5%
     - 50.5%, lower because 3,600 hold buffers went from a frozen outline
     - yes

The run records give the attempts and causes of the two missed targets
(``runs/slice_009.rst``, ``runs/indexer_017.rst``).

Not checked, or weak
--------------------

* The top's mean latency misses its target by 37 ps and the slice's skew by
  6 ps; the run records list the attempts.
* The ``result_*`` path from u_slice1 into the pivot chooser's sample register
  still carries four delay cells (193 ps at SS) on the segment it shares with
  the register's enable loop. The clock edit keeps every hold buffer on a path
  from a slice pin, because the top times the slices by their views while the
  slice was closed against an early budget of 0 ps.
* The trim's aim, 2.2 ps at SS and 2.6 ps at FF after the top's mean, is an
  offset measured by flat timing, not derived. At FF it grows with the slew
  at the slice's pin (``runs/indexer_017.rst``).
* The clock edit's fallback for a tool without the edit command has not been
  run.
* The SRAMs have a typical Liberty view only, so their timing at SS and FF,
  their power and the IR drop rest on that view with the derates and power
  figures that the specification gives, and are estimates.
* The extraction gives one set of RC values for the slow and the fast
  corner, so the SS and FF parasitics of both levels are the same file.
* The indexer's timing views for the attention core leave out path
  exceptions with ``-through`` or ``-to`` (the scan outputs' false path and
  the clock-to-clock maximum delays), as the layout tool warns when it writes
  them.
* Release 1.1 was not rebuilt from its tag in this session; its tag and its
  files are unchanged.
