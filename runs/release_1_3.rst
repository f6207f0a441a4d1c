Release 1.3
===========

Release 1.3 is commit eb54265: release 1.2's function with narrower clock
gates, gated spare flops and two placement regions, laid out in build/r13
and finished by a timing ECO in two rounds on the routed layout
(build/r13/eco and build/r13/eco2; runs/r13_power.rst,
runs/r13_layout.rst, runs/r13_equivalence.rst). It is not signed off: the
mutant bar is one mutant short, on an enable that changes no output, and
the own check of clock gate placement fails on two gates. The first
layout of release 1.3, c0fd876, failed its sign-off on setup, slew, load
and placement legality; its record follows this one.

Clean make signoff of eb54265
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone made at 63646e0
with an empty build folder at 07:48, which built release 1.0's placement
for the pins and release 1.3's layout from scratch (synthesis to the final
stage in about 20 minutes). The clone was updated to 3b30890 and then to
eb54265 while only the timing ECO changed, and the run of eb54265, from
08:53, kept every stage whose inputs' content was unchanged (synthesis to
the final stage) and ran the ECO's two rounds (each with the sign-off's
extraction of its input, 11 and 12 minutes), the project's own checks, the
worst-case runs, the re-sort testbench, the mutant proofs and the unit
proofs against release 1.2's RTL, then the sign-off (66 minutes) and the
droop estimate: 1 h 55 min in all, beside a hand-off and release run of
its own build for part of the time. The clone had no lock folder beside
it, so the lock check was not applicable there. The final DEF of both ECO
rounds equals that of the development build (build r13s) byte for byte.

The sign-off's verdict::

   SIGNOFF OPEN cangw_r13 (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside) [open]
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

   worst tile VDD_SW: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 46.99 pC on 885.5 pF, 53.1 mV; decap for the limit 561 pF, room for 659 pF
   failing tiles: VDD_SW 0 of 6, VDD_AON 0 of 3, VSS 0 of 6
   droop: PASS

Power was 29.22 mW (goal at most 33.9 mW), setup +0.008 ns in ``func``
and ``sleep`` and +0.812 ns in ``shift`` at the slow corner, hold +0.087
ns at the fast corner, 110,536 placed cells, 82,560 synthesized. The
mutants check's open item is the row ``cangw_r13:mutants:all`` of
``signoff/pending`` (a tool row, tried again in this run: survivor 30 is
still undecided by the sign-off, and ``make mutant-proofs`` proves it
equal on release 1.3's RTL).

Own checks of the same run:

============================ =========================================================
Check                        Result
============================ =========================================================
clock gating                 11,824 of 13,254 registers (89.2%) behind 446 gates: pass;
                             gate placement: fail, 2 gates more than 50 um from the
                             box of their registers (row ``gate-placement``)
scan shift                   pass
four-state reset             pass
sleep and wake               pass
insertion delay              pass, 2.244 to 2.954 ns at the slow corner
domains                      pass
TopMetal2 spacing            pass
antenna diodes               pass
supply taps                  pass
mutant proofs                pass (tests/cases/mutants_r13)
worst case of frame ends     pass
re-sort latency              pass, 22 cycles
equivalence with release 1.2 pass, every changed unit in three steps
droop estimate               pass, every tile of every rail within 54 mV
============================ =========================================================

The earlier runs of this session on the same clone, at 63646e0 and
3b30890, were stopped once they had shown their fault: the first failed
the own check of insertion delay (3.192 ns), and the first round of the
ECO alone left setup at -0.137 ns (runs/r13_layout.rst).

Release run of eb54265
----------------------

``signoff run signoff/cangw_r13.toml --release`` ran in the working
checkout, with the lock compared against the shared lock folder, on the
clean clone's build (``-D build`` and ``-D layout`` set to its build/r13
and build/r13/eco2), from 10:48 after the clean run had ended, in 50
minutes with eight jobs. A first start at 09:38, beside the clean run, was
killed by the machine's memory limit (both sign-off processes held about
13 GB) after its checks up to power had passed; it is not counted. The
release bars allow nothing open, so the pending rows do not apply. Its
verdict::

   SIGNOFF FAIL cangw_r13 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  lock         2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed

Every other check passed: design, size, bench, structure, placement,
antenna, grid, crossings, equiv, frozen, parasitics, electrical, slack,
corners, coverage, macros, exceptions, constrained, clocks, sdc, power,
lvs, ir, gatesim, drc, routing and rtl. Its record check compared the
figures with the clean run's rows of runs/signoff.csv, which were in the
working checkout by then (adbae6a). The one failure is the mutant bar:
survivor 30, the inverted reset term of a context's stage-2 gate enable,
changes no output, the sign-off's analysis leaves it undecided, and the
locked testbench of a power job cannot catch it (Verification, Mutant
survivors).

Hand-off of eb54265
-------------------

``make handoff`` wrote the views of release 1.3's final layout into
build/r13/eco2/handoff of the clean clone with the spare list (4 min), and
``make check-handoff`` read them back against the final layout, the
supply sources, the final netlist and the clean run's sign-off (1 min):
``handoff views: PASS``. The spare list has 3,480 rows (435 spare flops
behind 150 island gates with their enable registers); every placed cell
lies within 135.6 um of an island of ``VDD_SW`` or 97.6 um of one of
``VDD_AON``, none beyond the 180 um of the pitch; and each SPEF corner
equals the sign-off's parasitics in net count, capacitance, resistance
and ``func`` slack::

   handoff: slow hand-off  109132 nets  C  1938.504  R 23960.766  setup   0.0077  hold   0.3521
   handoff: slow sign-off  109132 nets  C  1938.505  R 23960.766  setup   0.0077  hold   0.3521
   handoff: fast hand-off  109132 nets  C  1523.111  R 23960.766  setup   2.2859  hold   0.0853
   handoff: fast sign-off  109132 nets  C  1523.111  R 23960.766  setup   2.2859  hold   0.0853

The hand-off's timer reads setup and hold 0.7 and 1.6 ps under the
sign-off run's own timing (+0.0084 and +0.0869 ns).

Not run
-------

The kit's full DRC deck with its extra rules (``make drc-full``) ran at the
start of the session on the layout of c0fd876 and found no marker
(runs/drc_full.rst). A run on the first ECO round's layout of 3b30890 was
stopped after 20 minutes to free cores for the second round, and the
final layout of eb54265 got no run of it; the sign-off's DRC with the
main rules passed on it. It is the first run for the next session.

Release 1.3's first layout (c0fd876)
------------------------------------

Clean make signoff of c0fd876
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of c0fd876 rebuilt
release 1.0's placement for the pins and release 1.3's layout in
99 minutes, beside the test command on another clean clone,, ran the project's own checks, the worst-case runs, the
re-sort testbench, the mutant proofs and the unit proofs against release
1.2's RTL, then the sign-off and the droop estimate. The clone had no lock
folder beside it, so the lock check was not applicable there.

The sign-off's verdict::

   SIGNOFF FAIL cangw_r13 (not signed off): 25 passed; failed: placement; open: mutants, slack, electrical; not applicable: lock, rebuilt, levels, faults, record
   fail legal: check_placement: region placement (700): u_aon.FILLER_13_4024, u_aon.FILLER_13_4026 and 698 more
   fail setup/func/slow_1p08V_125C: -0.11844 ns (at least 0), u_copy.source_q[2]$_DFFE_PP_/Q to u_copy.ev_no_match$_DFF_PN0_/D
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  goals        3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared

and the droop estimate after it::

   worst tile VDD_SW: (2, 0) at x 1756 to 2629 um, y 11 to 884 um, 47.61 pC on 897.0 pF, 53.1 mV
   failing tiles: VDD_SW 0 of 6, VDD_AON 0 of 3, VSS 0 of 6
   droop: PASS

Power was 29.09 mW (goal at most 33.9 mW), setup -0.118 ns in ``func``
and ``sleep`` and +1.003 ns in ``shift`` at the slow corner, hold +0.106
ns at the fast corner, 110,093 placed cells, 82,560 synthesized.

Own checks of the same run:

============================ =========================================================
Check                        Result
============================ =========================================================
clock gating                 11,824 of 13,254 registers (89.2%) behind 446 gates: pass;
                             gate placement: fail, 17 gates more than 50 um from the
                             box of their registers (row ``gate-placement``)
scan shift                   pass
four-state reset             pass
sleep and wake               pass
insertion delay              pass, 2.038 to 2.954 ns at the slow corner
domains                      fail, 4 switched cells drive strip cells (row
                             ``domain-placement``)
TopMetal2 spacing            pass
antenna diodes               pass
supply taps                  pass
mutant proofs                pass (tests/cases/mutants_r13)
worst case of frame ends     pass
re-sort latency              pass, 22 cycles
equivalence with release 1.2 pass, every changed unit in three steps
droop estimate               pass, every tile of every rail within 54 mV
============================ =========================================================

The rows of ``signoff/pending`` at c0fd876 covered the setup path, the slew
and load pins and the mutant bar. The rows for the gate placement, the
domains and the fill cells' legality were added after this run
(51da9d9), since it found them.

Release run of c0fd876
^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/cangw_r13.toml --release`` ran in the working
checkout beside the clean run, on build/r13, whose final DEF equals the
clean run's byte for byte (the same md5), with the lock compared against
the shared lock folder. The release bars allow nothing open, so the pending rows do not
apply. Its verdicts::

   PASS  lock         2 of 2 items passed
   FAIL  placement    2 of 3 items passed
           fail legal: check_placement: region placement (700): u_aon.FILLER_13_4024, u_aon.FILLER_13_4026 and 698 more
   FAIL  electrical   16 of 28 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_aon.load_slew47546/A 2.738 ns (at most 2.507)
   FAIL  slack        58 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.11844 ns (at least 0), u_copy.source_q[2]$_DFFE_PP_/Q to u_copy.ev_no_match$_DFF_PN0_/D

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL cangw_r13 (not signed off): 27 passed; failed: mutants, placement, slack, electrical; not applicable: rebuilt, levels, faults

Every other check passed: design, size, structure, crossings, antenna,
frozen, grid, coverage, equiv, bench, parasitics, corners, power, drc,
lvs, exceptions, clocks, constrained, sdc, macros, routing, ir, rtl and
gatesim. The run took 102 minutes. Its record check compared the figures
with the clean run's rows of runs/signoff.csv, which were in the working
checkout by then (52b8ee3).

Hand-off of c0fd876
^^^^^^^^^^^^^^^^^^^

``make handoff`` wrote the views of release 1.3's final layout into
build/r13/handoff with the spare list, and ``make check-handoff`` read them
back against the final layout, the supply sources, the final netlist and
the clean run's sign-off: ``handoff views: PASS``. The spare list has 3,480
rows (435 spare flops behind 150 island gates with their enable
registers), every placed cell lies within 138.9 um of an island of its
domain, and each SPEF corner equals the sign-off's parasitics in net count,
capacitance, resistance and ``func`` slack (setup -0.1199 ns, hold
+0.3614 ns slow; +2.3113 and +0.1064 ns fast).

Not run on c0fd876
^^^^^^^^^^^^^^^^^^

The kit's full DRC deck with its extra rules (``make drc-full``) was not
run on release 1.3's layout; the sign-off's DRC with the main rules
passed.
