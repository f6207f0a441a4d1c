ECO stage on development edits
==============================

The ECO stage (``make eco1``, flow/eco1.tcl) was run on the final database
of release 1.0 as the flow rebuilds it, with edits written by a throwaway
script while the real ones are prepared. Thirty logic cells of the
switched domain, six in each of ``g_engine[0]``, ``u_sort``, ``u_store``,
``u_copy`` and ``u_filter``, were deleted and replaced by new instances of
the same master on the same nets. Four new ``sg13g2_and2_1`` gates each
take the A and B nets of a ``nand2`` in four of those units and drive its
A input through a new net, which keeps the function. The edits change 137
nets. Every cell picked had at least 1 ns of setup slack.

The stand-in edits used the network commands (``make_net``,
``make_instance``, ``disconnect_pin``, ``connect_pin``, ``delete_instance``,
``delete_net``), and each works on the router's database. The edits of the
real fix (runs/eco1_record.rst) are database calls of the same kind
(``dbNet_create``, ``dbInst_create``, connect and disconnect of a pin,
``dbInst_destroy``). A new instance is unplaced and has no supply until the
stage places it and runs ``global_connect``. Names are given as the
database spells them, brackets escaped, inside braces
(``{u_filter.res_index_q\[56\]}``).

Steps
-----

The new cells were placed at the mean of their nets' centres and
legalized with every other cell locked: 4.1 um from their targets on
average and 13.9 um at most, none in the always-on strip. No cell of
release 1.0 moved. The router took the 137 changed nets with 50 violations
in its first pass and none after the fifth. The routed repair found
setup, hold, slew and load met, undid its one round of hold padding and
changed nothing. No antenna violation was found after routing.

========================================== ==========
Step                                       Time
========================================== ==========
edits, placement, incremental global route 12 s
detailed route                             10 s
repair on extracted wires                  24 s
fill, final report, GDS merge              33 s
``make eco1`` in all                       1 min 26 s
========================================== ==========

The total includes about 7 s in which make confirms that the stages of
release 1.0 are up to date. A second ``make eco1`` reran nothing, and a
rerun of the whole stage gave a final DEF identical byte for byte.

Results
-------

Sign-off (``--only slack,electrical``, ``--only routing,drc`` and ``--only
antenna,placement``, with ``-D build=build/eco1``) against the report of
release 1.0's own build::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   figures: period_ns=7.5 setup_slack_ns=0.40394 hold_slack_ns=0.11146
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed

===================================== =============== ===============
Figure                                Release 1.0     ECO
===================================== =============== ===============
Setup, func and sleep, slow corner    +0.40408 ns     +0.40394 ns
Setup, shift, slow corner             +2.0395 ns      +2.0367 ns
Setup, func, typical and fast corner  +1.833, +2.422  +1.833, +2.422
Hold, slow corner                     +0.34838 ns     +0.34914 ns
Hold, fast corner                     +0.11146 ns     +0.11146 ns
Slew, capacitance, fanout over limit  0               0
Router violations                     0               0
Opens, shorts, DRC markers            0               0
Cells without fill                    100,830         100,834
===================================== =============== ===============

All nine layout checks of ``make eco1-checks`` passed on the ECO's final
layout: clock gating and gate placement, scan shift through all nine
chains, four-state reset, sleep and wake on channels 0 and 1, insertion
delay (1.898 to 2.282 ns slow), domains, TopMetal2 spacing, antenna
diodes and taps.

Not checked
-----------

The ECO has no sign-off configuration of its own yet, and of the
sign-off's checks only the six above ran: equivalence, crossings, the
frozen comparison with release 1.0, IR drop and LVS did not.
The edits were chosen away from critical paths and from the strip, so the
repair step and the antenna repair had nothing to do.
