Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review of the plan followed. Each
row gives the failing case, its severity, the fix now in the design, and
the test or run that covers it. Runs named ``+test=NAME`` are runs of the
top testbench; ``sort-latency`` is the testbench of ``can_sort`` alone.
Where a covering run does not pass yet, the testbench's pending list names
it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Counted over a whole run, sixteen busy channels average about
       90 Mbit/s whatever the design does, so the 128 Mbit/s goal could
       not be shown.
     - serious
     - The workload starts all outside nodes together so the data phases
       overlap, and the figure counts data-phase bits delivered correctly
       over the bus time of those data phases.
     - ``+test=workload`` (``FIGURE data_phase_mbps``, goal
       ``bench_data_phase_mbps``)
   * - S2
     - 8 Mbit/s is 16.67 clocks, so whole quanta give a bit 4.2% fast or
       2.0% slow, beyond what SJW absorbs.
     - serious
     - Fractional prescaler in ``can_bittime``, exact on average, each
       quantum edge within one clock of the ideal grid.
     - ``+test=timing`` (outside nodes at both ends of the oscillator
       tolerance, exactly 8 Mbit/s)
   * - S3
     - One engine revisits a channel every 16 cycles, too slow for a data
       bit shortened by resynchronization, and the cell rule would have
       chosen it.
     - serious
     - ``ENGINES`` chosen by timing first (2 to 4), then by measured cells.
     - ``+test=timing`` (shortest resynchronized data bit); first
       synthesis record in runs/
   * - S4
     - A queue judged full by pointer span dropped frames while holding
       two valid entries.
     - serious
     - Full means 32 valid entries; compaction in age order outside the
       re-sort path.
     - ``sort-latency`` (the S4 case and equal keys after compaction);
       the queue message model
   * - S5
     - A dropped copy leaked its payload slot; a zero mask and a full host
       queue leaked the same way.
     - serious
     - Space is checked first, the count covers only written copies, a
       zero count frees at once, a full host queue drops and counts.
     - ``+test=drops`` (free-slot count after draining); the queue message
       model
   * - S6
     - The host streams took repeated headers at isolation release and
       merged frames after ``core_rst_n`` alone.
     - serious
     - Stream controls stay low until the isolation release is seen in
       ``clk``; first flags on both streams.
     - ``+test=resets`` (``core_rst_n`` in each word of a host frame, both
       directions, and a first-cycle access)
   * - S7
     - Ring accesses waited forever on a switched domain that could not
       answer.
     - serious
     - The ring node answers for an unavailable domain; every sequencer
       wait times out; a ring command leaves the fault state.
     - ``+test=sequencer`` (accesses in every state, fault state, sleep
       entry during ``core_rst_n``)
   * - S8
     - Never-written SRAM bits and scan outputs reached ports as unknowns.
     - serious
     - Bytes past the length zeroed on ``host_out_data``, filter cleared
       after every reset, ``scan_out`` low outside test mode.
     - ``+test=frames`` (short DLC to the host), ``+test=drops`` (partial
       table reload); the four-state simulation of the final netlist
   * - S9
     - SRAM inputs need about 1 ns of hold at the slow corner and none was
       budgeted.
     - serious
     - Hold buffers at the macro inputs, with a hold margin in the flow,
       and the macro clock pins balanced with their registers, since a
       later macro clock would ask for more hold.
     - Sign-off's hold check at both corners on the routed layout; the SRAM
       hold record in runs/ gives the buffer count
   * - M1
     - The same identifier from two buses took one route and could echo
       onto its own bus.
     - minor
     - Source channel in the filter entry; the source's own bit cleared.
     - ``+test=frames``
   * - M2
     - A channel with no other node retransmitted forever and hoarded
       slots.
     - minor
     - Retry limit; bus-off flushes the queue.
     - ``+test=errors``
   * - M3
     - Committing at a good CRC forwarded frames twice.
     - minor
     - Commit at the sixth end-of-frame bit.
     - ``+test=errors``
   * - M4
     - Sequencer corner cases were unstated.
     - minor
     - Wake during quiesce latched, power-up waits for ``pwr_good`` to
       fall, ring reset during sleep turns the rail on.
     - ``+test=sequencer``
   * - M5
     - The TopMetal2 spacing rule was stated too narrowly.
     - minor
     - The wording, and the project's own measurement of TM2.bR.
     - The TopMetal2 spacing script in the sign-off make target
   * - M6
     - Only the frame store had bands for its pins.
     - minor
     - Filter, route and descriptor macros face a band or the logic.
     - The placed-design check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A receiver that sees a dominant sixth end-of-frame bit must flag in
       the seventh, but a precomputed recessive bit would delay the flag to
       the intermission, where the sender reads it as overload and the
       frame is lost.
     - serious
     - An error or overload flag replaces the precomputed next bit; nominal
       phase segment 2 covers the engine's latency.
     - ``+test=errors`` (disturbance in the sixth end-of-frame bit)
   * - R2
     - Compaction moved the entry under transmission, so its completion
       freed another frame's entry.
     - serious
     - ``can_sort`` keeps the head's entry number and updates it when
       compaction moves the entry; the engine names only the channel.
     - ``sort-latency`` (the A, B, C, D, E case); the re-sort cycle model
   * - R3
     - A filter entry rewritten during a reception sent the frame through
       the new route.
     - serious
     - A filter write cancels stored matches on that entry, counted;
       software marks an entry unused before changing its route.
     - ``+test=drops`` (table update during reception)
   * - R4
     - Resets and forced isolation changed the host stream controls
       asynchronously to the host.
     - serious
     - Resets assert through a synchronizer; the sequencer stops the
       streams through ``clk`` flops before it isolates; a fall of
       ``pwr_good`` needs the host's stream logic reset.
     - ``+test=resets``, ``+test=sequencer``
   * - R5
     - Numeric identifier order inverted bus priority between standard
       and extended frames.
     - serious
     - The sort key is the arbitration bit sequence.
     - ``+test=frames`` (standard 0x010 and extended 0x00040000)
   * - R6
     - Antenna diodes on inputs that stay high in sleep could feed the
       switched rail.
     - serious
     - Diodes on such nets only in the always-on strip, or repair by layer
       change.
     - The antenna diode script in the sign-off make target

Review of the release 1.1 fix
-----------------------------

The fix of release 1.1 had the same kind of review: one reviewer with no
part in it, given the requirements, the specification and the fix, worked
concrete cases through it, partly by simulation with a scratch overload run
and partly cycle by cycle from the RTL. The first row is the fault that the
fix mends. Runs are those of the testbench of release 1.1 (the patch in
eco/). The fixes of E1 and E5 came after the review and were not reviewed
again; the reviewer's scratch overload run with table writes was repeated
on them and balanced its counters.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E0
     - Sixteen channels receiving short frames at a short nominal bit: a
       frame's search is still waiting when the channel's next frame
       overwrites the identifier register, and the copy unit reads a
       result that belongs to a later frame of the same channel, so copies
       go where no route of theirs sends them.
     - serious
     - A done record waits for its search grant, a source's next search
       waits while its record is in the done port, and a frame not taken
       by the next start of frame is dropped and counted in
       ``CNT_NO_SLOT`` (run record, Release 1.1: the fixes weighed).
     - ``+test=overload``, ``+test=frames +seed=2 +short_nominal``; both
       fail on release 1.0 (run record, Release 1.1: the failing case on release 1.0 and its diagnosis)
   * - E1
     - A frame dropped at the next start of frame, whose search ran
       later, left a stored hit; a table write to that entry marked it
       cancelled and counted it, so the frame was counted twice (192
       valid frames, 218 counted, with 30 writes during the load).
     - serious
     - The copy unit counts a cancel when a valid frame finds its result
       cancelled; the filter no longer counts.
     - the review's scratch overload run with table writes (192 = 192
       after the fix); ``+test=drops`` (table update during reception)
   * - E2
     - The worst case of frame ends left out a host record already in the
       copy unit, about 107 cycles, so 687 kbit/s was not enough to
       forward every frame.
     - serious
     - The derivation counts the host record and the small terms: about
       900 cycles, every frame forwarded at 590 kbit/s or less
       (Specification, Frame ends under load).
     - reasoning only; ``+test=overload`` plays the worst case at the
       shortest nominal bit
   * - E3
     - The specification named an overload run that the testbench did not
       have, and the reference model knew neither drop rule.
     - serious
     - The overload run was added, with a scoreboard that accepts any
       outcome the drop rules allow.
     - ``+test=overload``
   * - E4
     - The filter's search rate used 64 cycles in one place and 69 in
       another, and table accesses can go ahead of waiting searches.
     - minor
     - 69 cycles throughout, and the table accesses noted.
     - none needed
   * - E5
     - A compaction was said to delay only the copy for its queue, but the
       copy unit stays in its write state until every copy is written.
     - minor
     - Wording. The overload run then showed the walker starving a queue
       whose full span held back a write; that queue is now compacted
       first.
     - ``+test=overload`` (failed with a 69 us stall before the walker
       change)
   * - E6
     - A wrong reference to rows of the table of where requests meet.
     - minor
     - Wording.
     - none needed

Review of the release 1.3 plan
------------------------------

The plan of release 1.3 (Specification, Power of release 1.3 and Spare
cells; Microarchitecture, Clock gating) was read once more, before its RTL
changes were taken into the patch, by one reviewer with no part in it who
had the requirements, the plan and the changed sources. The reviewer
worked late enables, scan shift through the gated spare flops and the new
gates, reset, sleep and wake with the new enables, and a metal-only fix
that clocks a spare flop, by hand from the RTL, the flow script and the
slow Liberty, and ran no tool. No finding broke function, scan or reset.
The reviewer found every narrowed gate covering its registers' loads and
the one-hot turn registers following the stage counters from reset on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The spare saving scaled the tree that reaches the spare flops with
       its sink count (16.4 pC), but the island gates stand where the
       flops stood, so the tree keeps its wires and nearly all its
       buffers. Only the flops' own clock charge and part of the leaf
       load go, about 9 pC.
     - minor
     - The record gives the measured saving of the spare gates beside the
       plan's, and the plan's total is read with it: the spare flops drew
       0.03 mW against 1.92 mW, 13.6 pC a cycle less.
     - the power run of release 1.3 (run record Release 1.3 power and
       supply droop)
   * - P2
     - The bit-length enable of each front end runs from the profile
       registers of ``can_regs`` through a profile select, an 8-bit sum and
       an 8-bit compare, about 40 cells, against the plan's rule of enables
       built from registers through a few gates. It has about 5.75 ns at
       the slow corner, so it is expected to meet timing, but it is the
       deepest enable.
     - minor
     - Kept, because it saves 1.7 pC a cycle where the flop-only enable
       saves a tenth of it; its slack to the gate is read on the final
       layout, and the Microarchitecture names it as the one deep enable.
     - the sign-off's gating checks (no gate enable misses); ``make
       r13-gate-slack`` reads the bit length gates at +2.80 ns on the
       flow's extraction, slow corner (run record Release 1.3 power and
       supply droop)
   * - P3
     - The setup budget was written for equal clock arrival, but the 5%
       derate also falls on the unshared part of the clock tree, about
       0.2 ns at 3.0 ns of insertion with 2 ns unshared.
     - minor
     - The Budgets row names the clock-path derate.
     - none needed
   * - P4
     - A spare flop that a fix clocks through its island's gate takes its
       clock one gate delay (0.25 to 0.3 ns at the slow corner) after the
       registers around it, because the tree balances the gate's clock
       pin and not the flops behind it. Paths out of the flop lose that
       much setup and paths into it need that much more hold.
     - minor
     - The Spare cells sections of the Specification and the Integration
       notes give the skew, and a fix budgets it with the detour.
     - none run: no metal-only fix has been made
