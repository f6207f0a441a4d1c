Clock gating throughout
=======================

The requirements ask for clock gating throughout. The RTL frozen at
e02da77 held 31 clock gates, all on configuration registers, so 5.7% of
the registers took their clock through a gate and the engine contexts,
slot counts, queue state, store and filter pipelines, copy unit, host
stream buffers, front-end counters and ring node took the clock in every
cycle behind a hold multiplexer. This change of the frozen RTL follows
that finding against the requirement.

Every unit now gates each register group that holds its value in some
cycles through ``cell_clock_gate``, with ``scan_en`` as the test enable.
The first version opened each gate on its group's exact load condition.
It doubled the testbench's run time: the simulator evaluates the fan-in of
each latch-based gate's enable on every pass, and those enables reached
through ready, grant and compare logic of other units (2,716 cells in the
union of enable cones, against 130 before). The same paths were the
timing risk of an enable that must settle ahead of the clock tree. The
enables were therefore rebuilt as supersets from registers (a context's
turn, a pending request, a registered valid), with the exact load
condition kept in each register's data select. The union of enable cones
fell to 987 cells, the number of gates from 368 to 167, and the run time
to about 1.4 times that of the ungated design. The sequencer's 36 flops
went back to the free clock, because any gate on them needs the whole
next-state logic in its enable. Microarchitecture (Clock gating) gives
the gates of each unit.

The flow places each gate beside the register nearest the centre of the
registers that it drives, before legalization. The clock tree is built
through the gates.

Own checks on the final layout, run by ``make signoff``:

::

   all                          12655   11211  88.6%
   clock gates 167
   clock gating: PASS
   gates 167, distance to their registers' centre: median 11.4 um, largest 382.4 um
     (u_aon.u_wake.g_channel[0].u_gate_frame.u_cell, 75 registers)
   gate placement: PASS
   insertion: func slow, 12021 sinks (15 macros), 1.899 to 2.283 ns
   insertion delay: PASS

The gating check failed as it should on the synthesized netlist of
0352d5b (5.7% behind 31 gates), and the placement check on the baseline
layout of the frozen RTL, where the table data gate stood 370 um from its
registers.

Sign-off of the gated layout (commit c92c7ad's RTL, FLOW_THREADS=6), from
the sign-off's report:

::

   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
         total: 34.03 mW on the run test=workload, mode func, corner slow_1p08V_125C
   PASS  ir           3 of 3 items passed
         drop/VDD_SW: 0.38926 % (at most 1.6), 4.2 mV at clkbuf_7_3_0_clk
         drop/VDD_AON: 0.025833 % (at most 1.6), 0.279 mV
         drop/VSS: 0.22667 % (at most 1.6), 2.45 mV

========================== ============================ ============================
Figure                     Before (sign-off of 81d2285) After (gated layout)
========================== ============================ ============================
Synthesized cells          81,324                       82,267
Registers                  12,585                       12,655
Registers behind a gate    721 (5.7%)                   11,211 (88.6%)
Clock gates                31                           167
Power, peak workload       78.3 mW                      34.0 mW
Setup, slow corner         +0.359 ns                    +0.404 ns
Hold, fast corner          +0.122 ns                    +0.111 ns
Insertion delay, slow      1.446 to 1.808 ns            1.899 to 2.283 ns
Drop on ``VDD_SW``         0.72%                        0.39%
Drop on ``VDD_AON``        0.07%                        0.03%
Drop on ``VSS``            0.43%                        0.23%
Die area                   4,664,233 um2                4,664,233 um2
========================== ============================ ============================

Power is the sign-off's figure for the same workload run
(``+test=workload``), at the slow corner. Of the 34.0 mW, 11.3 mW is
clock power and 16.6 mW sequential.

The outline did not shrink. The superset enables keep each register's
data select, and the gates and a few enable registers were added, so the
synthesized area grew from 2,428,840 to 2,445,414 um2. At exactly 53%
that netlist would need a core of 4,613,989 um2 and a die of about
4,706,000 um2, over the locked goal of 4,665,000 um2. The held outline
gives 53.6% at start (the placed-design check), inside the specification's
53% with the check's tolerance, so it stays. The planned cell count in
runs/first_synthesis.rst does not move.

Not done or not checked here: the power before and after comes from two
layouts with the same workload run, not from one netlist with and without
gates; the mutant run of this sign-off used the testbench before the
exact secondary-sample-point test and is repeated in the final sign-off.
