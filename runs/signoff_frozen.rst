Sign-off of the frozen RTL
==========================

This run rebuilt the layout from a clean checkout of commit 81d2285 with
``make signoff SIGNOFF_ARGS=--record`` (8 cores) and ran the project's own
checks and the whole sign-off on it, in the modes ``func``, ``sleep`` and
``shift`` at the slow, typical and fast corners. The RTL is the frozen one
(last changed in e02da77), with the outline held and 0.8 ns of setup kept
in hand by the repair after routing (runs/routed_margin.rst).

=============== ============================================================
Stage           Time
=============== ============================================================
synthesis       11 s
floorplan       39 s
placement       38 s
clock tree      46 s
global route    13 s
detailed route  41 s (with the repair of the routed layout)
final           32 s
sign-off        about 31 minutes on 8 cores
=============== ============================================================

The verdict line was::

   SIGNOFF PASS cangw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes runs/signoff.csv. The
kit's extra DRC rules were not run (``decks.extra_rules`` is false, as
they take over an hour on one core for this die), and DRC treats the
SRAM macros as black boxes and does not check density.

Excerpts of the report::

   PASS  lock         2 of 2 items passed
   PASS  slack        60 of 60 items passed
     setup/func/slow_1p08V_125C 0.35916 ns, u_regs.g_channel[10].ctrl[0] to ...u_bittime.offset_q[2]
     setup/shift/slow_1p08V_125C 3.4941 ns, core_rst_n to u_regs.u_gate_hi.u_cell/GATE
     hold/func/fast_1p32V_m40C 0.12198 ns, u_store.bank_we_q[7] to u_store.u_bank7.u_macro/A_REN
   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20
   PASS  coverage     lines 96.363 %, branches 94.355 % (at least 90)
   PASS  gatesim      every run, synthesized and final netlists, seeds 1 to 3 and all ones
   PASS  ir           VDD_SW 0.7225 %, VDD_AON 0.069352 %, VSS 0.42528 % (at most 1.6)
   PASS  power        78.32 mW on the run test=workload, mode func, corner slow_1p08V_125C
   PASS  routing      0 of 97923 signal nets open, 0 violations
   PASS  drc, lvs, antenna, equiv, rtl, structure, crossings, clocks, sdc, electrical

The project's own checks passed on the same layout:

===================================== =====================================================
Check                                 Result
===================================== =====================================================
scan shift                            8 chains of 1,492 flops on ``clk``, 1 of 649 on
                                      ``ring_clk``
four-state run from reset             0 clock edges with an unknown control output
insertion delay of ``clk``            1.446 to 1.808 ns slow, 0.655 to 0.889 ns fast, every
                                      mode, 11,951 sinks with the 15 macros (at most 3.0 ns)
cells by domain and supply            ``ring_clk`` tree of 127 cells, all in the strip;
                                      1,054 buffers in the strip drive its loads
TopMetal2 spacing (TM2.bR)            pass
antenna diodes                        350 diodes, none on a net that can be high in sleep
tap points                            5, 4 and 9 tap pins match the sign-off's sources
===================================== =====================================================

Against the routed sign-off of the earlier RTL (runs/signoff_routed.rst):

==================================== ================= =================
Figure                               Earlier layout    This layout
==================================== ================= =================
cells (sign-off's count)             80,802            81,324
setup, slow corner, func and sleep   +0.139 ns         +0.359 ns
hold, fast corner                    +0.113 ns         +0.122 ns
insertion delay, slow corner         1.48 to 1.99 ns   1.446 to 1.808 ns
power at the peak workload           76.9 mW           78.3 mW
drop on ``VDD_SW``                   0.72%             0.72%
mutants caught (all, control)        19, 17            26, 19
gate-level runs                      fail from ones    pass
==================================== ================= =================

The four survivors of the drawn 30 are the unreset fill count of
``can_sort`` and the unreset stage register of the engine (both reloaded
before any port can see them), the prescaler's start value (the interface
chapter does not fix where the longer quanta fall) and the test-mode term
of the ``scan_out`` clamp (the RTL's switched-domain scan outputs are
constant, so no RTL test can see it). The survivor among the 20 in control
logic is the zero test of the front end's shadow counter, which is
reloaded before it can reach zero under the interface chapter's timing
rules. These reasons come from reading the RTL; none was proved.
