Release 1.0
===========

The RTL with clock gating throughout (frozen at c92c7ad) was signed off
from a clean checkout of commit 700bab4 with
``make signoff SIGNOFF_ARGS=--record``, six flow threads. The layout it
rebuilt is the one of the gated layout's first sign-off
(runs/clock_gating.rst): the final DEF is identical byte for byte. Then
``signoff run signoff/cangw.toml --release`` ran on commit e775f49, which
adds only the run table's figures that the first run recorded.

Two earlier attempts were stopped. ``make signoff`` at 0a6377d failed an
own check, the sleep and wake run, whose cut-frame test no longer held
once the testbench's nodes stopped at the next bit (mended in 79c1a84).
``make signoff`` and the release run at efb6d8b were stopped when the
disk filled, together with every other run of the session.

Verdicts
--------

``make signoff`` at 700bab4::

   SIGNOFF PASS cangw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/cangw.toml --release`` at e775f49::

   SIGNOFF PASS cangw: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` is not applicable in a run that writes runs/signoff.csv. The
kit's extra DRC rules are not part of either run (a release of over
10,000 cells leaves them out). ``make drc-full`` ran them on the identical
layout for 2 h 38 min on one core without ending before the disk filled,
so they have no result; that stands as the row ``drc-full`` in
signoff/pending.

Excerpts of the sign-off report of 700bab4::

   PASS  slack        60 of 60 items passed
     setup/func/slow_1p08V_125C 0.40408 ns, u_regs.g_channel[0].ctrl[0] to ...u_bittime.ssp_st_q[1]
     hold/func/fast_1p32V_m40C 0.11146 ns, ring_in[3] to u_aon.u_ring.wdata[27]
   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20
   PASS  coverage     lines 97.143 %, branches 95.061 %
   PASS  power        33.77 mW on the run test=workload, mode func, corner slow_1p08V_125C
   PASS  ir           drop/VDD_SW 0.38602 %, drop/VDD_AON 0.026204 %, drop/VSS 0.225 % (at most 1.6)
   PASS  drc          deck ran 590 KLayout rules
   PASS  goals        die_area_um2 4.6642e+06 (at most 4.665e+06)

Own checks
----------

Every own check of ``make signoff`` passed at 700bab4::

   all                          12655   11211  88.6%
   clock gates 167
   clock gating: PASS
   gate placement: PASS
   mutant scan_out_clamp: equal to the RTL
   mutant ssp_gate_enable: equal to the RTL
   mutant proofs: PASS
   scan shift: PASS          (eight chains of 1,499 to 1,501 flops, one of 649)
   four-state reset: PASS
   sleep-wake: 167825 edges checked, 0 with an unknown output (wake on channel 0)
   sleep-wake: 181033 edges checked, 0 with an unknown output (wake on channel 1)
   sleep-wake: PASS
   insertion: func slow, 12021 sinks (15 macros), 1.899 to 2.283 ns
   insertion delay: PASS     (every mode and corner)
   domain placement: PASS
   TM2.bR: PASS
   antenna diodes: PASS
   taps: PASS

``make handoff`` and ``make check-handoff`` in the same checkout at
e775f49, from the signed-off database, ended in ``handoff views: PASS``. ``make
sort-latency`` at e010f13 gave 22 cycles for every seed.

Figures
-------

=============================== ============================== =====================
Figure                          Value                          Run
=============================== ============================== =====================
Setup, slow corner              +0.404 ns (func, sleep),       sign-off, 700bab4
                                +1.742 ns (shift)
Hold, fast corner               +0.111 ns                      sign-off, 700bab4
Insertion delay of ``clk``      1.899 to 2.283 ns slow,        own check, 700bab4
                                0.913 to 1.111 ns fast
Registers behind a clock gate   11,211 of 12,655 (88.6%),      own check, 700bab4
                                167 gates
Power, peak workload            33.8 mW                        sign-off, 700bab4
Static drop                     0.39% ``VDD_SW``, 0.03%        sign-off, 700bab4
                                ``VDD_AON``, 0.23% ``VSS``
Mutants                         26 of 30, 19 of 20 in control  sign-off, 700bab4
Coverage                        97.1% lines, 95.1% branches    sign-off, 700bab4
Testbench run time              35.6 s on a quiet machine      own measure, e010f13
                                (37.7 s in the sign-off)
Synthesized cells               82,267 (77,241 without         sign-off, 700bab4
                                buffers and ties)
Die                             2,639.41 x 1,767.15 um,        sign-off, 700bab4
                                4,664,233 um2
=============================== ============================== =====================

Open
----

* The kit's extra DRC rules have no result on the final layout
  (signoff/pending, ``drc-full``).
* The eight testbench runs take 35.6 s, over the 30 s budget. A quarter
  of the time is the per-slot count logic of ``can_slots``.
