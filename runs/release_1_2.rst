Release 1.2
===========

Release 1.2 lays release 1.1's function out again with spare cells and
decap cells (runs/r12_layout.rst). A clean checkout of commit 10fa2fa ran
``make signoff SIGNOFF_ARGS=--record`` with six flow threads in 75 min
21 s, beside the full DRC run of the same layout on six more threads.
That run rebuilt release 1.0's placement for its pins, built release 1.2
in build/r12, ran the own checks, the mutant proofs and the worst-case
runs, then the sign-off and the droop estimate. ``signoff run
signoff/cangw_r12.toml --release`` then ran in the same checkout at
892662c, which adds the figures that the first run recorded and the
records, with the shared lock in reach.

Verdicts
--------

``make signoff`` at 10fa2fa::

   SIGNOFF PASS cangw_r12: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``signoff run signoff/cangw_r12.toml --release`` at 892662c::

   SIGNOFF PASS cangw_r12: 31 passed; not applicable: rebuilt, levels, faults

with ``lock``, ``frozen``, ``goals`` and ``record`` among the checks
passed::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 456 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The lock is not applicable in the first run because the clean checkout
stood where the shared lock was not reachable, and ``record`` is not
applicable in a run that writes runs/signoff.csv. The release run took
53 min beside the hand-off and a run of ``.ci/run``.

Excerpts of the sign-off report of 10fa2fa::

   PASS  frozen       4 of 4 items passed, 571 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  rtl          7 of 7 items passed, 3276 s
   PASS  slack        60 of 60 items passed, 1270 s
   PASS  ir           drop/VDD_SW 0.39028 %, drop/VDD_AON 0.035648 %, drop/VSS 0.22398 % (at most 1.6)
   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 90 %, 18 of 20
   PASS  coverage     lines 97.283 %, branches 95.372 %
   figures: power_mw=37.405 setup_slack_ns=0.36446 hold_slack_ns=0.10744 wire_length_um=7.5484e+06

The frozen table holds release 1.1's ports, pins, pin order and outline,
taken from release 1.0's placed layout. The structure, equivalence and
RTL checks pass with the spare cells in the netlist, none listed: their
outputs reach no port or register in function.

Own checks
----------

Every own check of ``make signoff`` passed on the final layout but the
droop estimate::

   all                          13072   11194  85.6%
   clock gating: PASS
   gate placement: PASS
   scan shift: PASS          (eight chains of 1,543 to 1,550 flops, one of 679)
   four-state reset: PASS
   sleep-wake: 167825 edges checked, 0 with an unknown output
   sleep-wake: 181033 edges checked, 0 with an unknown output
   sleep-wake: PASS
   insertion: func slow, 12408 sinks (15 macros), 1.868 to 2.299 ns
   insertion delay: PASS    (every mode and corner)
   domain placement: PASS
   TM2.bR: PASS
   antenna diodes: PASS
   taps: PASS
   mutant proofs: PASS
   worst case: PASS         (longest record wait 626, 634 and 837 cycles, limit 900)
   rail VDD_SW: 36.74 mW, 255.1 pC a cycle; decap 3416.3 pF, idle 1329.4 pF, grid 73.0 pF; droop 52.9 mV: PASS
   rail VDD_AON: 0.67 mW, 4.6 pC a cycle; decap 197.4 pF, idle 57.4 pF, grid 3.5 pF; droop 17.9 mV: PASS
   rail VSS (both rails): 37.40 mW, 259.8 pC a cycle; decap 3613.7 pF, idle 1386.9 pF, grid 76.5 pF; droop 51.2 mV: PASS
   worst tile VDD_SW: (1, 0) at x 883 to 1756 um, y 11 to 884 um, 93.16 pC on 1023.2 pF, 91.0 mV
   failing tiles: VDD_SW 2 of 6, VDD_AON 0 of 3, VSS 2 of 6
   droop: FAIL

The droop estimate fails on two tiles of the switched rail
(``droop-tile`` in signoff/pending). On a copy of the final layout with
the decap cells of tile (2, 0) taken out, ``make droop-bad-input`` gave::

   droop-bad-input: 25965 decap cells taken out of tile 2, 0
   rail VDD_SW: 36.73 mW, 255.1 pC a cycle; decap 2695.5 pF, idle 1329.4 pF, grid 73.0 pF; droop 62.3 mV: FAIL
   worst tile VDD_SW: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 30.67 pC on 244.9 pF, 125.2 mV
   failing tiles: VDD_SW 3 of 6, VDD_AON 0 of 3, VSS 3 of 6
   FAIL: cannot place 25965 instances of the power table, none in the layout: DECAP_10, DECAP_100, DECAP_1000, DECAP_1001, DECAP_1002
   droop: FAIL
   droop-bad-input: the check fails, as it must

Tile (2, 0) reads 31.8 mV on the final layout and 125.2 mV without its
decap cells. The check also fails because the power table names cells
that the copy no longer holds, which it does for any power table that
does not belong to its layout.

Release 1.1 against release 1.2
-------------------------------

================================ ================= =================
Figure                           Release 1.1       Release 1.2
================================ ================= =================
setup, slow corner (func)        +0.381 ns         +0.364 ns
setup, slow corner (shift)       +1.762 ns         +2.320 ns
hold, worst                      +0.070 ns         +0.107 ns
insertion delay, slow            1.901 to 2.285 ns 1.868 to 2.299 ns
static drop ``VDD_SW``           0.39% (4.18 mV)   0.39% (4.22 mV)
static drop ``VDD_AON``          0.03% (0.28 mV)   0.04% (0.39 mV)
static drop ``VSS``              0.23% (2.44 mV)   0.22% (2.42 mV)
power, slow corner               33.93 mW          37.40 mW
decap cells                      none              125,952, 21.1 uW
decap on ``VDD_SW``, ``VDD_AON`` none              3,416 pF, 197 pF
droop ``VDD_SW``, worst tile     168.2, 262.5 mV   52.9, 91.0 mV
spare cells, tie cells           none              2,310, 870
placed cells                     101,460           103,007
cell area                        1,611,780 um2     1,657,407 um2
registers, behind a gate         12,637, 88.6%     13,072, 85.6%
wire length                      7.57 m            7.55 m
utilization at start             53.6% (release    53.4% (synthesized
                                 1.0's netlist)    netlist), 54.5%
                                                   with spare cells
outline, pins                    release 1.0's     release 1.0's
================================ ================= =================

The droop of release 1.1 is that of release 1.0's layout, which has the
same cells and no decap (runs/decoupling.rst). The setup difference is
traced in runs/r12_layout.rst (Setup), and the power difference there too
(Power).

Hand-off
--------

``make handoff check-handoff`` in the same checkout built the views of
release 1.2 with the spare list and read them back::

   handoff: cangw_spares.csv has 3180 rows (435 flops), the layout 3180 spare and tie cells
   handoff: slow hand-off  101793 nets  C  1410.383  R 20067.026  setup   0.3652  hold   0.3464
   handoff: slow sign-off  101793 nets  C  1410.383  R 20067.026  setup   0.3652  hold   0.3464
   handoff: fast hand-off  101793 nets  C  1108.158  R 20067.026  setup   2.4596  hold   0.1071
   handoff: fast sign-off  101793 nets  C  1108.158  R 20067.026  setup   2.4596  hold   0.1071
   handoff views: PASS

The spare list's summary: 135 islands on ``VDD_SW`` and 15 on
``VDD_AON``, every placed cell within 142.7 um of an island of its
domain, and the spare flops on average 69.1 um from the clock leaf that
drives them.

Full DRC
--------

``make drc-full`` with six threads started at 19:07 on the layout of
build/r12b, which the working tree of 10fa2fa built before that commit.
The clean build's final DEF equals it byte for byte, and KLayout's
``strmcmp`` finds the two GDS files equal.

The deck, extra rules included, ran 862 rules and ended with no marker in
74 min (runs/drc_full.rst)::

   PASS  drc          3 of 3 items passed, 4454 s

Open
----

Two rows stand in signoff/pending: ``droop-tile`` and ``bench-time``.
