Worst case of frame ends
========================

The Specification (Frame ends under load) derives the longest wait of a
done record when sixteen frames end in the same bit, each routed to
every channel and the host, with a host frame in the copy unit's way, and
gives the outcome at each nominal rate. Release 1.1's overload run came
close to that case at the shortest bit only, with frames that ended a few
bits apart. The ``worst`` run plays it exactly, at a nominal bit of 15,
133 and 225 cycles, on release 1.1's RTL. It is a second patch over the
ECO's sources (eco/eco1_worst.patch), run by ``make eco1-worst-case`` in
the four-state simulator with registers starting at 0; the Verification
chapter (Worst case of frame ends) describes its checks. Release 1.1's
design, its patch and its sign-off configuration are unchanged.

Results
-------

``make eco1-worst-case`` on release 1.1's RTL, about 30 s::

   worst: bit 15 cycles, 48 received, 24 forwarded, 24 dropped whole (12, 12, 0 by round), CNT_NO_SLOT +24
   worst: host header -4 cycles ahead of round 2, last host copy 137, 143, 695 cycles after each round's EOF6
   worst: bit 133 cycles, 48 received, 42 forwarded, 6 dropped whole (1, 5, 0 by round), CNT_NO_SLOT +6
   worst: host header -4 cycles ahead of round 2, last host copy 577, 589, 140 cycles after each round's EOF6
   worst: bit 225 cycles, 48 received, 48 forwarded, 0 dropped whole (0, 0, 0 by round), CNT_NO_SLOT +0
   worst: host header -4 cycles ahead of round 2, last host copy 629, 845, 140 cycles after each round's EOF6
   worst case: PASS

====================== ============== ============================ =======
Nominal bit            Specification  Dropped whole, worst round   Verdict
====================== ============== ============================ =======
15 cycles              most dropped   12 of 16                     pass
133 cycles (1 Mbit/s)  3 to 10        5 of 16                      pass
225 cycles             none           0                            pass
====================== ============== ============================ =======

At 133 cycles the round with the host frame ahead of it lost 5 records,
between the 3 derived without re-sorts and the 10 with them. The other
round lost 1. At 225 cycles the last host copy of that round started on
the stream 845 cycles after the sixth end-of-frame bit, against the
derived wait of about 900 cycles and a deadline of 4 x 225 = 900. A bit
of 134 cycles, also legal at 1 Mbit/s, gave the same drops.

The host frame's place was chosen at 133 cycles. Taken from 6 cycles
after to 20 cycles before the nodes' sample point in the second round's
sixth end-of-frame bit, it cost that round 5 frames, and at 4 to 6
cycles after it gave the latest host copy (589 cycles). Ahead of the
first round, or further from the point, it cost 1 to 4.

Release 1.0
-----------

``make eco1-worst-case ECO1_WORST_RTL=rtl`` runs the same patch on
release 1.0's RTL. At 15 cycles it fails with 63 lines, among them::

   FAIL worst: 215 free slots after the drain
   FAIL worst: channel 0 sent RTR id=406 dlc=0 src=0 at 162378 ns, which no frame received on channel 6 gives in order
   FAIL worst: channel 0 sent RTR id=40e dlc=1 src=0 at 173531 ns, round 2 of channel 14 on the route of round 1
   FAIL worst: channel 0 sent 0 copies of the host frame

At 133 and 225 cycles release 1.0 passes with every frame forwarded. It
takes records after the next start of frame (host copies up to 775
cycles after the sixth end-of-frame bit at 133 cycles, against 532), but
its fault needs the channel's next search to run first, which at these
bits comes about 1,600 cycles later. The run sees only copies at the
ports and cannot tell a late record from one taken in time.

Checks seen to fail
-------------------

Besides release 1.0, temporary copies of the run failed as they must:
with the bound at 133 cycles set to 4 (``5 frames of round 2 dropped
whole at a bit of 133 cycles, at most 4 allowed``), with each counter's
expectation and the free-slot count shifted, with the run's watchdog at
150 us, without the third round's early start of frame (the four-bit
and same-bit checks), and with the host sink ready 3% of the time
(``CNT_HOST_FULL`` rose by 2). The checks of a copy of the source's own
frame, of the host stream's source field, of a copy before its frame was
valid and of the retry, cancel and host-error counters were not seen to
fail.

Not covered
-----------

The run is not part of the sign-off's testbench, so the gate-level runs,
mutants and coverage do not see it. It uses classic base frames without
data at quanta of one cycle, and the third round has no next start of
frame. The weaknesses are listed in the Verification chapter (Known
weaknesses).
