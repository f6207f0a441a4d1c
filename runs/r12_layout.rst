Release 1.2 layout: spare cells and decoupling
==============================================

Release 1.2 lays release 1.1's function out again (``make r12-final``,
build/r12) with spare islands, inserted after the first global placement,
and decap cells, inserted ahead of detailed routing. Everything else is
release 1.0's flow. The runs below took the stage from its first try to
the layout that ``make signoff`` rebuilds. Each ran with six flow threads.

Pins
----

The pins are placed in the placement stage, not at the floorplan, and the
first layout placed them for its own cells, so they moved away from
release 1.1's. Release 1.2 now fixes every pin where release 1.0's pin
placement put it, which release 1.0's placement stage writes, and the
sign-off's frozen table compares ports, pins, pin order and outline with
release 1.0's placed layout: ``PASS frozen 4 of 4 items passed``.

Spare islands
-------------

The first islands were moved off macros in steps of two rows in both
directions, 7.56 um, which is no multiple of the 0.48 um site. The moved
islands stood off the site grid and detailed placement refused them. Steps
along x are now whole sites.

The grid first started half a pitch of 180 um in from the core's edges,
which left the top 150 um of the core without a row of islands, and 90
cells of ``u_slots`` farther than 180 um from any island (202.0 um at
most). The grid now spreads its 15 columns and 10 rows evenly over the
core above the strip (174.6 x 168.1 um). On the final layout every placed
cell lies within 142.7 um of an island of its domain
(``make handoff``, spare summary).

A clock gate for each island's spare flops, with its enable tied low and
``scan_en`` as its test enable, was tried to keep the spare flops from
drawing clock power. Timing then saw the 435 spare flops as unclocked in
function, and the flow's constraints check failed on them (the same rule
as the sign-off's ``constrained``). The spare flops stay on the free
clock, listed with their reason among the free groups of the clock gating
check.

Decap cells
-----------

The placement of decaps by drop takes one rail in a session, so the
switched rail gets 1.5 nF near its drops and the strip its decaps from the
pass over the remaining free sites (tools/README.rst, Spacer cells in
release 1.2).

The first three routed layouts lost their routed repair. Detailed
placement first moved the movable decaps by the thousand, and once they
were fixed, the repair's round was still undone because the spacer cells
that it lays again after placing its own cells could not close gaps of 1,
3 or 5 sites with decap cells alone. The sign-off of such a layout read
hold at a frame-store input short by 7.4 ps at the fast corner::

   Endpoint: u_store.u_bank2.u_macro
   -0.0074   slack (VIOLATED)

Fill cells of one and two sites now close every gap end of three sites or
less before routing, and the repair's round is kept. It adds about 1,550
hold buffers, as the flow's repair before routing did for release 1.0,
and reads setup 0.81 ns and hold 0.124 ns on its own extraction.

The repair also lays the strip's spacer cells again outside the strip's
group, and ``make r12-checks`` failed the domain check on 16,782 counts of
``u_aon.decap_fill_*`` lying in the strip unfenced. The fill stage now
puts them back in the group, and the domain check passes.

Each gap keeps a reserve at its east end for the routed repair's buffers.
With 10% the switched rail's droop estimate read 54.9 mV against 54 mV.
With 4%, and the widest cover of whole decap cells in each gap, it reads
52.9 mV.

================================ ========== ========== ==========
Decap pass                       10%        4%, first  4%, widest
                                 reserve    cover      cover
================================ ========== ========== ==========
decap on ``VDD_SW`` (pF)         3,246      3,332      3,416
decap on ``VDD_AON`` (pF)        181        190        197
droop, ``VDD_SW`` (mV)           54.9       53.9       52.9
droop, worst tile (mV)           92.6       92.0       91.0
failing tiles of six             3          3          2
================================ ========== ========== ==========

The figures are from ``make check-droop`` on the sign-off's power run of
each layout.

Worst tile
----------

The south half of the central column (x 883 to 1,756 um, y 11 to 884 um)
draws 93.2 pC in a cycle, 37% of the switched rail's charge on a sixth of
the core. The engines, the front ends and the host registers sit there.
Its idle cells and grid give 331 pF and its decap cells 692 pF, which
reads 91.0 mV. It would need 1,394 pF of decap for 54 mV, about 0.52 mm2
of decap cells in a tile of 0.76 mm2 whose logic already takes most of the
rows, and all the free sites left in it hold about 90 pF more. Decap
cells in the rows cannot close it. The north half of the central column
reads 57.3 mV and would need about 70 pF more, which its free sites could
hold only if the routed repair's reserve were given up there. Both stay open in
signoff/pending (``droop-tile``), with their figures.

What draws it
^^^^^^^^^^^^^

``make r12-tile-power`` splits each tile's charge by kind of cell, with the
check's own placement of charge, so its totals equal the estimate's. On the
final layout and the power run of the clean ``make signoff`` of 10fa2fa
(the same checkout), in pC a cycle on ``VDD_SW``::

   tile              SRAM   clock tree    registers  other logic     physical     total   share
   (0, 0)            2.90        12.32        20.49         3.14         0.02     38.88   15.2%
   (0, 1)            3.58         5.75         6.54         3.01         0.02     18.90    7.4%
   (1, 0)            0.00        29.95        50.11        13.08         0.03     93.16   36.5%
   (1, 1)            0.00        23.42        32.09         7.73         0.03     63.28   24.8%
   (2, 0)            0.54        11.59        14.82         3.72         0.03     30.70   12.0%
   (2, 1)            3.06         4.60         2.43         0.09         0.02     10.21    4.0%
   rail             10.09        87.64       126.49        30.77         0.14    255.13
   tile power: registers of tile (1, 0) by unit (count, pC, fC a register)
     g_engine[1]                1839    34.80     18.9
     g_engine[0]                 520    11.43     22.0
     spare                        75     2.42     32.3
     u_regs                      532     0.98      1.8

The clock tree (gates included) and the registers draw 86% of the tile's
charge, and the engines' 2,359 registers half of it. They draw 19 to 22 fC
a register, against 1.8 fC for the host registers behind their gates and
32 fC for a spare flop, whose clock runs in every cycle with its data
held.

The switched rail as a whole reads 52.9 mV, 2% under the limit, so a tile
passes only where its share of the rail's charge is at most about 1.02
times its share of the rail's capacitance (4,819 pF). The south tile's
shares are 36.5% and 21.2% (1,023 pF), a ratio of 1.72, and the north
tile's 24.8% and 22.9%, 1.08. Moving decap cells between tiles cannot
reach that, and moving logic out of the central column would have to take
about 40% of the south tile's charge with it, into tiles whose free sites
would then hold less decap. The estimate's low idle term is not the cause
either: with the tile's idle 318 pF doubled, more than the extracted wire
capacitance (about twice the LEF's) would add, the tile would read
69.5 mV. Closing the tile needs less charge
there (the engines' clock enables, in the RTL) or capacitance that is not
in the rows; neither was tried in release 1.2.

Power
-----

========================== =========== ===========
Power at the slow corner   Release 1.0 Release 1.2
========================== =========== ===========
total                      33.77 mW    37.40 mW
clock                      11.24 mW    13.01 mW
sequential                 16.53 mW    18.48 mW
combinational              4.55 mW     4.46 mW
leakage                    0.102 mW    0.126 mW
========================== =========== ===========

Release 1.2 draws 3.6 mW more, from the spare flops and their clock. The
435 spare flops take 1.92 mW and the tree that reaches them about 222
more buffers and 1.8 mW. The decap cells leak 21.1 uW. Release 1.0's
figures come from a power run on its own final layout, and release 1.1
drew 33.93 mW in its sign-off.

Setup
-----

The sign-off of the layout with fill cells in the gaps read setup +0.364
ns at the slow corner, 17 ps under release 1.1's +0.381 ns, and hold
+0.107 ns, 37 ps over release 1.1's +0.070 ns. Its worst path runs from a
channel control register of ``u_regs`` to the slot count register of
``u_copy``. The register's output net carries 104.7 fF and reaches the
first inverter with a 0.66 ns slew, and the path takes 0.79 ns for that
clock-to-output and 0.96 ns for the next inverter. The difference from
release 1.1 lies in that net's length in the new placement, around
islands fixed in the rows, and not in the logic, which is the same. The
routed repair aimed for 0.8 ns of
setup on its own extraction, read 0.81 ns, and left the path. The
sign-off's extraction reads it 0.45 ns worse, close to the 0.56 ns that
release 1.0's repair margin was set by (runs/routed_margin.rst).
