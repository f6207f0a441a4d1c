Static drop maps of the three rails
===================================

The sign-off's ir check was run alone on the routed layout of the frozen
RTL of 81d2285, with ``--only ir -j 3``. It needs no other check before it:
it runs the peak workload on the final netlist for the power itself, and
took 740 s. Each rail is fed at its TopMetal2 taps alone, as
signoff/cangw.toml gives them, at the slow corner's 1.08 V.

============ ========== ============= ========= ================ =====================
Rail         Power      Worst drop    Share     Mean drop (pins) Worst place (um)
============ ========== ============= ========= ================ =====================
``VDD_SW``   76.9 mW    7.80 mV       0.72%     7.09 mV          (1675.6, 725.4)
``VDD_AON``  1.41 mW    0.75 mV       0.07%     0.46 mV          (16.1, 68.5)
``VSS``      78.3 mW    4.59 mV       0.43%     3.86 mV          (1258.6, 1175.3)
============ ========== ============= ========= ================ =====================

The limit is 1.6% of 1.08 V (17.3 mV) on each rail, so the switched rail
keeps more than half of it in hand. These are the figures of the sign-off
run of 81d2285 to the hundredth of a percent.

``make ir-maps IR_RUN=FOLDER`` draws one map a rail from the voltage of
every cell and macro supply pin in the run's ``ir/NET.voltage.csv``
(runs/ir_VDD_SW.png, runs/ir_VDD_AON.png, runs/ir_VSS.png). Each pixel
holds the largest drop of the pins inside it, the taps are the white
marks, and the colour scale spans the rail's own range, so the three maps
do not share one scale. The always-on strip is drawn eleven times its
height.

The switched rail's drop is spread evenly over the core: 98% of its pins lie
between 6.1 and 7.6 mV, the least is 4.7 mV under the middle north tap, and
the worst is in the central column between the macro stacks. The macros' own
supply pins, the dots inside their outlines, read a few tenths of a
millivolt below the cells beside them. ``VSS`` is worst in the middle of the
die and best along the south edge, which holds six of its nine taps. On
``VDD_AON`` the worst pin is the ring clock's root buffer at the strip's
west end, beyond the westmost tap.
