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
