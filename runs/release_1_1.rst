Release 1.1
===========

Release 1.1 is the functional ECO of runs/eco1_record.rst on release 1.0's
layout. It was signed off from a clean checkout of commit 935b32b with
``make signoff SIGNOFF_ARGS=--record``, six flow threads, in 89 minutes.
That run rebuilt release 1.0's database (its final DEF identical byte for
byte to release 1.0's), ran release 1.0's sign-off and own checks, built
the ECO on that database, and ran the ECO's own checks and sign-off. Then
``signoff run signoff/cangw_eco1.toml --release`` ran in the same checkout
at commit 35e8e97, which adds only the run table's figures that the first
run recorded, with the shared lock in reach.

Verdicts
--------

``make signoff`` at 935b32b::

   SIGNOFF PASS cangw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cangw_eco1: 30 passed; not applicable: lock, rebuilt, levels, record

``signoff run signoff/cangw_eco1.toml --release`` at 35e8e97::

   SIGNOFF PASS cangw_eco1: 32 passed; not applicable: rebuilt, levels

with ``lock``, ``frozen``, ``goals``, ``faults`` and ``record`` among the
checks passed::

   PASS  lock         1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed, 80 s
   PASS  record       19 of 19 items passed

The lock is not applicable in the first run because the clean checkout
stood where the shared lock was not reachable; the release run compared it.
``record`` is not applicable in a run that writes runs/signoff.csv. The
kit's extra DRC rules are not part of either run (a release of over 10,000
cells leaves them out); runs/drc_full.rst gives their run.

Excerpts of the ECO's sign-off report of 935b32b::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 882 changes
   PASS  slack        60 of 60 items passed
   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 90 %, 18 of 20
   PASS  coverage     lines 97.283 %, branches 95.372 %
   PASS  power        33.93 mW on the run test=workload, mode func, corner slow_1p08V_125C
   PASS  ir           drop/VDD_SW 0.38741 %, drop/VDD_AON 0.026111 %, drop/VSS 0.22574 % (at most 1.6)
   PASS  gatesim      20 of 20 items passed
   PASS  faults       1 of 1 items passed
   figures: cells_added=1527 cells_removed=882 cells_resized=0 cells_moved=0 nets_rerouted=4564

Own checks
----------

Every own check of ``make signoff`` passed on both final layouts at
935b32b. On release 1.1's::

   all                          12637   11194  88.6%
   clock gating: PASS
   gate placement: PASS
   scan shift: PASS          (eight chains of 1,488 to 1,501 flops, one of 649)
   four-state reset: PASS
   sleep-wake: 167825 edges checked, 0 with an unknown output; 12142 switched flops and latches and 15 macros forced unknown
   sleep-wake: 181033 edges checked, 0 with an unknown output
   sleep-wake: PASS
   insertion: func slow, 12003 sinks (15 macros), 1.901 to 2.285 ns
   insertion delay: PASS    (every mode and corner)
   domain placement: PASS
   TM2.bR: PASS
   antenna diodes: PASS
   taps: PASS

``make mutant-proofs`` ran on release 1.0's RTL in the same run and
proved survivors 22 and 28 equal; both lie in files that the patch of
release 1.1 leaves unchanged, and survivor 22's proof compares the whole
block's scan outputs, which the patch does not touch.

Hand-off
--------

``make eco1-handoff`` in the same checkout built the views of release 1.1
and read them back (``handoff views: PASS``), each SPEF corner equal to the
ECO sign-off's parasitics (runs/handoff_spef.rst).

Rebuild with the worst-case run
-------------------------------

After the worst-case run was added (runs/worst_case.rst), a clean
checkout of 9129cf6 ran ``make signoff`` with six flow threads in 87 min
42 s, with the shared lock in reach::

   SIGNOFF PASS cangw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   worst case: PASS
   SIGNOFF PASS cangw_eco1: 32 passed; not applicable: rebuilt, levels

Every own check passed on both final layouts. The ECO's final DEF equals
that of 935b32b byte for byte, and the sign-off's slack figures are the
same: setup +0.381 ns (``func``, ``sleep``) and +1.762 ns (``shift``) at
the slow corner, hold +0.070 ns at the fast corner.

Open
----

One row stands in signoff/pending: ``bench-time`` (37.6 s for the ten runs
against the 30 s budget). The kit's extra DRC rules ran on release 1.1's
final layout with no marker (runs/drc_full.rst), so the row ``drc-full``
was taken off.
