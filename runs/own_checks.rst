The layout's own checks on bad inputs
=====================================

Each of the project's own checks of the final layout (``make own-checks``)
was run once on an input that breaks what it checks, and failed there.
The runs below used the layouts of this round; none of the bad inputs is
kept.

========================== ========================================= ===============================================
Check                      Bad input                                 What it printed
========================== ========================================= ===============================================
scan shift                 final netlist with the scan input of one  ``FAIL: chain 0 does not carry its input to
                           flop of chain 0 tied low                  its output``, ``scan shift: FAIL``
four-state reset           final netlist with the clock of the       ``FAIL at 1871 ns: unknown control output
                           sequencer's isolation register tied low   ... host_in_ready=x``, 218 clock edges with an
                                                                     unknown control output
insertion delay            the placed layout, before the clock tree  ``FAIL: insertion delay of clk reaches
                           (placement estimates)                     83.689 ns``; the same estimate after the tree
                                                                     read 1.696 to 2.197 ns and passed
domain placement           the first routed layout                   ``FAIL: port can_rx[0] feeds the strip and 1
                                                                     cells outside it``, a real fault, since mended
antenna diodes             final layout with one diode of a switched ``FAIL: diode ANTENNA_102 on VDD_SW guards
                           row moved onto ``can_rx[2]``              can_rx[2], which can be high in sleep``
TopMetal2 spacing          two 6 um lines 4 um apart over 60 um; a   ``TM2.bR: FAIL (1 places)`` on both; pairs of
                           6 um and a 3 um line likewise             5 um lines, lines 6 um apart and runs of 40 um
                                                                     passed
taps                       the configuration without supply sources  ``FAIL: the sources of VDD_SW are not its pins``
                                                                     with the lines to use
clock gating               the synthesized netlist of 0352d5b,       ``FAIL 5.7% of registers behind a clock gate,
                           before the units were gated               below 75%``, ``clock gating: FAIL``
gate placement             the final layout of the frozen RTL        ``FAIL u_regs.u_gate_lo.u_cell: at (806.9,
                           (81d2285's flow)                          631.3), outside its 32 registers' box``
mutant proofs              the edge detector's mutant 31 (rx_prev_q  ``mutant edge: FAIL, not proved equal (exit
                           held at 1) proved in ``can_bittime``      1)``, ``mutant proofs: FAIL``; the checker found
                           alone                                     a difference at ``smp_valid``
hand-off views             the abstract with one ``VDD_AON`` tap     ``FAIL: the LEF taps of VDD_AON are not the
                           removed; a fast model without             layout's``; ``LEF macro cangw pin scan_en
                           ``scan_en`` and a shift SDC that sources  missing from liberty cell``; ``line 7 sources a
                           a file and names a missing port           file``; ``port 'scan_enable' not found``
hand-off parasitics        the views with release 1.0's SPEF corners ``FAIL: slow: total resistance is -72.42%
                           (one extraction scaled by 1.11 and 0.89)  from the sign-off's, over 0.1%``, ``FAIL: slow:
                                                                     worst setup slack is +60.0 ps from the one timed
                                                                     with the sign-off's SPEF, over 5 ps``
sleep and wake             final netlist with the isolation input    ``FAIL unknown at a ring_clk edge (supply off):
                           of the ``can_tx[5]`` clamp tied low       ports can_tx=1111111111x11111; always-on
                                                                     outputs net8934
                                                                     (u_aon.u_clamp.g_can_tx[5].u_clamp.u_cell/X)``,
                                                                     ``sleep-wake: FAIL`` in both runs
========================== ========================================= ===============================================

The scan shift test checks that every chain carries a random sequence
from its input to its output, and that the chains together hold every
scan flop of the netlist (eight chains of 1,488 and one of 649 in the
last run). The domain check's first version counted the clock gates' test
enables among the scan enables, and walked from a clock gate's test pin
into the clock tree. Both were seen on the first routed layout and mended
before the runs above.
