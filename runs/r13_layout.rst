Release 1.3 layout: moving charge out of the south central tile
===============================================================

Release 1.3 lays out release 1.2's function with narrower clock gates
(``make r13-final``, build/r13). The plan (Specification, Power of release
1.3) expected the gates alone to leave the south half of the central
column, tile (1, 0), about 22 pC over the 55 pC that its capacitance holds
at 54 mV, and moved charge out of it by placement. The runs below decided
how. Each was laid out with four flow threads and judged with the sign-off's
power run (``--only power``) and ``make check-droop``. Trial builds had
folders of their own (build/r13t1, build/r13t2, build/r13v2) and are not
kept.

================================ ======= =========== ========= ======== ============
Run                              Power   Tile (1, 0) Worst     Failing  Routed
                                 (mW)    (pC, mV)    tile (mV) tiles    repair (ns)
================================ ======= =========== ========= ======== ============
release 1.2 (10fa2fa)            37.40   93.2, 91.0  91.0      2 of 6   0.81
t1: release 1.2's RTL, odd       39.38   77.6, 72.0  72.0      3 of 6   0.83
front ends' registers east
t2: engine gates and spare       30.40   71.9, 67.3  67.3      1 of 6   0.49
gates, as t1
t3: as t2, engine 0's registers  stopped at detailed routing, 35,000 to 45,000 violations
held north in 850 x 450 um       in the fifth pass after a global routing overflow of 234
t4: every gate of the patch,     stopped after global routing, overflow 237, the engine's
engine box 1,250 x 700 um        logic packed along the box's south edge
t5: as t4, the regions' logic    stopped after global routing, overflow 4,103: the rest of
labelled into them               the core was crowded by the large box
v2: every gate, odd front ends   28.52   64.6, 60.8  60.8      2 of 6   0.72
east with their logic
r13: v2 and engine 0 north in    29.09   54.9, 49.5  53.1      0 of 6   0.51
850 x 450 um with its logic                          (2, 0)
================================ ======= =========== ========= ======== ============

The routed repair column is the setup slack that the repair after
detailed routing reads on its own extraction.

t1 moved the registers of the odd channels' front ends into a region east
of the central column. The tile fell by 15.6 pC, but the block drew 2 mW
more: the front ends' logic stayed in the south central tile, and its nets
to the registers grew long (other logic rose from 13.1 to 17.2 pC there,
the free clock tree's leaves from 4.06 to 4.61 mW). With the engine gates
and the spare gates in (t2) the block drew 30.4 mW and one tile failed.
The placer had pulled engine 0 into the room that the front ends left in
the south central tile (1,187 of its registers, 10.5 pC there):

   tile power: registers of tile (1, 0) by unit (count, pC, fC a register)
     g_engine[0].front ends      725    18.54     25.6
     g_engine[0].u_engine       1187    10.48      8.8

Holding engine 0 north with a region of its registers alone (t3, t4) left
its multiplexers outside the region, packed along its edge, and global
routing overflowed along y = 900 um over the whole width. The regions
therefore take every gate with a generated name whose neighbours on the
netlist mostly carry the region's label, front by front from the named
cells (flow/r13_regions.tcl): 16,973 gates joined. The placer keeps other
cells out of a region, so a large box crowds the rest of the core (t5).
Sized to its cells at about 55% (0.21 mm2 for engine 0 in 850 x 450 um,
0.12 mm2 for the front ends in 530 x 440 um), the layout routed (global
routing left an overflow of 166 at the mouth of the lower filter band and
the east edge of the engine's box, which detailed routing cleared) and
every tile passed:

   worst tile VDD_SW: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 47.61 pC on 897.0 pF, 53.1 mV
   failing tiles: VDD_SW 0 of 6, VDD_AON 0 of 3, VSS 0 of 6

The south-east tile now carries the odd front ends and reads 53.1 mV, 0.9
mV under the limit. Its decap fell from 722 pF in release 1.2 to 585 pF,
since the front ends take its free sites.

Setup, slew and load
--------------------

The sign-off's timing of the final layout misses setup on one endpoint in
``func`` and ``sleep`` at the slow corner::

   fail setup/func/slow_1p08V_125C: -0.11844 ns (at least 0),
     u_copy.source_q[2]$_DFFE_PP_/Q to u_copy.ev_no_match$_DFF_PN0_/D; 1 of 27940 endpoints miss

The path runs from the copy unit's source register near the engine
region's south edge (x 970, y 862 um) to the filter side of the west
(x 330 to 400 um) and back to its end register (x 898, y 325 um), through
four nets of 150 to 290 fF that cells of drive 2 drive with slews of 0.9
to 1.1 ns. The routed repair reads the layout at +0.51 ns on its own
extraction and stops short of its 0.8 ns target, since no further round
gains enough by its rules::

   [INFO RCX-0911] Round 2 kept: setup slack 0.510, total 0.000, hold slack 0.126, pins at or over limits 931.
   [INFO RCX-0970] The rounds end short of the target (setup, limits), since repair_timing fell short of the target in round 2

The gap between the two extractions on this path is 0.63 ns, more than
the 0.45 ns of release 1.2's worst path, which the repair's margin of 0.8
ns was set to cover (runs/routed_margin.rst). The repair cannot take the
sign-off's parasitics, so no repair on them was run. A third round and
rounds for any gain (d3e96f0) gave the same layout and slack, and with a
higher weight of slack against area as well the slack fell to -0.248 ns;
both settings were taken out again (44024f4); the second was a trial
setting only and was not committed.

The electrical check fails on 4 pins over the slow corner's slew limit
and 1 to 5 over the load limit at each corner::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_aon.load_slew47546/A 2.742 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_store.g_bank_half[0].g_bank[2].write_data_q[45]$_DFFE_PP_/Q 413.5 fF (at most 300)

The first is the input of a buffer in the always-on strip, on a net of
the strip, which the routed repair holds so that it puts no switched cell
on it. The repair cut its own margins on load and slew to 8% because the
SRAM outputs' limits would take in more than 900 pins. In the layout of
c0fd876 these stayed open.

Layout fixes and the timing ECO
-------------------------------

The next session changed the layout stages of release 1.3 only
(b4b1092, 8f727e0; Specification, Power of release 1.3, Timing ECO, and
Resets and scan). Each change answers a failure of the clean ``make
signoff`` of c0fd876:

======================================= =========================================================
Failure in the layout of c0fd876         Cause and change
======================================= =========================================================
placement legality: 700 fill cells       the south-east region started at 60 um, inside the strip's
``u_aon.FILLER_*`` outside their          fence (11.3 to 72.5 um), so fill cells there became members
region                                   of both; it now starts at 75.6 um
clock gate placement: 15 island gates    an island inside a region is fixed, but its movable gate was
up to 231 um from their flops            kept out of the region; the gate now joins the region
domain placement: 4 switched cells       repair put buffers on the transmit nets of odd channels into
drive the strip                          the south-east region's group, which the strip's adoption
                                         skipped; repeaters of the two regions are now adopted too
slew and load on ``scan_out[6]``'s net   chain 6 ended 1.47 mm north of its clamp (banded chains);
(413 to 455 fF against 300)              chains now run out and back through sectors around the ports
setup, -0.118 ns                         the routed repair's extraction reads the late paths better
                                         than the sign-off's; a timing ECO repairs on the latter
======================================= =========================================================

Trials of the ECO stage, each judged by the sign-off's timing and
electrical checks (``--only slack,electrical``):

========================================== ============ ============ ==============================
Trial                                       Setup (ns)   Hold (ns)    Electrical
========================================== ============ ============ ==============================
c0fd876's layout, before                    -0.118       +0.106       4 slew, 4 load pins
slew repair of the slow late nets           +0.094       +0.103       4 slew, 3 load pins, the
                                                                      worst on ``scan_out[6]``'s net
as above on the new regions' layout         -1.680       +0.083       4 slew, 1 load pin, all on
(banded chains), with sizing by trial,                                ``scan_out[6]``'s net
all other cells locked
sectors, slew repair, sizing by trial,      +0.051       +0.089       none
neighbours within 10 um free (build/r13s)
========================================== ============ ============ ==============================

The third trial's worst path ran through an inverter that sizing by trial
had enlarged and that legalization then moved 1.1 mm, since every cell
around it was locked; the stage now frees the cells within 10 um of a new
or resized cell and stops if any cell moves more than 20 um. On the
layout with sectors the ECO read the sign-off's parasitics at -0.299 ns
(1.613 ns of total negative slack), repaired 34 slow nets on late paths,
added 54 cells, resized or moved 161, and routed 442 nets again; it read
its result at +0.051 ns before routing, and the sign-off at +0.0506 ns.
No pin broke a slew or load limit, the placement and domain checks
passed, the power run read 29.19 mW and every tile met the droop limit
(worst (2, 0), 53.1 mV). Two clock gates of engine 1 still stand 80 um
outside their registers' box (``signoff/pending``, gate-placement): the
clock tree stage moved them, and 151 other gates by more than 20 um,
towards the engine's logic, and moving them back in the ECO, with their
subtrees left in place, read hold at -0.187 ns before routing.

Insertion delay and the scan enable's buffers
---------------------------------------------

The clean ``make signoff`` of 63646e0 failed only the own check of
insertion delay among its own checks::

   FAIL: insertion delay of clk reaches 3.192 ns at g_engine[0].u_engine.g_ctx[0].g_on.buffer_r[3]$_DFFE_PN0P_/CLK in func at the slow corner, over 3.0 ns

The latest sink sits behind engine 0's context 0 frame gate, whose subtree
starts with a buffer of drive 2 on 82 fF and adds 1.3 ns below the gate
(late derate included). The layout of c0fd876 had read 2.954 ns. The ECO
of 3b30890 sizes the clock buffers on the way to the latest sinks by trial
(Specification, Timing ECO): eight buffers, the subtree's first buffer
from drive 2 to 8 among them, took the latest late arrival on the
sign-off's parasitics from 3.405 to 3.060 ns with setup and hold unchanged
before routing, and the own check then read 2.953 ns on the trial layout
(build/r13s), against 3.192.

The test command on 71a6fbc (.ci/run) failed the check of the placed
design on four flops of one front end, whose scan enable passed 32 repair
buffers in series, one more than the check's walk allowed. The walk's
bound only ends it and is now 128; ``make r13-check-placed-bad-input``
(part of the test command) cuts one flop's enable in a copy of the placed
database and passes only when the check then fails.

Second round of the ECO
-----------------------

With the clock buffers sized, the first round's result (3b30890, build
r13s) read at sign-off::

   fail setup/func/slow_1p08V_125C: -0.13705 ns (at least 0), u_store.g_response[0].tag_q[2]$_DFF_P_/Q to g_engine[0].u_engine.g_ctx[0].g_on.buffer_r[1]$_DFFE_PN0P_/D
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _085771_/Y 325.3 fF (at most 300)

The round had read the same endpoint at +0.301 ns: the sized buffers clock
the engine register 0.44 ns earlier, which it saw, but legalization had
moved a cell of the path (``_110103_``, one row) to make room, and routing
took that net's wire from 63 to 94 fF, which it could not see. The stage
now runs twice (eb54265), the second round on the sign-off's parasitics
of the first round's routed result:

================================== =============== ===============
                                   First round     Second round
================================== =============== ===============
setup before, sign-off parasitics  -0.299 ns       -0.136 ns
nets over a slew or load limit     0               1
slow nets on late paths repaired   34              5
clock buffers sized                8               1
latest clock arrival (sign-off     3.405 to        3.149 to
parasitics, before and after)      3.060 ns        3.143 ns
cells added, resized or moved      54, 284         3, 15
nets routed again                  605             37
setup after, the round's estimate  +0.051 ns       +0.052 ns
================================== =============== ===============

On the second round's layout (build r13s, equal byte for byte to the
clean build's) the sign-off's timing and electrical checks passed, setup
at +0.0084 ns and hold at +0.0869 ns, and the own check of insertion delay
read 2.954 ns at the slow corner. The second round's estimate of setup
was 44 ps above the sign-off's reading; that gap was not traced, and no
third round was tried.
