Release run 004: release 1.3
============================

Release 1.3 is commit ``15ba00d``, tagged ``v1.3``. A clean clone of that
commit, beside the specification's lock, ran ``make signoff``, then ``make
handoff`` and ``make context-check``, with ``build/`` a link to an empty
folder. It carries the layouts of runs slice_011 and indexer_019: both DEFs
equal those of the development tree byte for byte, and both GDS files differ
from them only in the date fields of the library and structure headers
(1,176 and 1,374 bytes, all in BGNLIB and BGNSTR records).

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
(TARGETS PASS), indexer-final-check, reset-sim, flat-timing (FLAT PASS, the
same ``ports.txt`` as flat run flat_008), slice-trial-eco and
indexer-trial-eco.

.. list-table:: Step times (clean clone, 8 threads, with DRC draws and a trial ECO's sign-off on the machine)
   :header-rows: 1

   * - Step
     - Time
   * - slice and top flows, synthesis to GDS, then the slice's whole
       sign-off with ``--release``
     - 25 min (started 21:17:40, sign-off ended 21:42:37)
   * - top whole sign-off, ``--release``
     - 42 min (ended 22:24:41), of which DRC 2,519 s
   * - project steps
     - 3 min 23 s
   * - ``make signoff`` in all
     - 4,224 s (70 min 24 s)
   * - ``make handoff``
     - 47 s
   * - ``make context-check``
     - 3 s

Failed attempts
---------------

- A clean clone of commit ``1736b4a`` stopped in the top's clock tree step
  ("scan_in[16] ends at _01226_, which reaches scan_out[16] through no
  buffer"): the working tree held the chain walk's deeper bound and the
  commit did not. Commit ``5fb2d06`` adds it.
- A clean clone of ``5fb2d06`` built the slice to the same DEF as run
  slice_010; its top build was stopped to leave the machine to sign-off runs.
- A clean clone of ``405ffb7`` (layouts of slice_011 and indexer_019) ended
  ``make signoff`` with SIGNOFF PASS at both levels and two failed steps,
  slice-scan-shift and indexer-scan-shift: "chain 0 on core_clk FAIL length
  2007, 241 of 2507 bits wrong, 1993 flops in the netlist trace". The test
  counted the spare flops, which stay off the chains, into the expected
  chain lengths (28 in the slice, 94 at the top). Commit ``15ba00d`` counts
  them apart; on the same netlists every chain then shifted (SCAN PASS). Its
  ``make handoff`` and ``make context-check`` had also passed.

DRC draws (finding F4)
----------------------

Sign-off's DRC reads a sample of 10 um windows. Two further samples were
drawn at each level with ``signoff run signoff/NAME.toml --only drc --seed
N``, each with its own ``--out``, on the layouts of the development tree,
which are those of the release. ``scripts/drc_windows.py`` counts the
windows that each run read from the window layouts that sign-off leaves in
its folder.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Seed
     - Windows read
     - Not read by an earlier row
     - Verdict, markers judged
     - Time
   * - slice, release run
     - default
     - 42 of 210
     - 42
     - pass, 0
     - 360 s
   * - slice, ``build/so_drc_slice_s1``
     - 1
     - 42
     - 25
     - pass, 0
     - 8 min 48 s
   * - slice, ``build/so_drc_slice_s2``
     - 2
     - 42
     - 15
     - pass, 0
     - 8 min 24 s
   * - top, release run
     - default
     - 404 of 2,016
     - 404
     - pass, 0
     - 2,519 s
   * - top, ``build/so_drc_indexer_s1``
     - 1
     - 403
     - 219
     - pass, 0
     - 108 min
   * - top, ``build/so_drc_indexer_s2``
     - 2
     - 403
     - 169
     - pass, 0
     - 90 min

Sign-off states 404 windows for each top draw; the counting script places
two of one draw's windows in one grid cell, so it counts 403. Every draw
passed with no judged marker; the markers that stock cells also break (about
20,500 in the slice and 410,000 at the top) are not judged by sign-off.

Over the three runs, 82 of the slice's 210 windows and 792 of the top's 2,016
were read. 128 windows of the slice and 1,224 of the top were read by no run
and are unchecked. The trial ECO's sign-off on the top (eco_indexer_002)
drew the default windows again.

Not run or not checked
----------------------

- The release 1.2 tag was not rebuilt in this session. The tags ``v1.0`` to
  ``v1.2`` were missing from this repository and were set again on the
  commits that runs release_001 to release_003 name.
- The top's logic power (18.19 mW) is over release 1.1's 17.17 mW, which
  release 1.2 met; the slice's skew (36.7 ps against 18.0 ps) and the top's
  mean latency (462.1 ps against 400 ps) stay missed as in release 1.2
  (``runs/indexer_019.rst``, ``runs/slice_011.rst``).
- DRC windows that no draw read, above.
