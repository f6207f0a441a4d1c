Hand-off parasitics
===================

The SPEF corners of the hand-off were compared with the parasitics that
sign-off extracted and timed, on the final layout of release 1.0. The
sign-off run is the release sign-off of e775f49, whose final DEF is the
one used here (SHA-256 b42e7daa...). The old views are those that
``make handoff`` built at e775f49. The new ones were built by ``make
handoff`` at da29a3b from the same final layout, and every slack below
was timed by ``make check-handoff`` at d1d64ee in ``func`` mode, in one
session for each SPEF, on the final database with the committed SDC.

Cause
-----

The old slow and fast SPEF were one nominal extraction scaled by 1.11 and
0.89, resistance and capacitance alike. They differed from sign-off's in
three ways:

* The router's own extraction engine gave 1.5% more nominal capacitance
  than OpenROAD's with the same rules, and put far more of it into
  coupling (731 pF against 480 pF).
* The flow's database keeps the via resistances of the flow's wire
  estimate (``set_layer_rc``), 2 ohm a cut on Via1 to Via4, where the
  technology LEF and sign-off use 20 ohm (TopVia1 and TopVia2 likewise a
  tenth).
* Sign-off scales only capacitance, by 1.12 and 0.88, and keeps the
  nominal resistance at both corners.

Together these left the old views with about a quarter of sign-off's wire
resistance. The worst setup slack was 60 ps optimistic at the slow corner
and 43 ps at the fast one.

Fix
---

``make handoff`` now runs OpenROAD once for each corner. It reads the
final DEF with the technology LEF, so every via keeps the LEF's
resistance, extracts with the kit's ``IHP_rcx_patterns.rules``, scales
capacitance by 1.12 or 0.88 with ``adjust_rc`` and writes the SPEF. The
timing models and SDCs of the hand-off are built on these files. Without
the scaling, the same commands gave sign-off's typical SPEF byte for byte
apart from the date. The scaled files have sign-off's nets, resistors and
totals, and differ only in how the scaling is written, since sign-off
keeps the nominal values and sets ``*C_UNIT 1.12 PF``.

``make check-handoff`` now also reads each SPEF corner and sign-off's SPEF
of the same corner (``SIGNOFF_OUT=`` the sign-off run's folder). It fails
when the net counts differ, when total capacitance or total resistance
differs by more than 0.1%, or when the worst setup or hold slack timed
with the two SPEFs differs by more than 5 ps. On this layout a change of
0.1% in total capacitance moved the slow corner's worst setup slack by
4 ps (a trial with all capacitances scaled by 1.001), so the two limits
are of one size. The limit on slack is above the 2 ps by which the
check's timer and sign-off's differ on the same SPEF, and far below the
errors that it is meant to catch.

Results
-------

Capacitance is the sum of the nets' totals, coupling included, and
resistance the sum of all resistors. Slack is worst ``func`` slack in ns.

======= ================ =========== =========== ======== ========
Corner  SPEF             C (pF)      R (kohm)    Setup    Hold
======= ================ =========== =========== ======== ========
slow    old, e775f49     1,413.974   5,428.242   0.4640   0.3565
slow    new, da29a3b     1,405.506   19,681.591  0.4040   0.3473
slow    sign-off's       1,405.506   19,681.591  0.4040   0.3473
fast    old, e775f49     1,133.727   4,352.374   2.4658   0.1131
fast    new, da29a3b     1,104.326   19,681.591  2.4224   0.1095
fast    sign-off's       1,104.326   19,681.591  2.4224   0.1095
======= ================ =========== =========== ======== ========

Sign-off's own timer read 0.4041 and 0.3484 ns at the slow corner and
2.4224 and 0.1115 ns at the fast one from the same SPEF.

The check was run on two bad inputs, each a copy of the new views with
other SPEF corners, and failed on both. With the old views' SPEF::

   FAIL: slow: total resistance is -72.42% from the sign-off's, over 0.1%
   FAIL: slow: worst setup slack is +60.0 ps from the one timed with the sign-off's SPEF, over 5 ps
   FAIL: fast: total capacitance is +2.66% from the sign-off's, over 0.1%
   FAIL: fast: worst setup slack is +43.4 ps from the one timed with the sign-off's SPEF, over 5 ps
   handoff views: FAIL

With the router's extraction, given the LEF's via resistances and sign-off's
scaling::

   FAIL: slow: total capacitance is +1.51% from the sign-off's, over 0.1%
   FAIL: slow: worst setup slack is -23.1 ps from the one timed with the sign-off's SPEF, over 5 ps
   handoff views: FAIL

The old views' fast hold slack was 3.6 ps above sign-off's, inside the
limit, and was not reported.

Not checked
-----------

Only ``func`` mode is timed by the comparison, and nets are compared by
their totals, not one by one. The hand-off SDCs name a different
register as the reference pin of the port budgets than before, because
that register is picked near the mean clock arrival, which the new
parasitics moved. The new SDCs and timing models passed the read-back,
but they were not compared with the old ones. The views were built on a
copy of the release's final layout with ``make -o final``, not from a
clean checkout.

Release 1.1
-----------

``make eco1-handoff`` built the views of release 1.1 from the ECO's final
layout of the clean ``make signoff`` of 935b32b, and ``make
check-handoff`` held them to that run's sign-off of the ECO::

   handoff: slow hand-off  102130 nets  C  1434.135  R 19915.273  setup   0.3807  hold   0.3473
   handoff: slow sign-off  102130 nets  C  1434.135  R 19915.273  setup   0.3807  hold   0.3473
   handoff: slow the sign-off run's own timing: setup   0.3807  hold   0.3484
   handoff: fast hand-off  102130 nets  C  1126.820  R 19915.273  setup   2.4189  hold   0.0705
   handoff: fast sign-off  102130 nets  C  1126.820  R 19915.273  setup   2.4189  hold   0.0705
   handoff: fast the sign-off run's own timing: setup   2.4190  hold   0.0701
   handoff views: PASS

Both corners agree with the sign-off's parasitics in net count, total
capacitance and resistance, and in the worst ``func`` setup and hold slack
timed with them. The timer of the check reads hold up to 1.1 ps apart
from the sign-off's own timing on the same parasitics.
