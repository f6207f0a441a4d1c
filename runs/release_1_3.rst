Release 1.3
===========

Release 1.3 is commit c0fd876: release 1.2's function with narrower clock
gates, gated spare flops and two placement regions, laid out in build/r13
(runs/r13_power.rst, runs/r13_layout.rst, runs/r13_equivalence.rst). It is
not signed off.

Clean make signoff
------------------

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

Release run
-----------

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

Hand-off
--------

``make handoff`` wrote the views of release 1.3's final layout into
build/r13/handoff with the spare list, and ``make check-handoff`` read them
back against the final layout, the supply sources, the final netlist and
the clean run's sign-off: ``handoff views: PASS``. The spare list has 3,480
rows (435 spare flops behind 150 island gates with their enable
registers), every placed cell lies within 138.9 um of an island of its
domain, and each SPEF corner equals the sign-off's parasitics in net count,
capacitance, resistance and ``func`` slack (setup -0.1199 ns, hold
+0.3614 ns slow; +2.3113 and +0.1064 ns fast).

Not run
-------

The kit's full DRC deck with its extra rules (``make drc-full``) was not
run on release 1.3's layout; the sign-off's DRC with the main rules
passed.
