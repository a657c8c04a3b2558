Release run 004: release 1.3, not completed
===========================================

A clean clone of commit ``1736b4a`` ran ``make signoff``. It stopped in the
top's clock tree step:

::

    Error: cts.tcl, 46 scan order: scan_in[16] ends at _01226_, which reaches scan_out[16] through no buffer
    make: *** [Makefile:47: signoff] Error 2

The working tree that built runs slice_010 and indexer_018 held the chain
walk's deeper bound, and the commit did not. Commit ``5fb2d06`` adds it. A
second clean clone of ``5fb2d06`` built the slice to the same ``final.def``
as run slice_010 (``cmp`` found no difference). Its top build was stopped in
global route to leave the machine to the sign-off runs, so release 1.3 is not
recorded, not signed off on a clean checkout and not tagged. ``make
handoff`` was not run on it.

DRC draws
---------

Further DRC samples were drawn on the layouts of slice_010 and indexer_018
with ``signoff run --only drc --seed N``, each with its own ``--out``.
``scripts/drc_windows.py`` counts the windows that each run read, from the
window layouts that sign-off leaves in its folder.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Windows read
     - New windows
     - Markers judged
   * - slice, whole run
     - 42 of 210
     - 42
     - 0
   * - slice, seed 1
     - 42
     - 26
     - 0
   * - slice, seed 2
     - 42
     - 15
     - 0
   * - top, whole run
     - 404 of 2,016
     - 404
     - 0
   * - top, seed 1
     - SEED1_TOP
     - 
     - 

The three slice runs read 83 of its 210 windows; 127 windows of the slice
were read by no run and are unchecked. TOP_UNCHECKED A second seed at the
top was not run in this session.
