The kit's extra DRC rules
=========================

``make drc-full`` runs the sign-off's ``drc`` check with the kit's extra
rules on. It used to call the sign-off command without a thread count, so
the extra deck ran whole on one core and had not ended after 2 h 38 min
on release 1.0's layout. It now passes the flow's thread count (six), with
which the sign-off command cuts the extra deck into six parts that run side
by side, four at a time on a die of this size, beside the main rules' own
runs. ``make eco1-drc-full`` does the same on the ECO's final layout.

Runs
----

Both runs shared the machine with the ECO's development runs and the
sign-off runs of this session.

Release 1.0's final layout (build of this session, whose final DEF is
release 1.0's byte for byte) was started at 07:34 as a first measure, and
stopped at 09:05 to free its cores once the ECO's layout existed.

Release 1.1's final layout (the ECO's layout of this session, whose final
DEF equals the one of the clean ``make signoff`` of 935b32b byte for byte)
was started at 09:03.

==================================== ===================== =====================
Part of the deck                     Release 1.0 layout    Release 1.1 layout
==================================== ===================== =====================
main rules, wells                    32 min, 0 markers     25 min, 0 markers
main rules, front end (tiled)        33 min, 0 markers     27 min, 0 markers
main rules, back end (tiled)         40 min, 0 markers     34 min, 0 markers
extra, LU.a                          20 min, 0 markers     17 min, 0 markers
extra, LU.d                          22 min, 0 markers     19 min, 0 markers
extra, LU.d1                         58 min, 0 markers     54 min, 0 markers
extra, metal, via and slot rules     43 min, 0 markers     37 min, 0 markers
extra, LU.c and LU.c1                no end in 91 min      206 min, 0 markers
extra, the remaining rules           no end in 91 min      135 min, 0 markers
==================================== ===================== =====================

Times are from the start of the run to the part's report. A part that
started when a lane freed ran for less than its row says.

Result
------

The whole deck ended on release 1.1's final layout with no marker. The
sign-off's report of ``make eco1-drc-full``::

   PASS  drc          3 of 3 items passed, 12687 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

The target took 3 h 32 min in all. The latch-up rules LU.c and LU.c1 are
the longest part, 3 h 26 min, so the run time is theirs. On release 1.0's
layout the same parts that ended found no marker either.

The row ``drc-full`` is no longer in signoff/pending.

Release 1.2
-----------

``make drc-full`` runs the same deck on release 1.2's final layout. It ran
with six threads from 19:07, on the layout of build/r12b, which the
working tree of 10fa2fa built just before that commit. The clean ``make
signoff`` of 10fa2fa gave a final DEF equal to it byte for byte, and
KLayout's ``strmcmp`` finds the two GDS files equal. The machine also ran
that sign-off, a power run and the hand-off on six to eight threads.

==================================== =========================
Part of the deck                     Release 1.2 layout
==================================== =========================
main rules, wells                    8 min, 0 markers
main rules, front end (tiled)        14 min, 0 markers
main rules, back end (tiled)         15 min, 0 markers
extra, LU.a                          14 min, 0 markers
extra, LU.d                          31 min, 0 markers
extra, LU.d1                         29 min, 0 markers
extra, metal, via and slot rules     17 min, 0 markers
extra, LU.c and LU.c1                24 min, 0 markers
extra, the remaining rules           64 min, 0 markers
==================================== =========================

Times here run from each part's own start to its report. The deck ran 862
rules and ended with no marker in 74 min::

   PASS  drc          3 of 3 items passed, 4454 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

The latch-up rules LU.c and LU.c1, which took 3 h 26 min on release 1.1's
layout, took 24 min here. The cause of the shorter run was not looked
into.

Release 1.3
-----------

``make drc-full`` ran on release 1.3's final layout of c0fd876, in the
checkout and build of that commit's clean ``make signoff``, from 06:15 at
the start of a session, with six threads. It shared the machine with the layout and ECO
runs of that session, on four to eight threads.

==================================== =========================
Part of the deck                     Release 1.3 layout
                                     (c0fd876)
==================================== =========================
main rules, wells                    9 min, 0 markers
main rules, front end (tiled)        15 min, 0 markers
main rules, back end (tiled)         16 min, 0 markers
extra, LU.a                          15 min, 0 markers
extra, LU.d                          31 min, 0 markers
extra, LU.d1                         30 min, 0 markers
extra, metal, via and slot rules     19 min, 0 markers
extra, LU.c and LU.c1                26 min, 0 markers
extra, the remaining rules           70 min, 0 markers
==================================== =========================

Times run from each part's own start to its report. The deck ran 862
rules and ended with no marker; the target took 1 h 19 min::

   PASS  drc          3 of 3 items passed, 4704 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

Release 1.3's final layout changed after that run (the south-east region's
edge, scan chains by sectors and the timing ECO); the deck on the new
final layout is recorded in the record of release 1.3 (runs/release_1_3.rst).

Release 1.4
-----------

``make drc-full`` ran on release 1.4's final layout (build/r14/eco2 of the
``make signoff`` of b759f57) with six threads. A first start at 01:14,
beside that sign-off's own DRC and LVS, was stopped after 18 minutes when
the machine had 5 GB of memory left, and the run was started again at
01:23, once those had ended. It shared the machine with the end of the
sign-off, the hand-off, a run of continuous integration and the release
run. The deck ran 862 rules in six extra parts beside the main rules and
ended with no marker; the target took 59 minutes::

   PASS  drc          3 of 3 items passed, 3544 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

The row ``drc-full`` is no longer in signoff/pending.

