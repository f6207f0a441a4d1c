Release 1.4 faults and fixes
============================

Release 1.3 (eb54265) had five faults of function and one of its own
checks. Release 1.4's patch (eco/r14.patch) mends the five in the RTL and
adds two testbench runs, ``ring_resets`` and ``confinement``, which fail
on release 1.3's RTL and pass on release 1.4's. The check of insertion
delay now reads the sign-off's parasitics, and the clock tree is built to
meet it. The runs below are the testbench in Verilator as the sign-off
builds it (``+verilator+seed+1 +period_ns=7.5``) and in the four-state
simulator, on release 1.3's sources with release 1.4's testbench files
added, and on release 1.4's sources.

Register ring access and a switched-domain reset
------------------------------------------------

``can_regs`` raised ``reg_ack`` and loaded ``reg_rdata`` and ``reg_err``
on one ``clk`` edge, and ``core_rst_n`` cleared all three while the ring
node's acknowledge synchronizer still held the acknowledge. The node took
the acknowledge before its give-up and answered status 0 with the cleared
data. On the other side the node returned ``reg_write``, ``reg_addr`` and
``reg_wdata`` to zero on the edge that dropped ``reg_req`` at a give-up,
while the switched domain, out of reset with the request still visible
through its synchronizer, could load them. Each field bit may arrive up
to 7.5 ns after its launch, so the load could take a write with part of
its address and data cleared. A ring reset cleared the request and the
fields on one edge in the same way.

The fields now return to zero only once the response has been sent, at
least nine ``ring_clk`` cycles after the request falls, and a ring reset
clears them on its second edge. ``reg_rdata`` and ``reg_err`` are
cleared by the sequencer's reset alone, so a stale acknowledge after
``core_rst_n`` takes the value that was read. ``can_regs`` takes a
request only while ``sw_ready`` is high, so that a request held over a
short reset is not run again while the node can still take the
acknowledge from before it, and the node takes a give-up ahead of the
acknowledge.

==================================================== ================================= ==========================
Case (``ring_resets``)                                Release 1.3                       Release 1.4
==================================================== ================================= ==========================
read of ``SW_ID``, ``core_rst_n`` 3 cycles, 42       6 offsets (31 to 36 ``clk``       every offset status 1,
offsets                                              cycles after the first byte):     3, or 0 with 0x00000102
                                                     status 0, data 0x00000000
writes of ``CH_CTRL(7)`` and ``TBL_CMD``, pulses of  read-back passes (a zero-delay    read-back passes
4 to 9 cycles, 49 offsets                            simulation loads the fields on
                                                     one edge)
crossing check, ``ring_resets``                      16 edges with changing values     1,376 and 474 edges, none
                                                     (1,301 and 474 edges checked)     changing
crossing check, ``resets``                           1 (a ring reset)                  none
==================================================== ================================= ==========================

The crossing check (Verification, Top testbench) is what shows the mixed
load of the fields. On release 1.3 it reads, for example::

   75243750 FAIL ring crossing: reg_write, reg_addr or reg_wdata changed 450 ps before a clk edge
            at which the switched side, not acknowledged, can still take the request
   54523300 FAIL ring crossing: reg_rdata or reg_err changed 2050 ps before a ring_clk edge at
            which the node can take the acknowledge

``make r14-ring-crossing-bad-input`` repeats the failure on release
1.3's RTL in continuous integration. The qualified crossing of the
sign-off configuration now gives the reason that the RTL makes true.

Fault confinement after flags
-----------------------------

In stage 2 of ``can_engine``, while the error or overload delimiter waits
for its first recessive bit, the count of dominant bits after an active
flag added 8 at the 14th, 22nd and later bits after the flag, where ISO
11898-1:2015 counts the six flag bits into the 14, and the overload
delimiter added nothing. The rule now adds 8 at the 8th, 16th and each
further 8th dominant bit after the node's own active, passive or
overload flag, to the transmit count of a transmitter and the receive
count of a receiver, and the count of dominant bits wraps from 16 to 8 so
that it never stops adding.

A recessive stuff bit of the arbitration fields sampled dominant was
taken as lost arbitration, since stage 1 marked every bit of those
fields as arbitration. Stuff bits there now have a role of their own
(arbitration stuff, code 7): they neither start nor end a lost
arbitration in ``can_bittime``, a dominant sample is the transmitter's
stuff error, and exception 2 of rule 3 leaves its transmit count alone.

Stage 3 skipped the +8 of every ACK error of an error passive
transmitter. Exception 1 holds only if no dominant bit is detected during
the passive flag, so a bit of each context now remembers the ACK error
and the first dominant bit of the passive flag adds the 8.

==================================================== ============= ============= =============
Case (``confinement``, counts as TEC/REC)             Expected      Release 1.3   Release 1.4
==================================================== ============= ============= =============
receiver, 8 dominant bits after the flags, then a    REC 16        REC 8         REC 16
good repetition
receiver, 9 dominant after its overload flag         REC 8         REC 0         REC 8
receiver, 16 dominant after the flags                REC 24        REC 16        REC 24
receiver, 16 dominant after an overload flag         REC 16        REC 0         REC 16
transmitter, 8 dominant after the flags              TEC 15        TEC 7         TEC 15
transmitter, 9 dominant after an overload flag       TEC 14        TEC 6         TEC 14
transmitter, 16 dominant after the flags             TEC 23        TEC 15        TEC 23
receiver, 7 dominant after the flags or an overload  REC 8 and 0   as expected   as expected
flag (tolerated)
recessive stuff bit of base identifier 0x012 sampled  0x00000000    0x00090000    0x00000000
dominant (``CH_STATUS(1)``)
the same in an extended identifier's extension       0x00000000    0x00090000    0x00000000
passive ACK error, dominant bit 3 of the passive     TEC 150       TEC 142       TEC 150
flag, then a success
passive ACK error, passive flag recessive            TEC 149       as expected   as expected
==================================================== ============= ============= =============

Transmitter delay compensation at offset 0
------------------------------------------

``can_bittime`` went from ``SSP_MEASURE`` to ``SSP_OFFSET`` on the fall
whatever the offset, and left ``SSP_OFFSET`` only after one more cycle
for offsets 0 and 1, so offset 0 counted up to edge m + 3 where the
Interface (Bit timing) puts the end at m + 2 + ``tdc_offset``. At offset 0
it now goes straight to ``SSP_RUN``.

=============================================== ================ ================ ================
Case (``confinement``, channel's loop delay      Expected         Release 1.3      Release 1.4
18.5 cycles, fall taken on edge m = 19)
=============================================== ================ ================ ================
quanta of 1, offset 0, ``can_rx`` inverted on    bit error        frame sent       bit error
s + 19
quanta of 1, offset 0, inverted on s + 20        frame sent       bit error        frame sent
quanta of 2, offset 0, no disturbance (the       bit error        frame sent       bit error
point s + 18 lies before the bit returns)
offset 1, quanta of 1 and 2, at the point and    as the formula   as the formula   as the formula
one quantum off it
``CNT_RETRY`` after the cases (retry limit 1)    4                3                4
=============================================== ================ ================ ================

With ``tdc_offset`` 0 and data quanta of more than one cycle the formula
can put the point before the delayed bit has come back, and such a
channel then fails its frames. Release 1.3 sent them.

Insertion delay on the sign-off's parasitics
--------------------------------------------

The own check of insertion delay extracted the layout with the router's
rules, and the timing ECO aimed the latest sink at 3.05 ns on the
sign-off's parasitics. On release 1.3's final layout the check read
2.954 ns where the sign-off's parasitics, which the hand-off SPEF equals,
put an engine 0 context register at 3.143 ns, over the limit of 3.0 ns.
Its layout before the ECO read 3.405 ns on them. The check now reads the
sign-off run's own SPEF of each corner in every mode, the ECO aims at
2.9 ns, and the tree is built with a skew limit of 0.05 ns and buffers
alone (Specification, Budgets). The limit of 0.25 ns left the registers
behind engine 0's context gates late, and a placement-estimate trial of
the tree alone on release 1.3's placement read:

=================================== ==================== ==============
Tree builder setting                 Latest sink (ns)     Sinks over 3.0
=================================== ==================== ==============
skew limit 0.25 ns (release 1.3)     3.029                8
skew limit 0.15 ns                   2.863                0
skew limit 0.10 ns                   2.852                0
skew limit 0.05 ns                   2.794                0
skew limit 0.10 ns, clusters of 6    2.936                0
largest cluster span 60 um           3.109                13
distance between buffers 160 um      4.761                12,590
inverters allowed                    2.898                0
=================================== ==================== ==============

Release 1.3's RTL laid out with the new tree (build r14t, flow of
this release with release 1.3's patches) read the latest sink at
2.859 ns on the sign-off's parasitics before the ECO, setup -0.053 ns
and hold +0.053 ns there, and +0.138 ns and +0.056 ns after the two ECO
rounds, with the latest sink at 2.948 ns. On release 1.4's placement the
tree builder chose inverters for part of the tree at the 0.05 ns limit,
with an inverter of drive 1 at the root of an engine's gated branch: the
sign-off's parasitics read the latest sink at 3.482 ns, and the ECO's
clock sizing then moved the enlarged clock root 324 um in legalization,
which stopped the round. With the buffers named, the same placement's
tree reads 2.747 ns by the placement estimate (2.972 ns with inverters).

``make release-1.3`` now runs the same check on release 1.3's sign-off
parasitics, where its final layout reads 3.143 ns, so its own check
fails there. Release 1.2's final layout, rebuilt at 3ff91ce with the
sign-off's extraction alone (``signoff run signoff/cangw_r12.toml --only
parasitics``), reads 1.960 to 2.408 ns on it (2.299 ns by the router's
extraction), so release 1.2's sign-off holds for this target.

Not run
-------

The write sweeps try one pulse length at each offset, at one phase of
``clk`` against ``ring_clk``, and the crossing check stands in for a
netlist simulation with delays, which was not run. No proof of the gated
engine against an ungated copy was obtained: it ended undecided at its
600 s budget.
