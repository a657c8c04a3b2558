Release run 005: release 1.3.1
==============================

Release 1.3.1 is commit ``fc534b7``, tagged ``v1.3.1``. It is release 1.3
(commit ``15ba00d``, ``runs/release_004.rst``) with the top's logic power
brought back under release 1.1's 17.17 mW (``runs/indexer_020.rst``). A clean
clone of that commit, beside the specification's lock, ran ``make signoff``,
then ``make handoff`` and ``make context-check``, with ``build/`` a link to
an empty folder. It carries the layouts of runs slice_011 and indexer_020:
both DEFs equal those of the development tree byte for byte, and both GDS
files differ from them only in the date fields of the library and structure
headers (1,176 and 1,356 bytes, all in BGNLIB and BGNSTR records).

Verdicts
--------

::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS indexer: 31 passed; not applicable: frozen, antenna, faults
    signoff: 0 steps not passed
    HANDOFF PASS (44 views)
    CONTEXT PASS (tolerance 10.0 ps)

Every project step of ``make signoff`` passed: slice-scan-shift,
indexer-scan-shift, slice-equiv-final, indexer-equiv, check-targets
(TARGETS PASS), indexer-final-check (every chain, and the pool at its
targets), reset-sim, flat-timing (FLAT PASS, written to
``runs/flat_009_ports.txt``, flat run flat_009), slice-trial-eco and
indexer-trial-eco. The slice's sign-off figures equal those of release 1.3
(setup +52.1 ps, hold +9.3 ps, 68.75 mW).

.. list-table:: Top figures (sign-off and flat run flat_009)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - top logic power at SS (under 17.17 mW)
     - 18.19 mW
     - 16.64 mW (272.64 mW less 256 mW)
   * - top setup, hold (sign-off)
     - +90.4 ps, +8.6 ps
     - +78.3 ps, +8.3 ps
   * - whole design, flat: setup at SS, hold at FF
     - +90.4 ps, +8.6 ps (flat_008)
     - +78.2 ps, +8.3 ps
   * - top's share, ``result_*`` (610 ps), ``drain_*`` and ``stall`` (444.5 ps)
     - 579.2, 424.5, 366.0 ps
     - 538.2, 380.0, 286.3 ps
   * - top's share, other groups (444.5 ps)
     - 257.5 to 357.7 ps
     - 270.1 to 365.2 ps
   * - top's mean clock latency at SS and FF
     - 462.1, 304.0 ps
     - 435.2, 289.1 ps
   * - each slice's mean less the top's, SS and FF (within 10 ps)
     - -2.8 to +7.5, -2.1 to +7.0 ps
     - -3.1 to +4.9, -7.9 to +4.3 ps
   * - hold buffers, whole design (at most 31,500)
     - 27,911
     - 26,712
   * - SLVT share of the top's cells (at most 25%)
     - 19.7%
     - 9.7%
   * - static IR drop at SS, top and in all
     - 2.078%, 2.549%
     - 2.077%, 2.547%

.. list-table:: Step times (clean clone, 8 threads, with a trial ECO's sign-off and two DRC draws on the machine)
   :header-rows: 1

   * - Step
     - Time
   * - slice and top flows, synthesis to GDS
     - 20 min (started 03:14:42, top GDS 03:34:46)
   * - slice whole sign-off, ``--release``
     - 10 min 42 s (ended 03:45:28)
   * - top whole sign-off, ``--release``
     - 65 min 48 s (ended 04:51:16), of which DRC 3,941 s
   * - project steps
     - 5 min 31 s
   * - ``make signoff`` in all
     - 6,125 s (102 min 5 s)
   * - ``make handoff``
     - 87 s
   * - ``make context-check``
     - 4 s

DRC draws (finding F4)
----------------------

The slice's layout is that of release 1.3, byte for byte in its DEF, so its
two further draws (``runs/release_004.rst``: 82 of 210 windows read over the
three runs, 128 unchecked) stand for it. The top's layout is new. Its release
run drew the default 404 of 2,016 windows and passed with no judged marker.
Two first draws on the development tree's top (``--seed 1`` and ``--seed 2``
at ``-j 3``) were stopped unfinished, at 137 and 93 of their 404 windows, to
leave the machine to the trial; they gave no verdict and are not counted.

Both draws were then run again to the end on the development tree, whose top
DEF equals the release's byte for byte, each with its own ``--out`` and side
by side (a CI dry run of 13 minutes shared the machine with them)::

    signoff run signoff/indexer.toml --only drc --seed 1 -j 8 --out build/so_drc_indexer_s1
    signoff run signoff/indexer.toml --only drc --seed 2 -j 4 --out build/so_drc_indexer_s2

``scripts/drc_windows.py 559.872 350.46`` on the release run's folder and the
two draws' folders counted the windows that each read:

.. list-table::
   :header-rows: 1

   * - Top run
     - Seed
     - Windows read
     - Not read by an earlier row
     - Verdict, markers judged
     - Markers not judged (rules)
     - Time
   * - release run
     - default
     - 404 of 2,016
     - 404
     - pass, 0
     - 410,076 (17)
     - 3,941 s
   * - ``build/so_drc_indexer_s1``
     - 1
     - 403
     - 220
     - pass, 0
     - 407,052 (17)
     - 4,109 s
   * - ``build/so_drc_indexer_s2``
     - 2
     - 403
     - 168
     - pass, 0
     - 409,785 (16)
     - 7,120 s

The first draw ended as follows, the second in the same words with its own
figures (the list of checks not run is cut short here)::

    PASS  drc          3 of 3 items passed, 4109 s
            note: the deck ran on 404 of the die's 2016 windows; --seed draws others
            note: 407052 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL indexer (not signed off): 1 passed; not run: lock, design, ...

Sign-off states 404 windows for each draw; the counting script places two of
one draw's windows in one grid cell, so it counts 403. The markers that sign-off
does not judge lie in rules that stock cells break too. Over the three runs,
792 of the top's 2,016 windows were read, the same count as on release 1.3's
top, and 1,224 windows were read by no run and are unchecked.

Release 1.2 from its tag
------------------------

A clean clone of ``v1.2`` (commit ``9226a0d``) built both levels to GDS
(``make slice``, ``make indexer-gds``) without a fault, and its top's
``signoff run --only power`` read 273.00 mW: 17.00 mW of logic, with clock,
sequential, combinational and leakage power of 4.68, 7.38, 4.94 and 1.43 mW,
the figures of ``runs/indexer_017.rst``. Its whole sign-off was not run again.

Failed attempts
---------------

- A clean clone of commit ``efb6455`` was started and stopped within minutes:
  ``runs/signoff.csv`` still held release 1.3's figures, which the new top's
  record check would have compared.
- The first build of the changed top (commit ``efb6455``) left three modules
  without flops beside registers, which the pool check, as since extended,
  fails (``runs/indexer_020.rst``).

Timing views, one session a corner
----------------------------------

Each corner's timing view of both levels is written in a session that loads
that corner alone (``flow/slice.mk``, ``scripts/handoff.mk``), since with
several corners loaded a fast view can take the slow corner's
clock-to-output and hide hold misses at the top. The views of this release
were read for it: the first entry of the clock-to-output table of the
slice's ``drain_valid`` is 293.3 ps in the slow view and 170.5 ps in the
fast one, and of the indexer's ``apb_pready`` 177.0 ps and 103.8 ps.

Open after this release
-----------------------

- DRC windows that no run read: 128 of the slice's 210 and 1,224 of the
  top's 2,016, above.
- The slice's clock skew (36.7 ps against 18.0 ps) and the top's mean clock
  latency (435.2 ps against 400 ps), missed as in release 1.2.
- The threshold recovery spends setup slack that a later metal-only fix may
  want (``runs/eco_indexer_003.rst``).
- The ECO stage's router moved one segment of a neighbouring net at the top
  (``runs/eco_indexer_003.rst``), where only the nets whose pins changed
  should be routed again. Commit ``8d2ffef``, after this release, holds the
  other nets (runs eco_slice_003 and eco_indexer_004).
