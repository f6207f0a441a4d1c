Release 1.3 power and supply droop
==================================

Release 1.3 keeps release 1.2's function and takes out clock charge that
loads nothing (Specification, Power of release 1.3). The figures below
come from the clean ``make signoff`` of c0fd876 (build/r13), the power run
of its sign-off and ``make r13-tile-power`` on its final layout, against
the clean ``make signoff`` of 10fa2fa for release 1.2. The peak workload
is the testbench's ``+test=workload`` run, at the slow corner.

Power
-----

========================= =========== =========== =========================
Power at the slow corner  Release 1.2 Release 1.3 Plan
========================= =========== =========== =========================
total                     37.40 mW    29.09 mW    30.1 mW (at most 33.9)
clock                     13.01 mW    10.72 mW
sequential                18.48 mW    11.36 mW
combinational             4.46 mW     5.55 mW
leakage                   0.126 mW    0.129 mW
========================= =========== =========== =========================

The block draws 8.3 mW less, against the 7.3 mW that the plan expected,
and meets the goal on ``power_mw`` (33.9 mW) with 4.8 mW in hand. The
registers draw 7.1 mW less and the clock tree 2.3 mW less. Combinational
power rose by 1.1 mW: the regions hold the front ends of the odd channels
and engine 0 apart from some of the units they talk to, so more nets run
between tiles, and each new gate has an enable of a few cells.

============================== =========== =========== ====================
Clock and registers            Release 1.2 Release 1.3
============================== =========== =========== ====================
clock gates                    166         446
clock tree buffers, free       574         535
clock tree buffers, gated      1,820       2,183
free tree power                7.11 mW     7.27 mW
gated trees' power             5.15 mW     2.29 mW
registers                      13,072      13,254
spare flops and enable         435, 30.6   585, 0.36
registers, fC a cycle each
============================== =========== =========== ====================

The spare flops draw 0.03 mW in all, against 1.92 mW: the plan's review
(Design review, P1) expected about 9 pC a cycle of the plan's 16.4 to go,
since the tree still reaches every island, and 13.6 pC went from the
flops themselves. The 150 island gates add 150 sinks to the free tree in
place of 435 flops. The engine contexts draw 6.3 fC a register in engine 0
and 3.7 to 8.7 fC in engine 1, against 13.4 and 14.1 fC, and the front
ends 19.3 to 19.4 fC against 24 to 25 fC.

Charge by tile
--------------

In pC a cycle on ``VDD_SW``, from ``make r13-tile-power``:

====== ======== ======== ======== ========= ============= ========
Tile   Release  Plan,    Release  Capacity  Decap         Droop
       1.2      expected 1.3      at 54 mV  (pF, 1.2/1.3) (mV)
====== ======== ======== ======== ========= ============= ========
(0, 0) 38.9     33.0     34.1     38.5      511 / 485     47.9
(1, 0) 93.2     53.5     54.9     59.9      692 / 708     49.5
(2, 0) 30.7     48.0     47.6     48.4      722 / 585     53.1
(0, 1) 18.9     14.6     13.6     26.3      394 / 328     27.9
(1, 1) 63.3     47.3     38.9     61.4      724 / 729     34.2
(2, 1) 10.2     7.9      9.2      27.1      373 / 357     18.4
====== ======== ======== ======== ========= ============= ========

The expected column of tiles (1, 0) and (2, 0) counts the front ends of
the odd channels moved to the south-east tile (about 24 pC with their
logic and leaves). The south central tile, 91.0 mV in release 1.2, reads
49.5 mV, and every tile of every rail now meets 54 mV:

   rail VDD_SW: 28.55 mW, 198.2 pC a cycle; decap 3191.7 pF, idle 1579.4 pF, grid 73.0 pF; droop 40.9 mV: PASS
   rail VDD_AON: 0.54 mW, 3.7 pC a cycle; decap 191.0 pF, idle 61.5 pF, grid 3.5 pF; droop 14.6 mV: PASS
   rail VSS (both rails): 29.09 mW, 202.0 pC a cycle; decap 3382.7 pF, idle 1640.9 pF, grid 76.5 pF; droop 39.6 mV: PASS
   worst tile VDD_SW: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 47.61 pC on 897.0 pF, 53.1 mV
   worst tile VDD_AON: (0, 0) at x 10 to 883 um, y 11 to 884 um, 1.62 pC on 69.2 pF, 23.4 mV
   worst tile VSS: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 48.41 pC on 996.2 pF, 48.6 mV
   failing tiles: VDD_SW 0 of 6, VDD_AON 0 of 3, VSS 0 of 6

The droop check is release 1.2's (``git diff 892662c --
scripts/check_droop.py`` is empty). The south-east tile holds the odd
front ends and has 0.9 mV in hand; its decap fell by 137 pF, since the
front ends take its free sites. The decap cells hold 3,192 pF on
``VDD_SW`` and 191 pF on ``VDD_AON`` (121,561 cells, 19.7 uW of leakage),
against 3,416 and 197 pF in release 1.2. The south central tile's charge
is 27.7% of the rail's on 22.9% of its capacitance, a ratio of 1.21
against 1.72 in release 1.2.

Where the figures miss the plan
-------------------------------

The engine registers fell from 13.4 to 6.3 fC each in engine 0 and from
14.1 to between 3.7 and 8.7 fC in engine 1. The front ends' registers fell
by 21% (24.5 to 19.4 fC), against the 16% that the plan expected. The
spare flops saved less than the plan's 16.4 pC, as the review found, but
more than its 9 pC. The north central tile reads 8.4 pC under the
expected figure, since engine 1 moved west and south out of it. The rail
as a whole reads 198.2 pC, 6.1 pC under the plan's 204.3 pC, although the
combinational charge rose by 7.6 pC, which the plan did not count.

Other figures
-------------

=================================== ======================= =======================
Figure                              Release 1.2 (10fa2fa)   Release 1.3 (c0fd876)
=================================== ======================= =======================
setup, slow corner, func            +0.364 ns               -0.118 ns (one endpoint,
                                                            runs/r13_layout.rst)
hold, fast corner                   +0.107 ns               +0.106 ns
insertion delay, slow corner        1.868 to 2.299 ns       2.038 to 2.954 ns
static drop ``VDD_SW``              4.22 mV (0.39%)         4.14 mV (0.38%)
static drop ``VDD_AON``             0.39 mV (0.04%)         0.35 mV (0.03%)
static drop ``VSS``                 2.42 mV (0.22%)         2.65 mV (0.25%)
synthesized cells                   81,241                  82,575
synthesized registers               12,637                  12,669
synthesized cell area               2,436,366 um2           2,452,605 um2
starting utilization                53.4%                   53.7%
testbench's ten runs                47 s                    62 s (same session)
=================================== ======================= =======================

The synthesized figures of release 1.2 come from a synthesis of its
sources in this session with the same script; the testbench times were taken one after the other in one
session on a loaded machine (Verification, Mutant survivors). The
insertion delay's latest sink is a register of an odd channel's front end
in the south-east region, 2.954 ns against the 3.0 ns limit. The worst
hold, 1 ps under release 1.2's, is at a data input of the route table at
the fast corner.

The reason of the patch of release 1.3 (eco/r13.patch) is release 1.2's
tile power report (run record Release 1.2 layout, What draws it), whose
figures the plan's savings come from.
