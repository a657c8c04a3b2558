Context run 001: the indexer views against flat timing
======================================================

The indexer's Liberty views are written by ``write_timing_model``, which
leaves out every path exception with ``-through`` or ``-to`` (the tool warns
``write_timing_model leaves out path exceptions with -through or -to``). The
constraints that the attention core must read beside the views are now
committed as ``constraints/indexer_context_func.sdc`` and
``constraints/indexer_context_shift.sdc``, and ``make handoff`` ships them as
``indexer/tsi_indexer_context_*.sdc``. ``make context-check`` times a wrapper
that holds the view, with the indexer's own budgets, drivers and loads and
then the context file, and compares every top port with flat timing.

All runs used a copy of the release 1.2 layouts (slice_009, indexer_017),
their sign-off parasitics and the release views, taken into ``build/ctx/base``
first. The indexer views written again from that copy by ``make
handoff-views`` equal the release views byte for byte.

What ran
--------

.. code-block:: text

   make flat-timing THREADS=4 FLAT_BUILD=build/ctx/flat \
       FLAT_SLICE_NETLIST=build/ctx/base/signoff/slice/layout/final.v \
       FLAT_SLICE_PARASITICS=build/ctx/base/signoff/slice/parasitics \
       FLAT_TOP_NETLIST=build/ctx/base/signoff/indexer/layout/final.v \
       FLAT_TOP_PARASITICS=build/ctx/base/signoff/indexer/parasitics
   make handoff-views THREADS=4 HANDOFF_BUILD=build/ctx/handoff \
       SLICE_BUILD=build/ctx/base/slice INDEXER_BUILD=build/ctx/base/indexer \
       SIGNOFF_BUILD=build/ctx/base/signoff FLAT_BUILD=build/ctx/flat \
       SLICE_VIEWS=build/ctx/base/slice/abstract
   make context-check THREADS=4 HANDOFF_BUILD=build/ctx/handoff CONTEXT_BUILD=build/ctx/check

Flat timing ended with ``FLAT PASS`` and wrote the new per port files
(``*_top_ports.tsv``). Its other outputs are unchanged: the four ``.tsv``
files, ``summary.txt`` and ``ports.txt`` equal those of the release run. The
hand-off ended with ``HANDOFF PASS (44 views)``, the context files and the
per port files included. Each context session takes under a second.

Three points decided the shape of the check:

- The flat run counts every budget from the register nearest the mean
  arrival, with that register's own early and late arrival. The wrapper has no
  registers, so a virtual clock per domain carries those two arrivals as its
  source latency. With the mean alone the data ports scattered by up to
  39 ps.
- The flat run also credits the clock path that this register shares with
  the port's register. At SS the core reference sits in ``u_slice4``, at FF
  at the top, so the credit reached 47 ps at ``scan_out[9]`` (SS) and 22 ps
  at every ``index_*`` output (FF). The flat per port files now give that
  credit, and the check takes it off before comparing.
- A first context file took the views out of the reader's 5% derates. The
  outputs then read 24 ps optimistic at SS, so the views' delay arcs carry no
  derate of their own, and the context files leave the derates alone.

Result on the release views
---------------------------

The check fails on the release 1.2 views: ``CONTEXT FAIL (3402 failures,
tolerance 10.0 ps)``. Every difference beyond the listed ones is pessimistic.

.. code-block:: text

   mode  corner check difference  port                     flat      views
   func  SS     setup      -87.9  index_count[1]         248.97     161.10
   func  SS     hold      -325.7  scan_out[6]            669.17     343.50
   func  FF     setup      -50.2  index_ready            263.70     213.50
   func  FF     hold      -181.7  scan_out[6]            346.52     164.80
   shift SS     setup     -200.8  scan_out[3]           5441.77    5241.00
   shift SS     hold      -325.7  scan_out[6]            669.17     343.50
   shift FF     setup     -110.0  scan_out[3]           5687.02    5577.00
   shift FF     hold      -181.7  scan_out[6]            346.52     164.80

The views are written in a session that reads the top's database with the
slices as their own views. For ``query_vector[5]`` that session gives a data
path 24.5 ps longer than the flat run on the same SPEF, with an 11.5 ps wire
delay into the register's D pin where flat timing has 0.1 ps. The slices'
views add the rest at the ports that reach a slice (``index_ready``) and at
the scan chains. As a trial, views were written with ``write_timing_model``
from the flat session itself (both netlists, sign-off SPEF of each slice,
the functional constraints without drivers). With them the check passes:

.. code-block:: text

   make context-check THREADS=4 HANDOFF_BUILD=build/ctx/handoff \
       CONTEXT_VIEWS=build/ctx/exp_handoff/indexer CONTEXT_BUILD=build/ctx/check_flatviews

.. list-table:: Worst difference at a port not listed, views less flat, in ps
   :header-rows: 1

   * - Mode and corner
     - Check
     - Release views
     - Views from the flat netlists
   * - func SS
     - setup
     - -87.9 (``index_count[1]``)
     - -1.8 (``query_vector[102]``)
   * - func SS
     - hold
     - -325.7 (``scan_out[6]``)
     - +2.5 (``scan_in[3]``)
   * - func FF
     - setup
     - -50.2 (``index_ready``)
     - -2.2 (``index_ready``)
   * - func FF
     - hold
     - -181.7 (``scan_out[6]``)
     - +2.3 (``scan_in[3]``)
   * - shift SS
     - setup
     - -200.8 (``scan_out[3]``)
     - -2.0 (``key_data[121]``)
   * - shift SS
     - hold
     - -325.7 (``scan_out[6]``)
     - +2.5 (``scan_in[3]``)
   * - shift FF
     - setup
     - -110.0 (``scan_out[3]``)
     - -3.0 (``index_ready``)
   * - shift FF
     - hold
     - -181.7 (``scan_out[6]``)
     - +2.3 (``scan_in[3]``)

The listed differences, which no context file can remove, are 42 rows in
both runs:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Difference
     - Cause
   * - ``apb_rst_n`` setup
     - func
     - +80.9 ps at SS, +54.3 ps at FF
     - the synchronizer's clock latency is folded into the view's setup arc,
       which ``-ignore_clock_latency`` can't remove
   * - ``apb_rst_n``, ``core_rst_n`` setup
     - shift
     - +266 to +626 ps
     - the functional views lack the ``test_mode`` bypass from the raw resets
       to the registers
   * - ``scan_in[0:17]`` setup
     - shift
     - untimed in the views
     - the functional constraints drop this setup check, so the views have no
       arc

Check on a bad input
--------------------

The functional context file without its line ``set_false_path -setup
-through [get_pins $indexer/scan_out[*]]``, with the views from the flat
netlists:

.. code-block:: text

   make context-check THREADS=4 HANDOFF_BUILD=build/ctx/handoff \
       CONTEXT_VIEWS=build/ctx/exp_handoff/indexer CONTEXT_SDC_DIR=build/ctx/bad_sdc \
       CONTEXT_BUILD=build/ctx/check_bad

   context: FAIL func_SS scan_out[2] setup: views -105.50 ps, flat none ps
   context: FAIL func_SS scan_out[6] setup: views -495.50 ps, flat none ps
   context: FAIL func_SS scan_out[7] setup: views -499.10 ps, flat none ps
   CONTEXT FAIL (36 failures, tolerance 10.0 ps)

The make target exits 2. Without the false path the attention core would see
setup misses of up to 499 ps at the scan outputs in the functional mode. A
first run, in which every session stopped on a script error, ended with
``context: FAIL context: no results .../func_SS.tsv`` for all four sessions
and ``CONTEXT FAIL (4 failures, tolerance 10.0 ps)``.

Not done or unchecked
---------------------

- The release views still fail the check. Writing them from the flat netlists
  (the trial script is ``build/ctx/exp_flatview/flat_view.tcl``) changes
  ``flow/indexer/views.tcl`` and the ``handoff`` recipe, and was not made.
- The typical view has no flat run to compare with and was not checked.
- The views are functional only. No shift mode view was written, so the
  shift mode differences above stay listed.
- The guard against a view of the wrong corner (the library's name must be
  ``tsi_indexer_slow`` at SS and ``tsi_indexer_fast`` at FF) was not run on a
  bad input.

Views written from flat timing
------------------------------

``flow/indexer/views.tcl`` now writes each corner's view from a flat session
(both final netlists, the top's sign-off SPEF and each slice's at its
instance), and ``flow/indexer/views_lef.tcl`` the outline. On the same
release 1.2 copy (``make handoff-views`` into ``build/ctx/handoff2``, then
``make context-check``), every port lies within 3.0 ps of flat timing but for
the 42 listed rows:

::

    func  SS     setup       -1.8  query_vector[102]      226.10     224.30
    func  FF     setup       -2.2  index_ready            263.70     261.50
    shift FF     setup       -3.0  index_ready           5730.00    5727.00
    shift SS     hold         2.5  scan_in[3]             149.60     152.10
    CONTEXT PASS (tolerance 10.0 ps)

The check was not run again on the layouts with the spare pool in this
session; ``make handoff`` and ``make context-check`` on them remain to do.
