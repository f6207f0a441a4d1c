Release 1.3 power and supply droop
==================================

Release 1.3 keeps release 1.2's function and takes out clock charge that
loads nothing (Specification, Power of release 1.3). The figures below
come from ``make signoff SIGNOFF_ARGS=--record`` of eb54265 in a clean
clone (runs/release_1_3.rst, Clean make signoff), the power run of its
sign-off and the tile power report that it runs on its final layout
(build/r13/eco2, the second round of the timing ECO), against the clean
``make signoff`` of 10fa2fa for release 1.2. The column c0fd876 gives the
first layout of release 1.3, whose clean run failed its sign-off
(runs/r13_layout.rst). The peak workload is the testbench's
``+test=workload`` run, at the slow corner.

Power
-----

========================= =========== =========== =========== ==========================
Power at the slow corner  Release 1.2 c0fd876     Release 1.3 Plan
========================= =========== =========== =========== ==========================
total                     37.40 mW    29.09 mW    29.22 mW    30.1 mW (at most 33.9)
clock                     13.01 mW    10.72 mW    11.05 mW
sequential                18.48 mW    11.36 mW    11.34 mW
combinational             4.46 mW     5.55 mW     5.38 mW
leakage                   0.126 mW    0.129 mW    0.129 mW
========================= =========== =========== =========== ==========================

The block draws 8.2 mW less than release 1.2, against the 7.3 mW that the
plan expected, and meets the goal on ``power_mw`` (33.9 mW) with 4.7 mW in
hand. The registers draw 7.1 mW less and the clock tree 2.0 mW less.
Combinational power rose by 0.9 mW: the regions hold the front ends of
the odd channels and engine 0 apart from some of the units they talk to,
so more nets run between tiles, and each new gate has an enable of a few
cells. Against c0fd876 the clock draws 0.33 mW more: the layout differs
(the south-east region's edge, scan chains by sectors), the timing ECO
sized nine clock buffers up to bring the latest sink within the insertion
limit (runs/r13_layout.rst), and the tree has 2,917 buffers against 2,883;
the share of each was not separated.

============================== ====================== ======================
Clock and registers            Release 1.2            Release 1.3
============================== ====================== ======================
clock gates                    166                    446
clock tree buffers             574 free and 1,820     2,917 on both clocks,
                               gated, on clk          157 of them in the
                                                      strip (c0fd876 2,883)
registers                      13,072                 13,254
registers behind a gate        85.6%                  11,824 (89.2%)
spare flops, fC a cycle each   435, 32                540 switched spare flops
                                                      and enable registers,
                                                      0.3
============================== ====================== ======================

The switched spare flops and their enable registers draw 0.16 pC a cycle
in all (the tile power report's ``spare`` rows), against 1.92 mW, about
14 pC, for release 1.2's spare flops: the plan's review (Design review,
P1) expected about 9 pC of the plan's 16.4 to go, since the tree still
reaches every island. The two counts of clock buffers are not alike:
release 1.2's split counts the core clock's tree by the gate above each
buffer, release 1.3's counts every tree buffer of both clocks in the final
netlist. The 150 island gates add 150 sinks to the free tree in place of 435 flops.
The engine contexts draw 6.2 fC a register in engine 0 and 1.9 to 8.8 fC
in engine 1, against 13.4 and 14.1 fC, and the front ends 19.3 to 19.5 fC
against 24 to 25 fC.

Charge by tile
--------------

In pC a cycle on ``VDD_SW``, from the tile power report of the clean run:

====== ======== ======== ======== ======== ========= ============= ========
Tile   Release  Plan,    c0fd876  Release  Capacity  Decap         Droop
       1.2      expected          1.3      at 54 mV  (pF, 1.2/1.3) (mV)
====== ======== ======== ======== ======== ========= ============= ========
(0, 0) 38.9     33.0     34.1     33.5     39.0      511 / 502     46.4
(1, 0) 93.2     53.5     54.9     53.4     60.2      692 / 719     48.0
(2, 0) 30.7     48.0     47.6     47.0     47.8      722 / 576     53.1
(0, 1) 18.9     14.6     13.6     14.6     25.8      394 / 327     30.5
(1, 1) 63.3     47.3     38.9     40.5     60.8      724 / 708     36.0
(2, 1) 10.2     7.9      9.2      10.1     26.9      373 / 354     20.4
====== ======== ======== ======== ======== ========= ============= ========

The expected column of tiles (1, 0) and (2, 0) counts the front ends of
the odd channels moved to the south-east tile (about 24 pC with their
logic and leaves). The south central tile, 91.0 mV in release 1.2, reads
48.0 mV, and every tile of every rail meets 54 mV::

   rail VDD_SW: 28.68 mW, 199.1 pC a cycle; decap 3187.0 pF, idle 1562.6 pF, grid 73.0 pF; droop 41.3 mV: PASS
   rail VDD_AON: 0.54 mW, 3.8 pC a cycle; decap 192.6 pF, idle 60.9 pF, grid 3.5 pF; droop 14.7 mV: PASS
   rail VSS (both rails): 29.22 mW, 202.9 pC a cycle; decap 3379.6 pF, idle 1623.4 pF, grid 76.5 pF; droop 39.9 mV: PASS
   worst tile VDD_SW: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 46.99 pC on 885.5 pF, 53.1 mV; decap for the limit 561 pF, room for 659 pF
   worst tile VDD_AON: (0, 0) at x 10 to 883 um, y 11 to 884 um, 1.51 pC on 72.5 pF, 20.8 mV; decap for the limit 1 pF, room for 53 pF
   worst tile VSS: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 47.92 pC on 982.9 pF, 48.8 mV; decap for the limit 564 pF, room for 750 pF
   failing tiles: VDD_SW 0 of 6, VDD_AON 0 of 3, VSS 0 of 6

The droop check is release 1.2's (``git diff 892662c --
scripts/check_droop.py`` is empty). The south-east tile holds the odd
front ends and has 0.9 mV in hand; its decap fell by 146 pF against
release 1.2, since the front ends take its free sites. The decap cells
hold 3,187 pF on ``VDD_SW`` and 193 pF on ``VDD_AON`` (121,374 cells,
19.7 uW of leakage), against 3,416 and 197 pF in release 1.2. The south
central tile's charge is 26.8% of the rail's on 23.1% of its capacitance,
a ratio of 1.16 against 1.72 in release 1.2.

Where the figures miss the plan
-------------------------------

The engine registers fell from 13.4 to 6.2 fC each in engine 0 and from
14.1 to between 1.9 and 8.8 fC in engine 1. The front ends' registers fell
by 21% (24.5 to 19.4 fC), against the 16% that the plan expected. The
spare flops saved more than the review's 9 pC: their gates leave them
without an edge, and the tree's leaves that reached them now reach 150
gates. The north central tile reads 6.8 pC under the
expected figure, since engine 1 moved west and south out of it. The rail
as a whole reads 199.1 pC, 5.2 pC under the plan's 204.3 pC, although the
combinational charge rose, which the plan did not count.

Other figures
-------------

=================================== ======================= =======================
Figure                              Release 1.2 (10fa2fa)   Release 1.3 (eb54265)
=================================== ======================= =======================
setup, slow corner, func            +0.364 ns               +0.008 ns
setup, slow corner, shift           --                      +0.812 ns
hold, fast corner                   +0.107 ns               +0.087 ns
insertion delay, slow corner        1.868 to 2.299 ns       2.244 to 2.954 ns
static drop ``VDD_SW``              4.22 mV (0.39%)         4.45 mV (0.41%)
static drop ``VDD_AON``             0.39 mV (0.04%)         0.37 mV (0.03%)
static drop ``VSS``                 2.42 mV (0.22%)         3.04 mV (0.28%)
synthesized cells                   81,241                  82,560 (sign-off's count)
synthesized registers               12,637                  12,669
placed cells                        --                      110,536
cell area (placed)                  --                      1,734,361 um2
starting utilization                53.4%                   53.7%
testbench's ten runs                47 s                    66 s (in the clean run's
                                                            sign-off; 62 s in one
                                                            session with release 1.2)
=================================== ======================= =======================

The synthesized figures of release 1.2 come from a synthesis of its
sources in the session of c0fd876 with the same script; its testbench
time was taken one after the other with release 1.3's in one session on a
loaded machine (Verification, Mutant survivors).

Setup is 0.356 ns under release 1.2's. Before the ECO the sign-off read
release 1.3's routed layout at -0.299 ns, on the enable of an engine 1
context gate (a gate of release 1.3, whose enable must settle before the
gate's latch closes), the copy unit's no-match event, engine 1 context
registers and a register of ``u_regs``: the new gates' enables and the
nets that the regions stretch between units. The routed repair read the
same layout 0.6 ns better on its own extraction and left it. The ECO
repairs on the sign-off's parasitics to a margin of 0.05 ns of its own
estimate, which its second round read 44 ps above the sign-off's result
(runs/r13_layout.rst); it does not aim at release 1.2's slack. Hold is
20 ps under release 1.2's, at a data input of the sort unit's odd
descriptor SRAM (``u_sort.cap_q[36]`` to ``u_sort.u_desc_odd.u_macro``),
whose hold buffers the routed repair placed to its margin of 0.1 ns on its
own extraction; the ECO repairs hold only under 0.05 ns. The insertion
delay's latest sink is an engine 0 context register in the north region,
2.954 ns against the 3.0 ns limit, after the ECO's clock buffer sizing.

The reason of the patch of release 1.3 (eco/r13.patch) is release 1.2's
tile power report (run record Release 1.2 layout, What draws it), whose
figures the plan's savings come from.
