make signoff 001: both levels from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit ``4a4bbbf``, with its own build
folder, from synthesis of both levels to each level's whole sign-off and the
project's checks. It took 42 minutes in all. The final DEF of the top was
byte for byte that of run indexer_014, and the flow's final figures of both
levels were the same. The GDS files differ only in their time stamps.

.. code-block:: text

   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN indexer (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults
   signoff: slice-scan-shift passed
   signoff: indexer-scan-shift passed
   signoff: slice-equiv-final passed
   signoff: indexer-equiv FAILED
   signoff: check-targets FAILED
   signoff: indexer-final-check passed
   signoff: reset-sim passed
   signoff: flat-timing FAILED
   signoff: 4 steps not passed

Both sign-off runs compared their figures with ``runs/signoff.csv`` and
matched. The target check fails on the sum of the static drops (3.884%
against 3%) and flat timing on the 2.4 ps hold miss at ``scan_out[16]``, as
``signoff/pending`` states.

The project's own equivalence run of the final top ended inconclusive after
its 900 s budget:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be core_rst_n=0 ... ladder left out: no stage is read.
   stage read: in/stages/read.v:6650: instance u_slice0 (tsi_slice) in module tsi_indexer:
   tsi_slice is defined nowhere

The synthesis stages that guide the proof instantiate the slices, which the
job does not define, so the proof ran without them, and one golden register
found no partner. Sign-off's own ``equiv`` and ``rtl`` checks passed on the
same netlist. The job was not given the slices' boxes for its stages or the
reset, and was not run again.
