Release 1.2: test changes
=========================

Three checks carried over from release 1.1 were weak: the engines'
assertion on a head loaded over a waiting done record failed in
four-state simulation before the reset was known, the worst-case run of
frame ends could not tell a done record taken late from one taken in
time, and the frozen table's except list of release 1.1's sign-off
configuration was a hand copy of the ECO's removed cells that nothing
compared. None of the changes alters release 1.1, its patches or its
``make eco1-worst-case``.

Assertion before the reset
--------------------------

The assertion ``no_head_over_done`` of ``can_engine`` was disabled by
``!rst_n``. The reset synchronizers have no asynchronous reset, so in
four-state simulation ``rst_n`` is unknown until they have been clocked
twice, the disable is not taken, and the assertion fails in all sixteen
contexts at the first ``clk`` edge. Release 1.1's worst-case runs worked
around that by starting every register at 0. eco/r12.patch, which applies
over release 1.1's patch, disables the assertion while ``rst_n !== 1'b1``.
The asynchronous resets of the context registers act on the fall of
``rst_n`` from unknown to 0, so the assertion starts only after they have
been applied.

Synthesis of release 1.2's sources (``make r12-synth``) gave a netlist
equal byte for byte to release 1.1's (``cmp build/r12/synth/cangw.v
build/eco1/synth/cangw.v``), as did a second synthesis of the same
sources with four threads. Verilator's lint (``--lint-only --assert``)
accepts the patched sources.

Record waits in the worst case
------------------------------

``make worst-case`` (eco/r12_worst.mk) applies release 1.1's patch,
eco/r12.patch and eco/r12_worst.patch to a copy in build/r12/worst and
runs the ``worst`` run at 15, 133 and 225 cycles a bit in four-state
simulation from unknown registers. eco/r12_worst.patch is release 1.1's
worst-case patch with a record monitor added. It notes, for every channel,
when a done record is raised in its context, when the engine loads it into
its done port and when ``can_copy`` takes it, and when the engine's last
stage acts on each start of frame. After the drain each record's wait,
from its round's sixth end-of-frame bit at the outside nodes' sample point
to ``can_copy``, must not exceed the Specification's longest wait of 900
cycles (Frame ends under load), which ``+worst_wait_limit`` can lower. A
valid record must leave its context no later than the channel's next start
of frame, and the three counts of records must agree on every channel.

Frozen except list
------------------

``make eco1-edits`` now ends with scripts/check_frozen_except.py, which
compares the except list of the frozen table in release 1.1's sign-off
configuration with ``removed_cells`` of build/eco1/edits.json, in content
and order. It runs whether or not the edits were remade, and
``ECO_FROZEN_CONFIG`` names another configuration to compare. The list
was not changed.

Results
-------

``make worst-case`` on release 1.2's sources::

   worst: bit 15 cycles, 48 received, 24 forwarded, 24 dropped whole (12, 12, 0 by round), CNT_NO_SLOT +24
   worst: 48 done records, 24 valid; longest wait 190, 231, 626 cycles after each round's EOF6 (channels 7, 5, 11), limit 900
   worst: valid records left their context 17 cycles or more before the next start of frame
   worst: bit 133 cycles, 48 received, 42 forwarded, 6 dropped whole (1, 5, 0 by round), CNT_NO_SLOT +6
   worst: 48 done records, 42 valid; longest wait 606, 634, 132 cycles after each round's EOF6 (channels 1, 15, 9), limit 900
   worst: valid records left their context 9 cycles or more before the next start of frame
   worst: bit 225 cycles, 48 received, 48 forwarded, 0 dropped whole (0, 0, 0 by round), CNT_NO_SLOT +0
   worst: 48 done records, 48 valid; longest wait 621, 837, 132 cycles after each round's EOF6 (channels 7, 5, 13), limit 900
   worst: valid records left their context 121 cycles or more before the next start of frame
   worst case: PASS

No assertion failed in the three runs, and the drops, counters and last
host copies equal those of release 1.1's runs with registers at 0. The
longest waits at 133 cycles are those of records dropped at the next
start of frame (channel 1 in round 1, channel 15 in round 2).

``make eco1-edits FLOW_THREADS=4`` with the edits up to date::

   frozen except: the 882 names of signoff/cangw_eco1.toml equal the cells removed in build/eco1/edits.json

=============================== ======================= ===================================
Run                             Release 1.1             Release 1.2
=============================== ======================= ===================================
Registers at start              0                       unknown
Assertion at the first edge     fails in 16 contexts    disabled until the reset is known
Record wait                     not measured            held to 900 cycles
Valid record after the next     not seen                fails
start of frame
Release 1.0 at 133 cycles       passes                  fails (6 records late)
Frozen except list              not compared            compared on every ``make
                                                        eco1-edits``
=============================== ======================= ===================================

Checks seen to fail
-------------------

Without eco/r12.patch, in four-state simulation from unknown registers
(``make worst-case R12_WORST_BITS=15 R12_WORST_PATCHES="eco/eco1.patch
eco/r12_worst.patch"``), the testbench passed but the assertion failed in
all 16 contexts at 3.75 ns, the first ``clk`` edge, and the run failed::

   worst case: the simulator ended with status 1 at 15 cycles
   worst case: FAIL

With eco/r12.patch and a local patch that lets a context ask for a new
transmit head while its done record waits (``& !done_want_r`` taken out of
the head request in ``can_engine``, kept in build/bad and not committed),
``make worst-case R12_WORST_BITS=133 R12_WORST_PATCHES="eco/eco1.patch
eco/r12.patch eco/r12_worst.patch build/bad/head_over_done.patch"``
failed with the assertion 20 times, first at 204.6 us in context 3 of
engine 0, long after the reset, besides 94 failures of the testbench.
Among those are copies under the wrong route and eleven records of round
1 taken 7,020 to 7,252 cycles after their sixth end-of-frame bit::

   worst case: the simulator ended with status 1 at 133 cycles
   worst case: FAIL

Release 1.0's RTL (``make worst-case R12_WORST_RTL=rtl``) failed at 15
cycles with 81 lines, 19 of them from the record checks, and at 133
cycles, which passed in release 1.1's run, with the new check alone::

   FAIL worst: done record of round 1 from channel 1 left its context 31 cycles after the next start of frame, still valid
   FAIL worst: done record of round 2 from channel 1 left its context 191 cycles after the next start of frame, still valid
   FAIL worst: done record of round 2 from channel 9 left its context 39 cycles after the next start of frame, still valid
   worst: 48 done records, 48 valid; longest wait 606, 767, 132 cycles after each round's EOF6 (channels 1, 1, 9), limit 900
   worst: valid records left their context up to 191 cycles after the next start of frame

At 225 cycles release 1.0 passed with the same waits and margins as
release 1.2: in this case it takes every record before the next start of
frame.

With the limit lowered (``make worst-case R12_WORST_BITS=225
R12_WORST_ARGS=+worst_wait_limit=800``)::

   FAIL worst: done record of round 2 from channel 5 taken 837 cycles after its EOF6, over the longest wait of 800

With a copy of the sign-off configuration that lacks one removed cell
(``grep -v "^  '_086871_',$" signoff/cangw_eco1.toml >
build/bad/cangw_eco1_one_less.toml``, then ``make eco1-edits
FLOW_THREADS=4 ECO_FROZEN_CONFIG=build/bad/cangw_eco1_one_less.toml``)::

   FAIL frozen except: build/bad/cangw_eco1_one_less.toml leaves out 1 of the removed cells: _086871_

The script also failed as it must on a missing file, an added name and
two names swapped.

Run times
---------

The simulator used two threads, and the machine was running a layout
flow with six threads at the same time, so the times varied between
repeats.

================================================ ===========================
Run                                              Wall time
================================================ ===========================
``make worst-case``, 15 cycles                   2.8 to 3.4 s
``make worst-case``, 133 cycles                  9.1 to 15.5 s
``make worst-case``, 225 cycles                  16.3 to 25.3 s
``make worst-case``, all three                   28.6 to 35.6 s
Without eco/r12.patch, 15 cycles                 3.0 to 4.0 s
Head request over a waiting record, 133 cycles   9.7 to 14.2 s
Release 1.0, all three                           34.7 to 36.5 s
Limit 800, 225 cycles                            24.6 to 25.3 s
``make eco1-edits``, edits up to date            7.0 to 8.0 s
``make eco1-worst-case`` (unchanged)             31.2 s
================================================ ===========================

Not covered
-----------

The record monitor reads ``done_want_q`` and ``s3_sof`` of the engines and
the done ports inside ``cangw`` by name, so it runs on RTL only and must
follow a rename. The limit of 900 cycles is the Specification's rounded
figure. Release 1.0 still passes at 225 cycles, where its fault does not
appear in this case. The third round has no next start of frame from the
outside nodes, so its records are held to the wait limit alone. The
sign-off of release 1.2 was not run.
