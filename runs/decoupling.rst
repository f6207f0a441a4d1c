Supply droop: release 1.0 and release 1.2
=========================================

Release 1.2 adds decap cells to the layout ahead of detailed routing. The
amount was set from the droop estimate of the Specification (Supply
decoupling), which is made on a final layout and on the power table of a
sign-off power run of that same layout. Release 1.0 has no decap cells, so
its estimate is the starting point.

Commands
--------

::

   make -f flow/droop.mk decap-capacitance
   signoff run signoff/cangw.toml -D build=build/flow --only power --out build/droop/power_1_0 -j 4
   make -f flow/droop.mk check-droop POWER_TABLE=build/droop/power_1_0/power/instances.tsv \
     DROOP_LOG=build/droop/release_1_0/droop.log DROOP_TILES=build/droop/release_1_0/tiles.tsv
   signoff run signoff/cangw_r12.toml --only power --out build/droop/power_1_2 -j 4
   make -f flow/droop.mk check-droop FINAL_DEF=build/droop/power_1_2/layout/final.def \
     POWER_TABLE=build/droop/power_1_2/power/instances.tsv \
     DROOP_LOG=build/droop/release_1_2/droop.log DROOP_TILES=build/droop/release_1_2/tiles.tsv
   signoff run signoff/cangw_r12.toml --only power --out build/droop/power_1_2b -j 4
   make -f flow/droop.mk check-droop FINAL_DEF=build/droop/power_1_2b/layout/final.def \
     POWER_TABLE=build/droop/power_1_2b/power/instances.tsv \
     DROOP_LOG=build/droop/release_1_2b/droop.log DROOP_TILES=build/droop/release_1_2b/tiles.tsv
   make -f flow/droop.mk droop-bad-input FINAL_DEF=build/droop/power_1_2b/layout/final.def \
     POWER_TABLE=build/droop/power_1_2b/power/instances.tsv

Release 1.0's layout is the flow's final DEF. Release 1.2 was laid out
three times while these estimates were made, and the power runs in
build/droop/power_1_2 and build/droop/power_1_2b are those of its first
and third layouts. Each layout is read from the copy that its own power
run exported. Read from the build folder, the second layout was refused
against the first layout's power table, with 81,684 instances of the
table missing from the layout and 85,482 instances of the layout missing
from the table.

Decap cells
-----------

The two cells were simulated in ngspice with the kit's netlist and models,
at 1.08 V and 133.3 MHz.

=================== ========== ============= ========== ======== ================ =================
Cell                Slow (fF)  Typical (fF)  Area (um2) fF/um2   Leakage, Liberty Leakage, ngspice
                                                                 (pW)             (pW)
=================== ========== ============= ========== ======== ================ =================
``sg13g2_decap_4``  17.067     17.883        7.2576     2.352    98.643           98.650
``sg13g2_decap_8``  33.766     35.399        12.7008    2.659    197.301          199.895
=================== ========== ============= ========== ======== ================ =================

The first layout of release 1.2 was made while its decap step still
counted 42.0 and 21.0 fF a cell, and printed 4,061 pF on ``VDD_SW`` for
cells that give 3,267 pF by the measured values. The third layout, which
is judged below, takes 33.8 and 17.1 fF::

   decap: 47888 cells near the drops of VDD_SW
   decap: 96275 cells in the remaining gaps
   decap: 6816 of them in the strip, 0 removed from the row above it
   decap: VDD_SW 3283.2 pF
   decap: VDD_AON 181.3 pF

Results
-------

Release 1.0::

   rail VDD_SW: 33.26 mW, 231.0 pC a cycle; decap 0.0 pF, idle 1300.0 pF, grid 73.0 pF; droop 168.2 mV: FAIL
   rail VDD_SW: decap for the limit 2904.4 pF, 86014 of the largest decap cell
   rail VDD_AON: 0.51 mW, 3.6 pC a cycle; decap 0.0 pF, idle 61.3 pF, grid 3.5 pF; droop 55.0 mV: FAIL
   rail VSS (both rails): 33.77 mW, 234.5 pC a cycle; decap 0.0 pF, idle 1361.3 pF, grid 76.5 pF; droop 163.1 mV: FAIL
   tiles: 873 um, 3 x 2; VDD_SW and VSS grid 0.264 ohm per square, 0.32 fF/um2, 63 ps across a tile
   worst tile VDD_SW: (1, 0) at x 883 to 1756 um, y 11 to 884 um, 85.01 pC on 323.8 pF, 262.5 mV; decap for the limit 1250 pF, room for 827 pF
   failing tiles: VDD_SW 6 of 6, VDD_AON 2 of 3, VSS 6 of 6
   droop: FAIL

Release 1.2, third layout::

   decap: 108125 cells (sg13g2_decap_4 13431, sg13g2_decap_8 94694), VDD_SW 3245.6 pF, VDD_AON 181.1 pF, leakage 20.008 uW at the slow corner
   rail VDD_SW: 36.74 mW, 255.1 pC a cycle; decap 3245.6 pF, idle 1329.5 pF, grid 73.0 pF; droop 54.9 mV: FAIL
   rail VDD_SW: decap for the limit 3322.0 pF, 98384 of the largest decap cell
   rail VDD_AON: 0.67 mW, 4.6 pC a cycle; decap 181.1 pF, idle 57.4 pF, grid 3.5 pF; droop 19.1 mV: PASS
   rail VSS (both rails): 37.40 mW, 259.7 pC a cycle; decap 3426.7 pF, idle 1386.9 pF, grid 76.5 pF; droop 53.1 mV: PASS
   tiles: 873 um, 3 x 2; VDD_SW and VSS grid 0.264 ohm per square, 1.07 fF/um2, 216 ps across a tile
   worst tile VDD_SW: (1, 0) at x 883 to 1756 um, y 11 to 884 um, 93.16 pC on 1005.8 pF, 92.6 mV; decap for the limit 1394 pF, room for 787 pF
   failing tiles: VDD_SW 3 of 6, VDD_AON 0 of 3, VSS 2 of 6
   droop: FAIL

============================== ============ ============ ============
Figure                         Release 1.0  Release 1.2, Release 1.2,
                                            first        third
============================== ============ ============ ============
decap cells                    0            109,394      108,125
decap, ``VDD_SW``              0            3,267.2 pF   3,245.6 pF
decap, ``VDD_AON``             0            183.9 pF     181.1 pF
decap leakage, slow corner     0            20.15 uW     20.01 uW
power, ``VDD_SW``              33.26 mW     38.00 mW     36.74 mW
idle nets, ``VDD_SW``          1,300.0 pF   1,323.0 pF   1,329.5 pF
droop, ``VDD_SW``              168.2 mV     56.6 mV      54.9 mV
droop, ``VDD_AON``             55.0 mV      17.6 mV      19.1 mV
droop, ``VSS``                 163.1 mV     54.6 mV      53.1 mV
worst tile, ``VDD_SW``         262.5 mV     93.2 mV      92.6 mV
failing tiles, ``VDD_SW``      6 of 6       3 of 6       3 of 6
============================== ============ ============ ============

Droop of ``VDD_SW`` in each tile (mV), release 1.0 and the third layout
of release 1.2:

=========== ======== ======== ======== ======== ======== ========
Row         West     West     Centre   Centre   East     East
            1.0      1.2      1.0      1.2      1.0      1.2
=========== ======== ======== ======== ======== ======== ========
north       157.4    39.3     152.2    61.1     61.0     21.9
south       182.5    54.7     262.5    92.6     112.2    32.4
=========== ======== ======== ======== ======== ======== ========

The always-on rail passes with margin, and so does ``VSS``. The switched
rail is 0.9 mV over its limit as a whole, and 76 pF (about 2,300
``sg13g2_decap_8``) short. Release 1.2 draws 36.7 mW on ``VDD_SW``
against 33.3 mW in release 1.0, which raises the decap needed from 2.9 to
3.3 nF. The decap step fills every gap except the share of sites that it
keeps free for the routed repair, and 0.23 mm2 of fill cells remain on the
switched rail, room for about 610 pF where the gaps are wide enough. A
smaller reserve would close the rail.

The south tile of the central column stays at 92.6 mV. It holds 675 pF of
decap cells, and its remaining fill has room for only 112 pF more, so
decap cells alone bring it no lower than 83 mV. The north centre and the
south-west tiles fail by 7.1 and 0.7 mV.

Bad input
---------

``make -f flow/droop.mk droop-bad-input`` takes the decap cells whose
origin lies in tile (2, 0), which passes at 32.4 mV, out of a copy of
release 1.2's third layout, and runs the check on it with that layout's
power table::

   droop-bad-input: 24117 decap cells taken out of tile 2, 0
   rail VDD_SW: 36.73 mW, 255.1 pC a cycle; decap 2542.1 pF, idle 1329.5 pF, grid 73.0 pF; droop 64.7 mV: FAIL
   worst tile VDD_SW: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 30.67 pC on 245.0 pF, 125.2 mV; decap for the limit 324 pF, room for 92 pF
   failing tiles: VDD_SW 4 of 6, VDD_AON 0 of 3, VSS 3 of 6
   FAIL: cannot place 24117 instances of the power table, none in the layout: DECAP_10, DECAP_100, DECAP_1000, DECAP_1001, DECAP_1002
   droop: FAIL
   droop-bad-input: the check fails, as it must

A missing power table and a power table with a line of text added each
failed the check too (``droop: FAIL, power table ... is missing`` and
``FAIL: power table ...:1001: not understood``).

Not checked
-----------

* The charge is the mean of the workload run, not that of its busiest
  cycle, and glitch power is left out of the sign-off's power.
* Idle nets count the technology LEF's capacitance to the substrate alone
  (680 pF of wire on release 1.0, against 1,255 pF extracted), and the
  n-well junctions and the SRAMs' own capacitance are left out.
* The grid's vias are left out, and the sharing time across a tile comes
  from the TopMetal1 and TopMetal2 straps alone. No transient analysis of
  the grid, the package or the chip's supply was run.
* The second layout of release 1.2, the one refused above, has no
  estimate of its own.
* When these runs were made the Makefile did not include flow/droop.mk, so
  they ran with ``make -f flow/droop.mk``. It now does, through
  flow/flow.mk, and ``make check-droop`` runs in ``make signoff``.
