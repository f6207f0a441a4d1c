Verification
============

The design is verified by a self-checking top testbench written from the
interface chapter, a testbench of ``can_sort`` alone, two Murphi models of
the transmit queue, equivalence of the placed netlist with the RTL, and the
project's own checks of the final layout. The sign-off command runs the top
testbench in Verilator, on the RTL and, from random and all-ones starts,
on the synthesized and final netlists. Output checks start once the
reset of the output's domain has been held and released, because the
netlists' flops start at random values.

Top testbench
-------------

The testbench drives sixteen outside CAN nodes, each bit-accurate with
stuffing, CRC-15, CRC-17 and CRC-21, acknowledgement and error frames, on
its own oscillator. A node keeps its oscillator time exactly, but each of
its quanta ends on the falling ``clk`` edge of the cycle that holds the
exact time. The block takes ``can_rx`` on rising edges only, so it sees
every bus edge in the same cycle either way, and the simulator has no time
steps of the nodes' own between ``clk`` edges. The line delay toward
``can_rx`` is moved the same way. A host stream source and sink apply random
backpressure, and a ring master writes and reads registers on
``ring_clk``. A reference model of the block at its ports scores every
frame, copy, drop, counter, register read and sequencer output.

================================== ===================================================================
Run                                Covers
================================== ===================================================================
``workload``                       all sixteen channels, back-to-back 64-byte FD frames at 1 Mbit/s
                                   nominal and exactly 8 Mbit/s data, four destinations each, one frame
                                   in five from the outside node, data phases overlapped, in one round
                                   (``+rounds=N`` for more); ``FIGURE data_phase_mbps`` and the steady
                                   window for power, which is the last round
``frames``                         classic and FD frames of every length, base and extended
                                   identifiers, remote frames, rewrite, host in and out with
                                   backpressure, bytes past the length zero on ``host_out``, sort
                                   order of standard 0x010 against extended 0x00040000
``errors``                         bus errors, lost arbitration, error passive, bus-off and recovery,
                                   retry limit, an error flag forced in the sixth end-of-frame bit,
                                   all sixteen channels bus-off at once (through failed attempts and
                                   through dominant bits after an error flag) with their copies
                                   dropped
``drops``                          full queues, no free slot, zero mask, full host queue with the
                                   free-slot count checked after draining, host framing errors, a
                                   partial table reload, a filter entry rewritten during a reception,
                                   a core reset with every queue full and 32 entries per queue after
``resets``                         each reset alone in mid-traffic and both together at the minimum
                                   length, from the state left by traffic at a random moment, in each
                                   cycle of a ring-to-core transfer, ``core_rst_n`` in each word of a
                                   host frame in both directions, and an access in the first cycle
                                   after each reset
``sequencer``                      sleep entry and wake through the ring and by selective wake, the
                                   transition tour of the sequencer's state graph with quiet outputs
                                   checked, ring accesses in every state including the fault state,
                                   sleep entry during ``core_rst_n``, a wake-frame edge in the
                                   detector's sample cycle on channels 0 and 1, a wake channel cleared
                                   in ``WAKE_CTRL`` inside a matching frame and set again before its
                                   end (that frame does not wake, the next matching one does), one bit
                                   shifted through the always-on scan chain with ``clk`` stopped
``decoder``                        the transition tour of the field decoder's state graph through
                                   received frames, with quiet outputs checked between the points the
                                   interface chapter names; a head given in intermission bit 1 and
                                   dropped by an overload frame, so that the next re-sort request for
                                   the channel meets a head that the sort unit still holds as live
``timing``                         exactly 8 Mbit/s exchange with outside nodes at both ends of the
                                   oscillator tolerance, the shortest data bit after resynchronization,
                                   one 500 kbit/s exchange, a one-cycle disturbance of ``can_rx`` on the
                                   exact edge of the secondary sample point and one data quantum either
                                   side, at data quanta of one and two cycles and line delays from 0.5
                                   to 30.5 cycles, a disturbance within a cycle of the point at 8 Mbit/s
                                   and line delays of 0 and 150 ns, the length of the block's nominal
                                   bits against the quantum rule, edges displaced beyond SJW,
                                   ``tdc_enable`` set during a frame; at quanta of whole cycles, the
                                   error flag after a failed check at the secondary sample point
                                   while ``can_rx`` stays dominant without a new edge, and received
                                   frames cut by clearing ``enable`` just after the sixth EOF bit and
                                   while the identifier's slot request is under way
``frames +seed=2 +short_nominal``  
                                   the frames run with every channel but channel 0 at the 150 ns
                                   nominal bit (20 quanta of one cycle, phase segment 2 less SJW at 12
                                   cycles), without the sort-order step, whose wait is set for 4 Mbit/s;
                                   a routed frame with no copy anywhere must show as a no-slot drop
``overload``                       sixteen channels receiving back-to-back shortest frames (remote or
                                   without payload) at the shortest nominal bit that the timing rules
                                   allow (15 cycles: quanta of one cycle, ``tseg1`` 2, ``tseg2`` 12,
                                   ``sjw`` 1), ten a channel, every route naming every channel and the
                                   host with a rewrite, one frame in three matching nothing; every copy
                                   is held to its frame's route, the host stream to each source's order,
                                   equal keys to queue order, and the frames received to those forwarded
                                   plus ``CNT_NO_MATCH`` and ``CNT_NO_SLOT``, with all 256 slots free
                                   after the drain
``ring_resets``                    a read of ``SW_ID`` with ``core_rst_n`` low for 3 ``clk`` cycles from
                                   every ``clk`` cycle of the access (status 1 or 3 with data zero, or
                                   status 0 with the true value), and writes of ``CH_CTRL(7)`` and
                                   ``TBL_CMD`` with pulses of 4 to 9 cycles over the give-up, with
                                   every register that a write could reach by losing address bits read
                                   back (the named one holds its old value or exactly the data written)
``confinement``                    fault confinement after flags: receivers and transmitters with 7 to
                                   16 dominant bits after an active, passive or overload flag, a
                                   recessive stuff bit of a base and of an extended arbitration field
                                   sampled dominant, an error passive transmitter's ACK error with and
                                   without a dominant bit in its passive flag, and the secondary sample
                                   point at ``tdc_offset`` 0 and 1 with data quanta of one and two
                                   cycles, each at the formula's edge and one quantum off it
================================== ===================================================================

The last two runs came with release 1.4. Both fail on release 1.3's RTL,
with the outcomes that its faults gave, and pass on release 1.4's (run
record, Release 1.4). Besides the runs' own checks, a check of the ring handshake
against the crossing's bound is compiled in with ``RING_CROSSING_CHECK``:
at every ``clk`` edge at which the switched domain can take the access
fields (its synchronizer may have caught ``reg_req`` high two edges
before) and every ``ring_clk`` edge at which the ring node can take the
read data, the values taken must not have changed within the 7.5 ns of
the crossing's constraint plus 250 ps. It reaches into the design, which
the sign-off's testbench runs refuse, so ``make r14-ring-crossing`` runs
it in ``ring_resets`` and ``resets`` in the four-state simulator, and
``make r14-ring-crossing-bad-input`` shows it failing on release 1.3's
RTL. Both are in continuous integration.

The last two runs came with release 1.1, and both fail on release 1.0's
RTL (run record, Release 1.1: the failing case on release 1.0 and its
diagnosis). The runs of release 1.1 are those of its
design description in eco/, which lists the testbench of the patched copy.
Every run passes on the RTL of release 1.1. A run that failed would be
listed in signoff/pending with its symptom.

Worst case of frame ends
------------------------

``make eco1-worst-case`` (in continuous integration and in ``make
signoff``) runs the top testbench's ``worst`` run on release 1.1's RTL
in the four-state simulator, with registers starting at 0. The run is a
patch of its own over the ECO's sources (eco/), because its three runs
take about 30 s and would take the sign-off's testbench runs over their
time budget. It plays the worst case of the Specification (Frame ends
under load) at a nominal bit of ``+worst_bit`` cycles, with one-cycle
quanta, ``sjw`` 1 and ``tseg2`` at a fifth of the bit, but at least 12.
Sixteen outside nodes send the same three shortest frames back to back,
so that all sixteen end in the same bit and each next start of frame
comes four nominal bits after the sixth end-of-frame bit. The first two
rounds are routed to every other channel and the host with a rewrite
that names source and round, and the third goes to the host alone, so
that no queue holds more than 31 entries. A host frame routed to all
sixteen channels is taken four cycles after the nodes' sample point in
the second round's sixth end-of-frame bit (``+worst_advance``), which gave
the most drops and the longest wait at 1 Mbit/s among advances from -10 to
100 cycles ahead of either round. The outside nodes win every
arbitration, and the buses drain afterwards.

Every copy is held to its frame's route and to its source's order, and
the host frame's copy must reach every channel. Each frame must reach all its
destinations or none, the frames with none must equal the rise of
``CNT_NO_SLOT``, ``CNT_NO_MATCH``, ``CNT_QUEUE_FULL`` and ``CNT_HOST_FULL``
must not rise, and every slot must be free after the drain. At 225
cycles or more no frame may be dropped, and at 1 Mbit/s no more than 10
of a round, as the Specification's table allows.

=========== ========= ========== ============= ================================
Nominal bit Received  Forwarded  Dropped whole Last host copy after the sixth
                                 (by round)    EOF bit (by round), cycles
=========== ========= ========== ============= ================================
15 cycles   48        24         12, 12, 0     137, 143, 695
133 cycles  48        42         1, 5, 0       577, 589, 140
225 cycles  48        48         0, 0, 0       629, 845, 140
=========== ========= ========== ============= ================================

On release 1.0's RTL (``make eco1-worst-case ECO1_WORST_RTL=rtl``) the
run fails at 15 cycles with copies sent under another frame's route,
every host-frame copy lost and 41 slots never freed. At 133 and 225
cycles release 1.0 forwards every frame, some of them after the next
start of frame, and passes. The run record (Worst case of frame ends)
gives the failing lines.

Release 1.2 runs the same case with ``make worst-case``, from its own
version of the patch over release 1.2's sources, and starts every register
unknown. Release 1.2 holds the engines' assertion on a head loaded over a
waiting done record until the reset is known to be released (``disable
iff (rst_n !== 1'b1)``), which leaves the synthesized netlist unchanged, so
the run no longer needs registers to start at 0.

The release 1.2 run also follows each done record of a channel inside the
block: when its context raises it, when the engine loads it into its done
port, and when ``can_copy`` takes it, together with each start of frame as
the engine's last stage acts on it. A record's wait runs from the outside
nodes' sample point in its round's sixth end-of-frame bit to ``can_copy``
and must not exceed the Specification's longest wait of 900 cycles
(``+worst_wait_limit``). A record that is still valid must leave its
context no later than the channel's next start of frame, and the records
made, passed on and taken must agree in number on every channel.

=========== ============================ ===================================
Nominal bit Longest record wait by round Least margin of a valid record to
            (after the sixth EOF bit),   the next start of frame, cycles
            cycles
=========== ============================ ===================================
15 cycles   190, 231, 626                17
133 cycles  606, 634, 132                9
225 cycles  621, 837, 132                121
=========== ============================ ===================================

The longest waits at 133 cycles belong to records dropped at the next
start of frame, which ``can_copy`` still takes. On release 1.0's RTL
(``make worst-case R12_WORST_RTL=rtl``) the run now fails at 133 cycles
as well, with six valid records leaving their contexts 31 to 191 cycles
after the next start of frame. At 225 cycles release 1.0 takes every
record in time in this case, with the same waits as release 1.2, and
passes.

Re-sort testbench
-----------------

``make sort-latency`` runs ``can_sort`` alone and prints
``FIGURE resort_cycles``, the cycles from a re-sort request to the new head
for a full queue without contention; it fails above 24. It also runs the
stuck-oldest case, equal keys after compaction, compaction moving the head
during its transmission, a lower key written during the compare stages, a
flush during a re-sort, an attempt result during a move and random traffic.
It was seen to fail with the bound set to 21 and on four altered copies of
``can_sort``.

Mutant survivors
----------------

The RTL with clock gating throughout moved the sign-off's draw. Of the 30
mutants over all modules, 26 are caught (the bar is 85%), and of the 20 in
control logic, 19. On the RTL of release 1.1 the draw over all modules is
the same, with the same four survivors, and of the 20 in control logic 18
are caught: 94 and a new draw, 110, survive. Three survivors of the first draw on the gated RTL were
caught by checks added for them in the ``timing`` run: the edge detector's
previous value held at 1 (an error flag after a failed data-phase check
comes four cycles early), and two faults of the ok bit of an engine's done
record for a frame cut by clearing ``enable`` (a copy missing, or slots
that never come back). Two survivors are equal to the RTL, but the
sign-off's own analysis does not decide them on a design of this size;
``make mutant-proofs`` (part of ``make signoff``) applies each as a patch
from tests/cases/mutants, synthesizes it and proves it equal to the
unchanged RTL. The other reasons come from reading the RTL.

=================================================== =========================================
Mutant                                              Status
=================================================== =========================================
22: test-mode term of the ``scan_out`` clamp        proved equal over the whole block with
                                                    ``scan_out`` compared, because the RTL's
                                                    switched-domain scan outputs are
                                                    constant 0
28: ``ps2_q`` stuck at 1 in the secondary sample    proved equal in ``can_bittime`` alone; it
point's gate enable                                 only opens the gate in more cycles, and
                                                    every register behind it keeps its own
                                                    load condition
12: data prescaler's sum set to 1 while disabled    only moves where the one-cycle-longer
                                                    quanta fall, which the Interface chapter
                                                    leaves free
29: ``can_engine`` stage-2 fixed-stuff flag not     read only with a stage valid bit that is
reset                                               reset, and reloaded every cycle; the
                                                    checker gives no answer
94 (control): nominal prescaler's quantum end       delays the nominal quantum grid by one
cleared while disabled                              cycle after ``enable`` is set, until the
                                                    first falling edge hard-synchronizes it;
                                                    that equals the write taking effect one
                                                    cycle later, which the Interface chapter
                                                    leaves free
110 (control, release 1.1): wrap guard of           drawn in release 1.1's control set. The
``shadow_q`` in ``can_bittime`` stuck at 1          count reaches 0 only more than ``tseg2``
                                                    nominal quanta after a data sample point,
                                                    but the engine writes a data-phase error
                                                    within ``NCTX + 3`` cycles, and the timing
                                                    rules keep ``tseg2`` above that; an error
                                                    between ``BRS`` and the first data sample
                                                    point cannot occur. A probe of every bit
                                                    of a frame disturbed at 8 Mbit/s with the
                                                    150 ns nominal bit read the count at 3 to
                                                    10 at every error. Reasoning and that
                                                    probe only
=================================================== =========================================

On release 1.3's RTL (the patch of release 1.3 on release 1.2's
sources) the draw over all modules keeps release 1.2's four survivors
under new numbers (12, 22, 29 for release 1.2's 28, and 31 for 29) and
adds one, so 25 of 30 are caught against the bar of 26. Of the 20 in
control logic, 18 are caught (95 and 99 survive). The new survivor is an
enable of one of the new gates:

=================================================== =========================================
Mutant                                              Status
=================================================== =========================================
30: reset term of a context's stage-2 clock gate    proved equal in ``can_engine`` alone (the
enable inverted                                     patch inverts it in every context); it
                                                    opens the gate in every cycle out of
                                                    reset, and ``rx_r`` still loads only on
                                                    its stage-2 turn
99 (control): a constant of the buffer flags'       new in release 1.3's draw; not analysed,
clear on an abort or attempt end inverted           and the control bar (14 of 20) is met
=================================================== =========================================

The sign-off's own analysis leaves 30 undecided, also with ``patience =
3``, so its bar stays unmet (``signoff/pending``). The testbench is locked
as released in a power job, so no test was added for it. ``make
mutant-proofs`` with release 1.3's RTL (part of ``make release-1.3``)
proves 22, 29 and 30 equal (tests/cases/mutants_r13).

On release 1.4's RTL the same mutants survive (11, 22, 29, 30 and 31, and
95 and 99 in control logic), so the sign-off's bar stays one short
(``signoff/pending``).
The patches of tests/cases/mutants_r13 apply to release 1.4's RTL, and
``make mutant-proofs`` in ``make signoff`` proves 22, 29 and 30 equal on
it.

Release 1.3's gates lengthen the testbench's runs. Run one after the
other in one session on a loaded machine, the ten runs took 47 s on
release 1.2's RTL, 51 s with the engine gates alone, 57 s with the front
end, host and counter gates alone, and 62 s with both, because the
simulator evaluates every latch-based gate's enable on each of its
passes; the front ends' 64 new gates cost most (``signoff/pending``,
bench-time).

Known weaknesses
----------------

These were found by reading the testbench against the specification and
are not yet covered:

* Most runs use a 4 Mbit/s nominal profile to stay within the time budget.
  ``errors`` and ``decoder`` use a nominal bit of 20 quanta of one cycle
  (150 ns), with phase segment 2 less SJW at 12 cycles, one over the timing
  rules' minimum. 1 Mbit/s nominal runs in ``workload``, ``timing``, the
  error-flag part of ``errors`` and channel 0 of ``frames``; 500 kbit/s in
  one exchange; 5 Mbit/s data not at all.
* ``frames``, ``drops`` and ``resets`` run at 4 Mbit/s nominal, and only
  ``frames +seed=2 +short_nominal`` and ``overload`` run faster nominal
  bits.
* The counters are global, so the overload run holds the frames received
  to those forwarded and counted in total, not per channel. It accepts a
  frame that matches nothing in either ``CNT_NO_MATCH`` or ``CNT_NO_SLOT``,
  because a frame can be dropped for lack of time before its search ends.
* The overload run's outside nodes win every arbitration, so the block
  sends only after the load, and ten frames a channel are used. Its
  frames end close to one another but not in the same bit, which only
  the worst-case run plays.
* The worst-case run cannot tell a record taken late and forwarded from
  one taken in time, so release 1.0, which forwards records after the
  next start of frame, passes it at 133 and 225 cycles. The wait it
  prints is the start of each host copy on the stream, which comes
  after the record is taken; the filter's grant is not seen at the
  ports. Its third round has no next start of frame, so that deadline
  is not exercised there. It holds copies to each source's order, and
  the sort-key order between sources only in the overload run. It uses
  classic base frames without data and quanta of one cycle.
* It is not a run of the sign-off's testbench, so the sign-off's
  gate-level runs, mutants and coverage do not include it.
* In four-state simulation of release 1.1's RTL, the engines' assertion
  on a head loaded over a waiting done record fails at the first ``clk``
  edge, because the internal resets are unknown until the reset
  synchronizers have been clocked twice. The worst-case runs start every
  register at 0 for that reason; the sign-off's runs are two-state.
* No latency from the sixth end-of-frame bit to a queued copy is
  specified. The short-bit frames run allows 12 us, and the overload run's
  key-order check 10 us.
* The error flag found in the data phase at 1 Mbit/s nominal lies within
  a few nanoseconds of the check's upper bound (nominal phase segment 2
  plus 60 ns), depending on where the longer quanta fall. A change of the
  run's earlier ring traffic by two writes moved it to 61 ns over.
* With the outside nodes at exactly 8 Mbit/s the throughput figure equals
  128.000 whenever every frame is forwarded: it measures loss, not
  headroom.
* The outside nodes are always error active; they never go error passive
  or bus-off.
* The random start state of the reset runs is the state left by traffic at
  a random moment; random power-on values are left to the gate-level runs
  of the sign-off.
* Quiet outputs are checked in ``ON``, ``SLEEP`` and ``FAULT`` only.
* The wake detector is tested at a 13-cycle bit, not at its reset value of
  50.
* Ordering checks accept 2 us between near-simultaneous frames and a 10 us
  margin for a copy to count as queued, because the interface chapter gives
  no latency from the sixth end-of-frame bit to a queued copy.
* The secondary sample point is checked on its exact ``clk`` edge only for
  data quanta of whole cycles. At 8 Mbit/s, whose quanta alternate between
  one and two cycles, the edge depends on where the longer quanta fall,
  which the interface chapter leaves free, so ``can_rx`` is inverted for
  three cycles around the line delay plus ``tdc_offset``. Only
  ``tdc_offset`` 8 and the first recessive data bit of a frame are used.
* Setting ``tdc_enable`` within a frame is tried once per channel, by a
  write that lands in the data phase, at a line delay of 40 ns after a
  frame at 0 ns. It is cleared only after a data phase has ended, and
  never set in the nominal phase before ``res``.
* Resynchronization limited to SJW is disturbed beyond its limit only in
  the nominal phase at 1 Mbit/s, by two identifier bits stretched by 12
  quanta. A receiver's data phase is not disturbed beyond SJW.
* The wake detector sees an edge in the cycle of its sample point only in
  ``SLEEP``, not in ``QUIESCE`` to ``OFF``.
* Every run uses one seed.
* ``ring_resets`` tries each write offset with one pulse length, at one
  phase of ``clk`` against ``ring_clk``. A write that lands on a counter
  is not seen, since the pulse has already cleared the counters, and a
  ``TBL_CMD`` write to the route table is not swept. ``ring_rst_n`` meets
  ring accesses only in ``resets``. The crossing check takes the 7.5 ns
  bound with ideal clocks, as the constraint does, and stands in for a
  netlist simulation with delays or a proof of the handshake, neither of
  which was run.
* ``reg_rdata`` and ``reg_err`` of ``can_regs`` (33 flops) are reset by
  the sequencer's reset alone, which test mode holds inactive, so scan
  cannot exercise their reset pins.
* ``confinement`` assumes that the receive error count keeps counting
  above 127. Item by item it does not observe the front end's turn to
  recessive after a lost arbitration on its own, and it puts the
  dominant bit of a passive flag only in the flag's third bit. The
  overload case of a transmitter rests on ISO 11898-1's rule that a node
  stays transmitter until the bus is idle.
* The outside nodes' frame model still takes a recessive stuff bit of the
  arbitration field sampled dominant as lost arbitration. No run
  disturbs a node that way.
* The stuff bit right after the last arbitration bit counts as an
  arbitration stuff bit after a base frame's RTR and as a control bit
  after an extended frame's RTR. ISO 11898-1 leaves the boundary open,
  and no case of ``confinement`` tries it.
* Some runs depend on the order in which the simulator takes events of
  the same time step: a change of a node task that alters no behaviour
  changed the length of ``decoder`` by a tenth. The reads in the short
  states of ``sequencer`` also depend on the phase of ``clk`` against
  ``ring_clk`` when the run boots.
* Only the always-on scan chain is shifted in the testbench, with a single
  one after a flush of 2000 cycles. The eight chains on ``clk`` are left to
  the scan shift simulation of the sign-off scripts.
* The eight runs simulate about 0.82 million ``clk`` cycles together.
  With the clock gates, a cycle costs about 45 us of CPU time, a quarter
  of it in the per-slot count logic of ``can_slots``, which is evaluated
  on every rising ``clk`` edge. On a quiet machine the eight runs took
  35.6 s one after another (the ungated RTL with the longer runs took
  32 s), over the 30 s budget; the sign-off reported 37.7 s on a busy
  machine.
* The length of ``frames`` depends on the random payloads. FD frames
  without rate switch are kept off channel 0 (1 Mbit/s) by their
  identifiers and list positions, because one of 64 bytes there takes
  600 us.
* The record checks of release 1.2's worst-case run read the engines'
  ``done_want_q`` and ``s3_sof`` and the done ports inside ``cangw``, so
  they run on RTL only. The limit of 900 cycles is the Specification's
  rounded figure, and at 225 cycles it equals the four-bit deadline.

Sleep and wake on the final netlist
-----------------------------------

``make check-sleep-wake`` (part of ``make signoff``) runs the final routed
netlist with the SRAM models in the four-state simulator, with both clocks
at their periods and the test controls low. It reuses the testbench's
outside nodes, host stream models, ring master and reference model. Each
of two runs boots, loads the profiles and tables over the ring, sends
traffic on channels 2 to 5 and from the host, and then writes the sleep
command while channel 2 receives a 64-byte frame and a host frame waits in
the transmit queue of channel 5. In ``SLEEP`` a frame whose identifier is
outside the wake filter is sent on the wake channel and must not wake the
block, then a matching frame must. The first run wakes on channel 0, the
second on channel 1. After power-up the tables are loaded again and the
traffic and counters must match the reference model.

The testbench's load switch lowers ``pwr_good`` 2 us after ``pwr_sw_en``
falls and raises it 1 us after ``pwr_sw_en`` rises. From the fall of
``pwr_good`` to its rise every flop, latch, clock gate and SRAM macro of
the switched domain has unknown outputs, and its data inputs are unknown
too, so that it starts the switched reset in an unknown state. The macros
also lose their contents. A script finds these cells in the netlist by
type and by instance name outside ``u_aon``, and puts each on a wrapper of
the kit's model in a copy of the netlist. Forcing the same outputs made
the simulator about a hundred times slower.

At every edge of ``clk`` and ``ring_clk`` after the first reset, no output
port and no net that a cell of ``u_aon`` drives into the switched domain
(159 in the current layout) may be unknown. The two runs take about a
minute together.
