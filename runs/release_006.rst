Release run 006: release 1.3.2
==============================

Release 1.3.2 is commit ``8296f4d``, tagged ``v1.3.2``. It is release 1.3.1
(commit ``fc534b7``, ``runs/release_005.rst``) with the metal-only ECO stage
that holds every other routed net fixed while the detailed router works
(commit ``8d2ffef``), so that both trial ECOs reroute only the nets whose pins
changed. The RTL, the constraints and the base layouts are those of release
1.3.1. A clean clone of the commit, beside the specification's lock, ran
``make signoff``, then ``make handoff`` and ``make context-check``, with
``build/`` a link to an empty folder, at 8 threads.

Verdicts
--------

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS indexer: 31 passed; not applicable: frozen, antenna, faults
    signoff: 0 steps not passed
    HANDOFF PASS (44 views)
    CONTEXT PASS (tolerance 10.0 ps)

Every project step of ``make signoff`` passed: slice-scan-shift,
indexer-scan-shift, slice-equiv-final, indexer-equiv, check-targets,
indexer-final-check, reset-sim, flat-timing (flat run flat_012),
slice-trial-eco and indexer-trial-eco.

What the run rebuilt
--------------------

The files were compared with those of the development tree, which hold the
layouts of release 1.3.1 and the trial ECOs of runs eco_slice_003 and
eco_indexer_004 (``scripts/gds_compare.py`` for the GDS files, which fails
on any difference outside the date fields of the BGNLIB and BGNSTR records;
it was seen to fail on a copy of the slice's GDS with one byte changed):

.. list-table::
   :header-rows: 1

   * - File
     - Against the development tree
   * - slice and top ``final.def``
     - equal byte for byte (and so equal to release 1.3.1's)
   * - slice and top ``final.gds``
     - differ in 1,176 and 1,356 bytes, all in BGNLIB and BGNSTR dates
   * - slice trial ``eco.def``, ``eco.v``
     - equal byte for byte to those signed off in run eco_slice_003
   * - top trial ``eco.def``, ``eco.v``
     - equal byte for byte to those signed off in run eco_indexer_004
   * - both trials' ``eco.gds``
     - differ in 1,176 and 1,356 bytes, all in BGNLIB and BGNSTR dates

The trials' sign-off runs (eco_slice_003, 22 of 22 items passed, and
eco_indexer_004, 22 of 22) and the slice trial's flat run (flat_011)
therefore stand for this release's trial layouts; they were not run again
on the clean clone. The slice trial's stage took 13 s and the top's 27 s
(``eco.time``).

Both levels' sign-off figures equal those of release 1.3.1 in every field of
``report.json`` except the RTL simulation's time: slice setup +52.1 ps, hold
+9.3 ps, 68.75 mW; top setup +78.3 ps, hold +8.3 ps, 272.64 mW, mean clock
latency 435.2 ps at SS, IR drop 2.077%. The flat-timing step (flat run
flat_012) wrote a port table equal to ``runs/flat_009_ports.txt`` line for
line, and ``make context-check`` printed the same rows as run context_003.
The hand-off manifest differs from release 1.3.1's only in the checksums of
the two GDS files and the four parasitic files, whose headers carry the date
of writing; every other view has the same checksum.

.. list-table:: Step times (clean clone, 8 threads, with two DRC draws of 3 threads each on the machine)
   :header-rows: 1

   * - Step
     - Time
   * - slice and top flows, synthesis to GDS
     - 20 min 15 s (started 14:29:34, top GDS 14:49:49)
   * - slice whole sign-off, ``--release``
     - 9 min 50 s (ended 14:59:39), of which DRC 579 s
   * - top whole sign-off, ``--release``
     - 73 min 7 s (ended 16:12:46), of which DRC 4,380 s and LVS 1,340 s
   * - project steps
     - 5 min 48 s
   * - ``make signoff`` in all
     - 6,540 s (109 min)
   * - ``make handoff``
     - 65 s
   * - ``make context-check``
     - 3 s

DRC draws (finding F4)
----------------------

Both layouts are those of release 1.3.1, byte for byte in their DEFs, and the
release run's DRC read the same default windows as before (404 of the top's
2,016, 42 of the slice's 210), all passing with no judged marker. The top's
two further draws (``--seed 1`` and ``--seed 2``, ``runs/release_005.rst``)
stand: 792 of 2,016 windows read over the three runs.

The slice's draws of release 1.3 had left no window layouts to count from,
so seeds 1 and 2 were drawn again on the development tree's slice, and four
more seeds after them, each with its own ``--out``, at ``-j 3``, two at a
time beside the release run::

    signoff run signoff/slice.toml --only drc --seed N -j 3 --out build/so_drc_slice_sN

``scripts/drc_windows.py 131.22 143.64`` on the release run's folder and the
six draws' folders counted the windows read:

.. list-table::
   :header-rows: 1

   * - Slice run
     - Seed
     - Windows read
     - Not read by an earlier row
     - Verdict, markers judged
     - Markers not judged (rules)
     - Time
   * - release run
     - default
     - 42 of 210
     - 42
     - pass, 0
     - 20,474 (13)
     - 579 s
   * - ``build/so_drc_slice_s1``
     - 1
     - 42
     - 25
     - pass, 0
     - 20,625 (12)
     - 1,461 s
   * - ``build/so_drc_slice_s2``
     - 2
     - 42
     - 15
     - pass, 0
     - 21,004 (13)
     - 1,507 s
   * - ``build/so_drc_slice_s3``
     - 3
     - 42
     - 9
     - pass, 0
     - 21,384 (12)
     - 1,104 s
   * - ``build/so_drc_slice_s4``
     - 4
     - 42
     - 4
     - pass, 0
     - 21,134 (13)
     - 1,086 s
   * - ``build/so_drc_slice_s5``
     - 5
     - 42
     - 3
     - pass, 0
     - 21,109 (13)
     - 1,500 s
   * - ``build/so_drc_slice_s6``
     - 6
     - 42
     - 7
     - pass, 0
     - 21,858 (12)
     - 1,478 s

Seeds 1 and 2 read the same counts of new windows as in release 1.3
(``runs/release_004.rst``: 25 and 15). Each draw ends in ``PASS drc 3 of 3
items passed`` and SIGNOFF PARTIAL with every other item not run. Over the
seven runs, 105 of the slice's 210 windows were read, and 105 were read by no
run and are unchecked. Later seeds added few new windows (3 to 9 each), so
more draws were not run; how sign-off chooses its windows was not read.

Two more top draws, ``--seed 3`` and ``--seed 4``, ran to the end on the
development tree's top (whose DEF equals the release's), side by side at
``-j 4``, each with its own ``--out``, after the release run::

    signoff run signoff/indexer.toml --only drc --seed N -j 4 --out build/so_drc_indexer_sN

.. list-table::
   :header-rows: 1

   * - Top run
     - Seed
     - Windows read
     - Not read by an earlier row
     - Verdict, markers judged
     - Markers not judged (rules)
     - Time
   * - release run (this release)
     - default
     - 404 of 2,016
     - 404
     - pass, 0
     - 410,076 (17)
     - 4,380 s
   * - ``build/so_drc_indexer_s1`` (release 1.3.1)
     - 1
     - 403
     - 220
     - pass, 0
     - 407,052 (17)
     - 4,109 s
   * - ``build/so_drc_indexer_s2`` (release 1.3.1)
     - 2
     - 403
     - 168
     - pass, 0
     - 409,785 (16)
     - 7,120 s
   * - ``build/so_drc_indexer_s3``
     - 3
     - 404
     - 127
     - pass, 0
     - 410,836 (17)
     - 8,057 s
   * - ``build/so_drc_indexer_s4``
     - 4
     - 404
     - 117
     - pass, 0
     - 412,671 (16)
     - 8,047 s

The two new draws shared the machine with two probes and a CI dry run for
part of their time. ``scripts/drc_windows.py 559.872 350.46`` on the five
folders, in the order above, counts 1,036 of the top's 2,016 windows read;
980 were read by no run and are unchecked. Sign-off states 404 windows for
each draw; for seeds 1 and 2 the script places two windows in one grid cell
and counts 403 (``runs/release_005.rst``).

Open after this release
-----------------------

- DRC windows that no run read: 105 of the slice's 210 and 980 of the top's
  2,016, above.
- The slice's clock skew (36.7 ps against 18.0 ps) and the top's mean clock
  latency (435.2 ps against 400 ps), missed as in release 1.2.
- The threshold recovery spends setup slack that a later metal-only fix may
  want. The flow's own report of the top trial reads -42.2 ps where sign-off
  reads +80.2 ps; by the libraries' tables alone the flow reads +80.9 ps
  (``runs/eco_indexer_004.rst``).
