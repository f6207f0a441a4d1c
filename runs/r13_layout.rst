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
on it. The repair cut its own margins on
load and slew to 8% because the SRAM outputs' limits would take in more
than 900 pins. These stay open (``signoff/pending``) until an ECO stage
repairs the routed layout on the sign-off's parasitics, which release 1.3
does not have.
