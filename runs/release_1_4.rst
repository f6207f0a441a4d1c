Release 1.4
===========

Release 1.4 is commit b759f57: release 1.3's design with the faults of
runs/r14_faults.rst mended by eco/r14.patch, laid out again in build/r14
with release 1.3's stages, pins and outline and a clock tree at a skew
limit of 0.05 ns of buffers alone, then the timing ECO's two rounds on
the sign-off's parasitics (build/r14/eco and build/r14/eco2), which
found nothing to repair and left the layout as routed. It is not signed
off: the mutant bar is one mutant short on the same survivor as release
1.3's, an enable that changes no output.

Make signoff of b759f57
-----------------------

``make signoff SIGNOFF_ARGS=--record`` ran in the working checkout at
b759f57 from 00:56, with the documents of this record not yet committed,
on the build whose stages were kept by the content of their inputs
(synthesis to the second ECO round), and took 56 minutes: the sign-off
(49 minutes, six jobs, beside the full DRC deck for part of the time),
then the own checks on its parasitics, the mutant proofs, the worst-case
runs, the re-sort testbench, the check of the ring handshake and the
droop estimate. A clone made at f67c310 for continuous integration, whose
build folder started empty, was updated to d651098 and b759f57 and built
release 1.4's layout and both ECO rounds (17 minutes): its routed DEF and
the final DEF of each ECO round equal the working build's byte for byte.

The sign-off's verdict::

   SIGNOFF OPEN cangw_r14 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside) [open: tool: ...]
   PASS  crossings    13 of 13 items passed
   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  placement    3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           3 of 3 items passed
   PASS  power        4 of 4 items passed

and the droop estimate after it::

   worst tile VDD_SW: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 46.93 pC on 886.4 pF, 52.9 mV; decap for the limit 569 pF, room for 665 pF
   worst tile VDD_AON: (0, 0) at x 10 to 883 um, y 11 to 884 um, 1.94 pC on 71.2 pF, 27.2 mV
   failing tiles: VDD_SW 0 of 6, VDD_AON 0 of 3, VSS 0 of 6
   droop: PASS

============================== ================= ================= ====================
Figure                         Release 1.3       Release 1.4       Sign-off item
                               (eb54265)         (b759f57)
============================== ================= ================= ====================
power at the peak workload     29.22 mW          29.54 mW          power (goal 33.9)
setup, ``func``, slow          +0.008 ns         +0.295 ns         slack
setup, ``shift``, slow         +0.812 ns         +1.941 ns         slack
hold, fast                     +0.087 ns         +0.096 ns         slack
latest core clock sink, slow,  3.143 ns          2.945 ns          own check
sign-off parasitics
static drop ``VDD_SW``         4.45 mV           3.94 mV (0.36%)   ir (limit 1.6%)
static drop ``VDD_AON``        0.37 mV           0.35 mV (0.03%)   ir
static drop ``VSS``            3.04 mV           2.58 mV (0.24%)   ir
synthesized cells              82,560            83,179            size
placed cells                   110,536           110,621           placement
cell area                      1,734,361 um2     1,742,446 um2
testbench runs                 10, 66 s          12, 50 s          bench
============================== ================= ================= ====================

Power rose by 0.32 mW: clock 11.22 mW against 11.05, sequential 11.40
against 11.34, combinational 5.46 against 5.38, leakage 0.130 against
0.129. The worst setup path runs from the copy unit's state register to
a descriptor register (``u_copy.state_q[1]`` to ``u_copy.desc_q[16]``),
and the worst hold is a scan input into a front end's scan flop. Release
1.2's margins were +0.364 and +0.107 ns. The mutant bar's open item is
the row ``cangw_r14:mutants:all`` of ``signoff/pending``.

Own checks of the same run:

============================ =========================================================
Check                        Result
============================ =========================================================
clock gating                 11,841 of 13,273 registers (89.2%) behind 446 gates: pass;
                             gate placement: pass, median 10.2 um from the centre of
                             their registers
scan shift                   pass, chains of 1,573 flops (one of 1,567) and 695
four-state reset             pass
sleep and wake               pass
insertion delay              pass, 2.262 to 2.945 ns slow and 0.962 to 1.243 ns fast
                             in every mode, on the sign-off's parasitics
domains                      pass
TopMetal2 spacing            pass
antenna diodes               pass
supply taps                  pass
mutant proofs                pass (tests/cases/mutants_r13 on release 1.4's RTL)
worst case of frame ends     pass at 15, 133 and 225 cycles a bit
re-sort latency              pass, 22 cycles
ring handshake crossing      pass, 1,376 and 474 take edges, none changing
droop estimate               pass, every tile of every rail within 54 mV
============================ =========================================================

Release run of b759f57
----------------------

``signoff run signoff/cangw_r14.toml --release`` ran in the working
checkout at fbbbf15 (the layout's files as at b759f57, the lock compared
against the shared lock folder) on the same build, from 02:19, beside the
full DRC deck, continuous integration and a rebuild of release 1.2's
layout, with six jobs, in 50 minutes. The release bars allow nothing
open, so the pending rows do not apply. Its verdict::

   SIGNOFF FAIL cangw_r14 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  lock         2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed

Every other check passed, the frozen ports, pins and outline among them,
and its record check found the figures of runs/signoff.csv again.

Hand-off of b759f57
-------------------

``make handoff`` wrote the views of release 1.4's final layout into
build/r14/eco2/handoff with the spare list, and ``make check-handoff``
read them back against the final layout, the supply sources, the final
netlist and the sign-off run above: ``handoff views: PASS``. The spare
list has 3,480 rows (435 spare flops behind 150 island gates), the LEF
has the layout's 213 signal pins and 18 tap pins, and each SPEF corner
equals the sign-off's parasitics::

   handoff: slow hand-off  109204 nets  C  1908.154  R 23125.769  setup   0.2935  hold   0.3528
   handoff: slow sign-off  109204 nets  C  1908.154  R 23125.769  setup   0.2935  hold   0.3528
   handoff: fast hand-off  109204 nets  C  1499.264  R 23125.769  setup   2.3760  hold   0.0955
   handoff: fast sign-off  109204 nets  C  1499.264  R 23125.769  setup   2.3760  hold   0.0955

Mutants again at 924bb70
------------------------

``signoff run signoff/cangw_r14.toml --only mutants -j 8`` ran at
924bb70 with the sign-off's version 1.6d, on release 1.4's RTL rebuilt
from the patches on a new machine, to try the open row
``cangw_r14:mutants:all`` again (736 s). It drew the same mutants with the
same survivors, and survivor 30 is still undecided, so the row stays::

   OPEN  mutants      1 of 2 items passed, 736 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside) [open: tool: ...]
           pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
           note: survivor 30 (all): ../../var/cache/cangw/main_build/r14/src/rtl/can_engine.sv:1707: '~rst_n' inverted in 's2_turn_q[k] | ~rst_n', in the logic of g_engine[0].u_engine.g_ctx[6].g_on.u_gate_stage2.en
   SIGNOFF PARTIAL cangw_r14 (not signed off): 0 passed; open: mutants; not run: ...

Survivors 11, 22, 29, 30 and 31 (over all modules) and 95 and 99 (control
logic) are those of the run of b759f57. No layout changed, so no
picture is new.

Not run
-------

No unit-by-unit proof against release 1.3's RTL was run: the changed
files (``aon_ring_node``, ``can_regs``, ``can_engine``, ``can_bittime``
and the top's wiring of the sequencer's reset in ``cangw``) differ by
intent, and every other file is unchanged. The sign-off's
equivalence of the final netlist with the synthesized one and its RTL
check passed.
