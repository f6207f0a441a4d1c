Release 1.1: the ECO on release 1.0's layout
============================================

The fix (runs/eco1_fixes.rst) was applied as a functional ECO to the final
database of release 1.0 as make rebuilds it. ``make eco1`` applies the patch
in eco/ to a copy of the released sources, synthesizes the copy as the
release was synthesized, turns the cones of the registers whose inputs
changed into edits of the released database, and proves the edited netlist
equal to the patched RTL before any layout work. The layout steps then
place the new cells in the switched domain beside the logic that they join,
repair the new logic, route the changed nets, repair on the extracted
wires, fill and stream the GDS.

Edits
-----

The edit generator (scripts/eco_cones.py) pairs registers, macros and ports
by name and gives every net of both netlists a signature from a bit-parallel
simulation of random and biased register, macro and input values, with
``scan_en`` and ``test_mode`` at 0. A register input whose signature
differs has changed. One whose signature agrees but whose cone reads other
registers is decided by a proof in the SMT solver. A changed cone is copied
gate by gate down to the first nets that the released netlist already has
with the same signature and the same registers read. Released gates left
without loads are removed, and so are registers that the new netlist no
longer has, with their scan chains closed around them.

On the first generator, signatures alone missed the walker's change in
``can_sort``: in random states some channel is almost always flushing, and
the flush goes first, so the new priority never showed. The edits were
caught short by the second check, which reads the registers of each cone.

========================================== ==========
Edits                                      Count
========================================== ==========
register inputs changed                    271
cells added from the new cones             1,153
cells removed (dead gates)                 863
registers and clock gates removed          19
scan chain connections closed              9
nets with changed pins                     2,170
========================================== ==========

The edited netlist was proved equal to the patched RTL by the equivalence
checker (``EQUIVALENT``, 31 s). The same step failed, as it must, on a
copy of the edited netlist in which the walker's four register inputs were
put back on their released nets (``REJECTED``, an undriven net left by the
removed gates).

Layout
------

The first layout of the real edits missed setup at sign-off by 0.156 ns
(6 endpoints, 0.297 ns in all) on paths from an engine's context counter
through new cells that kept synthesis's sizes, one ``sg13g2_nand2_1``
driving 85 fF, and through released inverters that the new cones loaded
more::

   g_engine[0].u_engine.s2_ctx[1]$_DFF_PN0_/Q ... eco1_317/Y (sg13g2_nand2_1) 0.81 ns
   ... g_engine[0].u_engine.g_ctx[2].g_on.filter_want_r$_DFFE_PN0P_/D
   -0.1555   slack (VIOLATED)

The routed repair could not mend it with the released cells held. The
stage now repairs the new logic on the placed wires before routing
(``repair_design``, then setup and hold repair) with every released cell
marked untouchable and the strip's nets held, and legalizes only the new
cells. That resized 169 new cells, inserted about 320 buffers and removed 46
of synthesis's buffers, and the routed repair then added 108 more. No
released cell was moved or resized.

.. image:: eco1_changes.png
   :alt: release 1.1's cells over release 1.0's layout, added and removed ones marked

The cells of release 1.1 over release 1.0's layout (``make eco1-picture``,
from the clean build's final DEF, which equals this session's): the 882
removed cells in red at their old places, the 1,527 added ones in yellow,
drawn a little larger than they are. The clusters are the engines'
request ports and context logic in the central column, the filter's
pending cancels in the west band, and the walker of ``can_sort`` in the
south-east. The scattered cells are repair buffers on released nets.

Results
-------

``make signoff`` on a clean checkout of 935b32b rebuilt release 1.0's
database (its final DEF equal byte for byte to the one that release 1.0's
own rebuild gave), ran its sign-off (``SIGNOFF PASS cangw: 28 passed``),
then built the ECO and ran its own checks and its sign-off::

   PASS  frozen       6 of 6 items passed, 531 s
           note: placement: frozen.except allows 882 changes
   PASS  slack        60 of 60 items passed, 836 s
   PASS  faults       1 of 1 items passed
   PASS  goals        ...
   SIGNOFF PASS cangw_eco1: 30 passed; not applicable: lock, rebuilt, levels, record

The lock was not compared there, because the clean checkout stood where no
locked copy was reachable; the release run (runs/release_1_1.rst) compared
it. The fault of the configuration (the released RTL copied over the
patched one) made the testbench fail, as it must.

================================== ================== ==================
Figure                             Release 1.0        Release 1.1
================================== ================== ==================
cells synthesized (sign-off)       82,267             81,226
cells placed, fill aside           100,815            101,460
registers                          12,655             12,637
registers behind a clock gate      11,211 (88.6%),    11,194 (88.6%),
                                   167 gates          166 gates
setup, slow corner (func, sleep)   +0.404 ns          +0.381 ns
setup, slow corner (shift)         +1.742 ns          +1.762 ns
hold, worst (fast corner)          +0.111 ns          +0.070 ns
insertion delay, slow corner       1.899 to 2.283 ns  1.901 to 2.285 ns
power, peak workload, slow corner  33.8 mW            33.9 mW
drop on ``VDD_SW``                 0.386% (4.17 mV)   0.387% (4.18 mV)
drop on ``VDD_AON``                0.026% (0.28 mV)   0.026% (0.28 mV)
drop on ``VSS``                    0.225% (2.43 mV)   0.226% (2.44 mV)
die area                           4,664,233 um2      4,664,233 um2
cells added                                           1,527
cells removed                                         882
cells moved or resized                                0
nets rerouted                                         4,564
================================== ================== ==================

Release 1.0's figures are from the sign-off in the same ``make signoff``
run, release 1.1's from the sign-off of the ECO, both at 935b32b. Every
own check passed on both final layouts: clock gating and gate placement,
scan shift through all nine chains, four-state reset, sleep and wake on
channels 0 and 1, insertion delay, domains, TopMetal2 spacing, antenna
diodes and taps. The worst hold slack fell from 0.111 to 0.070 ns at the fast
corner, on a path from a write-data register of the frame store to its
macro (``u_store.u_bank6``, pin ``A_DIN[62]``), not through the new logic.
The edit step's capacitance repair put a buffer (``max_cap39015``,
``sg13g2_buf_2``) on a released net of 1.47 mm (``net13745``) that the
released ``rebuffer13748`` (``sg13g2_buf_1``) had driven alone, judged on
placement estimates. The stronger driver brings the data about 40 ps
earlier. The two final DEFs agree on every other wire length and clock
buffer of that path. Of the 405 buffers that the ECO's repairs added, 165
sit on nets that no new cell touches (97 hold buffers, 42 fanout, 21
setup, 4 slew and this one), because the repairs hold the released cells
but not their nets. 4,564 nets were rerouted, more
than the 2,170 whose pins changed, because the router also takes up the
wiring around them.

Not checked in this run: the kit's extra DRC rules, which ran later on
the same layout (runs/drc_full.rst), and whether the ECO cells' placement is the best for timing beyond the
setup and hold that sign-off measures.
