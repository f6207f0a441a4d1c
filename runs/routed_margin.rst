Layout of the netlist with the bus-off flush
============================================

The engine's flush on entry to bus-off (runs/busoff_flush.rst) changed a
few lines of RTL, but synthesis gave 522 more cells (81,324 against
80,802) and 3,900 um2 more area. Under the rule of 53% utilization the
core grew with it, the east macros moved, and the power grid stage
stopped::

   [WARNING PSM-9098] Cut off from the main part of net VDD_SW: 8 part(s) with 0 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD_SW.

The outline is now held at the one that 53% at 1.5:1 gave on the frozen
netlist (die 2,639.41 x 1,767.15 um, core 2,618.88 x 1,742.58 um), given
to the flow as die and core areas. The start utilization is 53.2%, inside
the placed-design check's tolerance.

On that layout every check of the sign-off passed except setup at the
slow corner, where one path missed by 8 ps in ``func`` and ``sleep``::

   fail setup/func/slow_1p08V_125C: -0.008174 ns (at least 0),
     u_regs.g_channel[10].ctrl[0]$_DFF_PN0_/Q to
     g_engine[0].g_context[5].g_channel.u_bittime.offset_q[6]$_DFFE_PN0P_/D

The path leaves a channel control register through two inverters that
drive about 200 fF each, then a ``nor2_1`` and a ``nand3_1`` that drive
97 and 117 fF with slews of 1.24 and 1.66 ns. The repair after detailed
routing read the same path at +0.55 ns with its own extraction (the
timing figure of the routed-layout stage) and kept 0.15 ns in hand, so it
did not touch it. Reading the routed database with the flow's extraction
and the sign-off's constraints gave +0.548 ns as well, with either of the
kit's two extraction rule files, so the gap lies in the extraction
itself and not in the constraints.

================================ ================================ ===================
Repair margin after routing      Repair's own worst setup slack   Sign-off setup slack
================================ ================================ ===================
0.15 ns                          0.324 ns                         -0.008 ns
0.4 ns                           0.548 ns                         -0.008 ns
0.6 ns                           0.644 ns                         +0.102 ns
0.8 ns                           0.750 ns                         +0.359 ns
================================ ================================ ===================

Hold stayed at +0.122 ns at the fast corner in every case, and the
electrical checks passed. The margin is now 0.8 ns. The margins of 0.4 and
0.6 ns were trial runs and were not committed. Only the timing group of
the sign-off was run on them; the full sign-off of the committed layout is
given in its own record.
