Static drop maps of the three rails
===================================

The maps are drawn from the ir output of the sign-off of 700bab4
(``make signoff`` on a clean checkout, SIGNOFF PASS; runs/release_1_0.rst).
Each rail is fed at its TopMetal2 taps alone, as signoff/cangw.toml gives
them, at the slow corner's 1.08 V, with the peak workload's power.

============ ========== ============= ========= ================ ==================================
Rail         Power      Worst drop    Share     Mean drop (pins) Worst place (um)
============ ========== ============= ========= ================ ==================================
``VDD_SW``   33.3 mW    4.17 mV       0.39%     3.10 mV          (812.9, 634.5), a clock buffer
``VDD_AON``  0.51 mW    0.28 mV       0.03%     0.16 mV          (1085.9, 68.4)
``VSS``      33.8 mW    2.43 mV       0.23%     1.67 mV          (812.9, 631.6), a clock buffer
============ ========== ============= ========= ================ ==================================

The specification's limit is 2% at 1.25 times the peak workload. A static
drop is proportional to the current, so that is 1.6% at the peak workload,
17.3 mV of 1.08 V, which the sign-off applies on each rail. Before clock
gating (sign-off of 81d2285) the drops were 7.80 mV (0.72%) on ``VDD_SW``,
0.75 mV (0.07%) on ``VDD_AON`` and 4.59 mV (0.43%) on ``VSS``, at 78.3 mW.

``make ir-maps IR_RUN=FOLDER`` draws one map a rail from the voltage of
every cell and macro supply pin in the run's ``ir/NET.voltage.csv``
(runs/ir_VDD_SW.png, runs/ir_VDD_AON.png, runs/ir_VSS.png). Each pixel
holds the largest drop of the pins inside it, the taps are the white
marks, and the colour scale spans the rail's own range, so the three maps
do not share one scale. The always-on strip is drawn eleven times its
height.

The switched rail's worst pins lie in the central column between the
macro stacks, at the clock tree's buffers west of the frame store's
arbiters, and the least drop is under the north taps. ``VSS`` follows the
same pattern. On ``VDD_AON`` the worst pin lies in the middle of the strip,
between two taps.
