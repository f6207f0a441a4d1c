Specification
=============

``cangw`` forwards CAN FD frames between sixteen channels and a host DMA.
A frame received on a channel or from the host is checked, matched
against 256 filter entries and copied into the transmit queue of every
channel that the matching route entry names, or into the host queue. All
copies share one payload slot in an on-chip frame store. The block is one
flat layout in IHP SG13G2, level and top module ``cangw``, with 15 SRAM
macros and a core clock of 133.3 MHz (7.5 ns). Everything except a fenced
always-on strip along the south edge is powered from a supply that an
external load switch removes in vehicle sleep.

What is seen at the ports and registers is specified in the Interface
chapter, and the signals between the units in the Microarchitecture
chapter.

Data flow
---------

A frame received on a CAN channel passes the units below in order.

#. ``can_bittime``, one per channel, synchronizes ``can_rx`` and runs the
   nominal and data bit timing. Its time quantum comes from a fractional
   prescaler (an integer divide plus an accumulated fraction), so that
   0.5, 1, 2, 5 and 8 Mbit/s are exact on average and each quantum edge
   lies within one clock of the ideal grid. Each sampled bit goes to the
   channel's bit engine through a two-entry sample queue. After a lost
   arbitration the front end itself turns the transmitter recessive in
   the next bit, so the engine has no deadline inside phase segment 2.
#. ``can_engine`` serves a fixed group of channels from context held in
   flops, one channel per cycle. It destuffs, checks CRC-15, CRC-17 or
   CRC-21 and decodes the fields. When the identifier is complete it takes
   a free payload slot from ``can_slots`` and starts a search in
   ``can_filter``. Every data byte is written into the frame store with a
   byte mask.
#. ``can_filter`` compares the frame with its 256 identifier-and-mask
   entries, four per cycle, and the first entry that matches wins. An
   entry can require a source channel. The result is used only if the
   frame is still valid at the sixth bit of end of frame, where ISO
   11898-1 makes a received frame valid. A frame with an error, no match
   or no free slot is dropped, and its slot is freed.
#. ``can_copy`` reads the route entry with the matching index, which gives
   the destinations (16 channels and the host) and the rewritten
   identifier, and removes the source channel from the destinations. It
   checks space in every destination queue, sets the slot's reference
   count to the number of copies that will be written, and then writes one
   descriptor per accepted destination. A copy that finds its queue full is
   dropped and counted, and a count of zero frees the slot at once.
   ``can_copy`` never stalls on a full host queue.
#. ``can_sort`` keeps each channel's 32-entry transmit queue. At every
   arbitration the engine asks for a re-sort, and ``can_sort`` returns the
   queued descriptor with the lowest sort key as the new head.
#. ``can_engine`` transmits the head. It fetches payload words ahead of
   need and computes each transmit bit one bit ahead. After a successful
   transmission the entry is freed and the slot's count is decremented,
   and the slot returns to the free pool at zero. After a lost arbitration
   or an error the entry stays queued, up to the channel's retry limit.
   Bus-off flushes the channel's queue.

The host streams join the same path. ``can_host_in`` takes a header word
and up to eight payload words, writes the payload into a free slot, and
either applies the destination mask of the header or sends the identifier
through the filter as source 16. Copies for the host go into an 8-entry
host queue in flops, from which ``can_host_out`` streams them with every
byte past the payload length driven to zero. In both streams a first flag
marks the header word and ``last`` the final word, so that either side can
drop a frame cut by a reset.

Configuration and the filter and route tables are written over the
register ring. The ring node sits in the always-on region on ``ring_clk``
and reaches the switched-domain registers through a request and
acknowledge handshake into ``clk``. It answers a switched-domain access
itself, with an error status, whenever the sequencer does not report that
domain powered, out of reset and not isolated. After every switched-domain
reset ``can_filter`` marks all 256 entries unused, four banks at a time in
64 cycles.

================================= ========= ======================================= =========
Module                            Instances Contents                                Estimate
                                                                                    (cells)
================================= ========= ======================================= =========
``can_bittime``                   16        synchronizer, fractional prescaler,     6,400
                                            segment counters, two timing sets,
                                            transmitter delay compensation, sample
                                            queue
``can_engine``                    ENGINES   contexts of about 200 bits per channel, 13,000
                                            3-stage bit pipeline, error counters
``can_filter``                    1         search sequencer over four banks,       1,200
                                            masked compare, priority encoder
``can_copy``                      1         route lookup, space check, descriptor   1,800
                                            writer, 8-entry host queue
``can_slots``                     1         free-slot search, 256 five-bit          2,800
                                            reference counts
``can_sort``                      1         16 queue states (pointers and 32 valid  3,500
                                            bits each), scan pipeline, compaction,
                                            16 head registers
``can_store``                     1         8 bank interfaces with read registers,  3,500
                                            per-bank arbiters, crossbar
``can_host_in``, ``can_host_out`` 1 each    stream buffers and framing              1,500
``can_regs``                      1         switched-domain registers, ring         1,500
                                            handshake receiver
``u_aon`` (``cangw_aon``)         1         ring node, wake detector, sequencer,    2,000
                                            always-on registers, clamps
hold buffers                      1,100     at the SRAM inputs                      1,100
================================= ========= ======================================= =========

The estimates add up to about 38,000 cells with two engines. SRAMs, clock
gates, synchronizers and clamps are reached only through the wrappers
``sram_256x64``, ``sram_64x64``, ``sram_256x48``, ``cell_clock_gate``,
``cell_sync``, ``cell_reset_sync``, ``cell_clamp_low`` and
``cell_clamp_high``.

Sizes
-----

Bit engines
^^^^^^^^^^^

``ENGINES`` ranges from 2 to 4, default 2. Channel ``c`` is served by
engine ``c % ENGINES`` in context ``c / ENGINES``, and each engine visits
its ``ceil(16 / ENGINES)`` contexts in turn, one per cycle. A channel is
therefore revisited every ``ceil(16 / ENGINES)`` cycles, and a sample
taken at a revisit leaves the 3-stage engine pipeline three cycles later.
The revisit interval plus the pipeline must be shorter than the shortest
data bit that a channel can see. At 8 Mbit/s a bit is 10 quanta of 1 or 2 clocks (1.67 on
average), so it lasts 16 or 17 clocks, and a resynchronization that drops
one quantum leaves at least 16 - 2 = 14 clocks.

======= ======= ================== ========= =============
ENGINES Revisit Revisit + pipeline Below 14  Capacity
======= ======= ================== ========= =============
1       16      19                 no        133.3 Mbit/s
2       8       11                 yes       266.7 Mbit/s
3       6       9                  yes       400.0 Mbit/s
4       4       7                  yes       533.3 Mbit/s
======= ======= ================== ========= =============

An engine handles one bit per cycle, so each engine adds 133.3 Mbit/s of
capacity. Sixteen channels in an 8 Mbit/s data phase need 16 x 8 = 128
Mbit/s. Timing rules out one engine, and within 2 to 4 the value whose
measured cell count comes nearest 31,000 is used. If even that count is
far from 31,000, the expected size is corrected instead.

Data-phase throughput
^^^^^^^^^^^^^^^^^^^^^

A 64-byte FD frame spends about 30% of its bus time at the 1 Mbit/s
nominal rate, so an average over the whole run says little about the data
phase. The throughput figure is therefore defined on data phases.
In the workload run the outside nodes of all sixteen channels start their
frames together, so that their 8 Mbit/s data phases overlap. For each
channel ``c``, ``B(c)`` is the number of data-phase bits of frames that
the block received on ``c`` and forwarded correctly to every accepted
destination, and ``T(c)`` is the bus time of the data phases of all
frames sent on ``c`` by its outside node. The figure ``data_phase_mbps``
is the sum of ``B(c) / T(c)`` over the sixteen channels. A lost or
corrupted frame adds its time but no bits. The target is at least 128
Mbit/s.

Filter search rate
^^^^^^^^^^^^^^^^^^

A search takes 69 cycles: the grant, 64 read cycles of four entries and
the drain of the compare pipeline, with one idle cycle between searches
included. The filter serves its ``ENGINES + 1`` requesters (the engines and
the host input) round robin, and each engine offers one search at a time
from its contexts in turn. A search is therefore granted within
``ceil(16 / ENGINES) x (ENGINES + 1) x 69`` cycles of its identifier,
which is 1,656 cycles for two or three engines and 1,380 for four. Table
accesses go ahead of waiting searches, at 2 cycles for a write and 4 for a
read, so ring traffic adds a few tens of cycles to that bound. At a
nominal rate of 1 Mbit/s or less, the shortest time from a complete
identifier to the sixth bit of end of frame belongs to an FD base frame
without payload at 1 Mbit/s and 8 Mbit/s, about 11 nominal bits and 32
data bits, or 1,467 + 533 = 2,000 cycles, so every search is done before
its frame becomes valid. The timing rules allow nominal bits down to 15
cycles for a channel that only receives (quanta of one cycle, ``tseg1`` 2,
``tseg2`` 12, ``sjw`` 1). There a
classic base frame without payload becomes valid 29 bits, or 435 cycles,
after its identifier, and a search can still be waiting. The next section
gives the outcome.

Frame ends under load
^^^^^^^^^^^^^^^^^^^^^

A received frame keeps its identifier, its slot and its done record in
its channel's context until ``can_copy`` takes the record. The next frame
on the channel overwrites the identifier from its first identifier bit,
so the record must leave the context by the channel's next start of
frame. That start is sampled in the third bit of intermission, four
nominal bits after the sixth bit of end of frame. The record also waits
until the filter has granted the frame's search, because ``can_copy``
reads the source's one stored result. A frame that misses either step by
the next start of frame is dropped whole and counted in
``CNT_NO_SLOT`` (Interface, Where requests meet).

``can_copy`` takes one done record at a time. A record with ``n`` accepted
channel copies takes ``7 + 2n`` cycles: one each for the take, the
decision, the filter result, the route read, the mask and the space
check, two per descriptor write, and one to return. The host copy goes
into the host queue alongside. A host frame's record arrives in the
cycle after its search is granted, so it can hold ``can_copy`` for up to
68 cycles in the filter state before its writes. Each engine passes its
records through one done port, and ``can_copy`` serves the lowest port
first. A descriptor write waits while a re-sort reads the descriptor
banks. A compaction of a destination queue holds ``can_copy`` in its write
state until the compaction ends, but a compaction follows the end of a
transmission, which no channel reaches while its bus carries the frames
of the case below.

The worst case has sixteen frames ending in the same bit, each routed to
every other channel and the host, with every queue live, just after a
host frame routed to all sixteen channels has been granted its search.
The host record takes up to 68 + 7 + 2 x 16 = 107 cycles. Engine 0's
records go next, and the last record of engine 1 leaves its context
``(2 x 8 - 2) x (7 + 2 x 15) = 518`` cycles later. Sixteen re-sorts of full
queues add up to 16 x 16 = 256 read cycles in the way, and the engines'
rotation, the step from the sixth end-of-frame bit to the done port and
the head loads of the re-sorts add about 25. The longest wait of a done
record is therefore about 900 cycles. For the searches, sixteen
identifiers that complete together are granted within 1,656 cycles. The
frames of that case become valid at least 29 bits after their identifiers
and start again 4 bits later.

============= =========== ============ ============ ======================
Nominal rate  Bit, cycles 4 bits       33 bits      Outcome in the worst
                          (records)    (searches)   case
============= =========== ============ ============ ======================
500 kbit/s    266.7       1,067        8,800        every frame forwarded
1 Mbit/s      133.3       533          4,400        the last 3 records
                                                    miss, or up to 10 with
                                                    re-sorts in the way
Shortest      15          60           495          most frames dropped
============= =========== ============ ============ ======================

A nominal bit of 225 cycles or more (590 kbit/s or less) forwards every
frame in the worst case. With routes of four destinations and no host
frame in the way, a record takes 15 cycles and the last one leaves its
context after 14 x 15 + 256 + 25 = 491 cycles, within the 533 of
1 Mbit/s. Every dropped frame is counted.

Only a start of frame by another node ends a waiting record. The channel
does not start a transmission of its own while the record waits, because
its re-sort is asked only after the record has been taken, so a record
that no received frame follows is always forwarded.

The overload run of the testbench loads every channel at the shortest
nominal bit, and the worst-case run plays this case exactly at the
shortest bit, at 1 Mbit/s and at 225 cycles (Verification, Worst case of
frame ends).

Figures from synthesis
^^^^^^^^^^^^^^^^^^^^^^

========================================== ========= ==========================================
Figure                                     Estimate  Measured
========================================== ========= ==========================================
Cells, ``ENGINES`` = 2                     38,000    84,695 at first synthesis, 80,802 frozen
Cells, ``ENGINES`` = 3 and 4                         89,076 and 92,809 at first synthesis
``ENGINES`` chosen                         2         2
Standard-cell area, chosen ``ENGINES``               1,242,670 um2 frozen
Cells in ``u_aon``                         2,000     3,100 frozen
Scan flops, switched domain and ``u_aon``            11,936 and 649 in the placed netlist
========================================== ========= ==========================================

All three engine counts are far above 31,000, so the expected size is
corrected to the measured one. The first-synthesis record in runs/ gives
the counts by unit and where the plan was short.

Memories
--------

==================== =================================== ===== ================================
Use                  Macro                               Count Organization
==================== =================================== ===== ================================
Frame store          ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 8     word ``w`` of slot ``s`` in
                                                               bank ``w`` at address ``s``
Filter entries       ``RM_IHPSG13_1P_64x64_c2_bm_bist``  4     entry ``i`` in bank ``i % 4``
                                                               at address ``i / 4``
Route entries        ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 1     entry ``i`` at address ``i``,
                                                               paired with filter entry ``i``
Transmit descriptors ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 2     entry ``e`` of channel ``c`` in
                                                               bank ``e % 2`` at address
                                                               ``16c + e / 2``
==================== =================================== ===== ================================

The frame store holds 256 slots of 64 bytes. Because word ``w`` of every
slot lies in bank ``w``, a requester that walks a frame word by word moves
to a new bank each cycle, and the crossbar lets up to eight requesters
work in different banks at once. The four filter banks give the four
entries that one search step compares. The two descriptor banks hold the
even and odd entries of each queue, so that a re-sort reads two entries
per cycle. A descriptor uses 45 of its 48 bits and a route entry 48 of
its 64. The word layouts are given in the Microarchitecture chapter.

At the slow corner the macros need 5.2 to 5.4 ns from clock to read data.
Every read data bus is therefore captured in a register placed at the
macro's pins, with no logic between the pins and the register. The BIST
inputs are tied inactive and ``A_DLY`` is tied to 1 in the wrappers.

Transmit queue and re-sort
--------------------------

Each channel's queue is a circular buffer of 32 entries with an oldest
pointer, a newest pointer and a valid bit per entry, all in flops inside
``can_sort``. Entries are written only at the newest end, so queue
position gives age. An entry that is freed out of order leaves a hole.
While a channel has holes and is not being scanned, ``can_sort`` compacts
its live entries toward the oldest pointer in age order, reading one
descriptor bank while writing the other. A queue is full only when all 32
entries are valid, and a descriptor for a channel under compaction waits
in ``can_copy``. One compaction runs at a time. The queue whose span has
reached 32 entries while a descriptor waits to be written into it goes
first. The others follow in channel order. Without that rule, channels
with lower numbers that keep leaving holes could hold a waiting
descriptor, and with it ``can_copy``, for as long as their traffic lasts.

A re-sort scans the live span from the oldest entry, one entry from each
descriptor bank per cycle, and keeps the entry with the lowest sort key.
The comparison is strict, so of two equal keys the older one wins and
frames with equal keys leave in queue order. The scan has priority over
descriptor writes and over compaction. A descriptor written into the
channel under scan is compared with the scan's result before the head is
delivered.

=============================== ======
Step of one re-sort             Cycles
=============================== ======
request                         1
read 32 entries, two per cycle  16
capture read data               1
compare                         2
head register                   1
transfer to the engine          1
total                           22
=============================== ======

The limit is 24 cycles from request to new head without contention, so
two cycles remain. A scan uses both descriptor banks, so ``can_sort``
runs one re-sort at a time and a request that meets others waits for
them. If all sixteen channels ask at once, the last head arrives after
16 x 22 = 352 cycles, within the three-bit intermission at 1 Mbit/s
(3 x 133.3 = 400 cycles).

Clocks and modes
----------------

============ ============ ============== ========== =====================
Clock        Port         ``func`` and   ``shift``  Clocks
                          ``sleep``
============ ============ ============== ========== =====================
``clk``      ``clk``      7.5 ns         40 ns      the switched domain
``ring_clk`` ``ring_clk`` 20 ns          40 ns      the always-on region
============ ============ ============== ========== =====================

The two clocks come from unrelated sources. Every crossing between them is
a two-stage synchronizer (``cell_sync``) or data held stable under a
synchronized request. The core clock's insertion delay is capped (Budgets)
so that the host interconnect's flops can be balanced against it. Port
budgets count from the mean clock arrival at the registers.

====== ================================ ====================================================
Mode   Case analysis                    Timed
====== ================================ ====================================================
func   ``scan_en`` 0, ``test_mode`` 0   both domains and all ports
sleep  ``scan_en`` 0, ``test_mode`` 0,  the always-on region and the ports that it drives,
       isolation 1 at its driver in     with every clamp output constant
       ``u_aon``
shift  ``scan_en`` 1, ``test_mode`` 1   every scan chain, with the reset synchronizers
                                        bypassed and isolation, switched-domain reset and
                                        load-switch enable forced to their powered-on values
====== ================================ ====================================================

Port budgets
^^^^^^^^^^^^

Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. The time left
inside the block is the period less the external delay and the 225 ps
setup uncertainty.

=================================== ============ ============ ==============================
Ports                               Clock        External     Inside the block
=================================== ============ ============ ==============================
``host_in_*``, ``host_out_ready``   ``clk``      3.75 ns in   7.5 - 3.75 - 0.225 = 3.525 ns
``host_out_*``, ``host_in_ready``   ``clk``      3.75 ns out  3.525 ns
``can_tx``                          ``clk``      3.0 ns out   7.5 - 3.0 - 0.225 = 4.275 ns
``ring_in``, ``ring_in_frame``      ``ring_clk`` 9 ns in      20 - 9 - 0.225 = 10.775 ns
``ring_out``, ``ring_out_frame``    ``ring_clk`` 9 ns out     10.775 ns
``scan_in``, ``scan_out``,          own clock    a quarter of 40 - 10 - 0.225 = 29.775 ns in
``scan_aon_in``, ``scan_aon_out``                the period   ``shift``
``pwr_sw_en``, ``wake_irq``         ``ring_clk`` none         whole period, received without
                                                              a clock
``can_rx``, ``pwr_good``,           none         none         7.5 ns to the first
``core_rst_n``, ``ring_rst_n``                                synchronizer stage
=================================== ============ ============ ==============================

Crossings between the clocks are bounded to one core period (7.5 ns) and
have no hold check. The receiving side waits at least two cycles of its
own clock for a synchronized request, so data that settles within one
core period is stable when it is taken. The isolation signal reaches the
clamped outputs from a ``ring_clk`` register. It changes only while the
stream controls are already low, except after a fall of ``pwr_good``, and
``can_tx`` is received without a clock, so the bound of one core period
that covers every crossing is enough for that path too.

Resets and scan
^^^^^^^^^^^^^^^

``core_rst_n`` resets the switched domain, and ``ring_rst_n`` resets the
always-on region, after which the sequencer runs its power-up sequence and
resets the switched domain too. Each reset passes a two-stage synchronizer
(``cell_reset_sync``) in its own clock for both edges, so the clock must
run while the reset is applied. The minimum lengths and what each reset
clears are given in the Interface chapter (Resets).

Every register is a scan flop and every clock gate has a test enable. The
switched domain has eight chains on ``clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and the always-on region one chain on ``ring_clk``
(``scan_aon_in`` to ``scan_aon_out``). No chain crosses a domain.
``scan_out`` is held low whenever ``test_mode`` is low.

The chains are stitched after the first placement. Up to release 1.2 the
switched flops were cut into eight chains by horizontal bands, each chain
in serpentine order, so that the northern chains ended far from the
south edge, where all scan ports stand (x = 1,270 to 1,660 um). Release
1.3's layout of c0fd876 ended chain 6 on a flop 1.47 mm north of its
output clamp: the net drew 413 to 455 fF against the flop's Liberty limit
of 300 fF, and no repeater may stand on it in PD_SW (Power domains,
Rules). From release 1.3 the flops are cut into eight sectors of equal
count around the mean place of the scan ports, and each chain runs out
through one half of its sector and back through the other, in serpentine
rings of 40 um, so that both ends of every chain lie near the ports.

Power domains
-------------

======== =========== =====================================================
Domain   Supply      Contents
======== =========== =====================================================
PD_SW    ``VDD_SW``  everything outside ``u_aon``
PD_AON   ``VDD_AON`` ``u_aon``: ring node, selective-wake detector, power
                     sequencer, always-on registers, clamps
======== =========== =====================================================

Both supplies have the same voltage, so no level shifters are needed.
``VSS`` is common and joined in metal. The UPF describes both domains,
their supplies and the isolation that the clamps provide. The block has
no power switch and no retention. Queued frames and the switched-domain
configuration are lost in sleep and reloaded over the ring after wake.

Clamps
^^^^^^

Every net that leaves PD_SW, toward PD_AON or toward an output port,
passes a clamp placed in PD_AON. A clamp is one ordinary two-input gate
from the kit, in ``cell_clamp_low`` (output low while isolated) or
``cell_clamp_high`` (output high while isolated), driven by the
sequencer's isolation signal.

============================================ ===== =====================
Nets                                         Count Value while isolated
============================================ ===== =====================
``can_tx[15:0]``                             16    1 (recessive)
``host_in_ready``                            1     0
``host_out_valid``, ``host_out_first``,      67    0
``host_out_last``, ``host_out_data[63:0]``
``scan_out[7:0]``                            8     0, and 0 while
                                                   ``test_mode`` is 0
``sw_ready``, ``sw_idle``, ``reg_ack``,      36    0
``reg_err``, ``reg_rdata[31:0]``
total                                        128
============================================ ===== =====================

Rules
^^^^^

* Nets from ports or from PD_AON into PD_SW need no clamp.
* A net with a load in PD_AON is never buffered in PD_SW, because that
  buffer loses power in sleep. A port that feeds both domains (such as
  ``can_rx[1:0]``, ``test_mode`` and ``scan_en``) drives a buffer in
  PD_AON for its PD_SW loads, and that buffer's net may then be buffered
  inside PD_SW.
* The switched domain keeps its stream controls low from reset until it
  has seen the isolation release through its own synchronizer in ``clk``,
  and a quiesce request stops both streams at a frame boundary. Before it
  isolates for any reason but a fall of ``pwr_good``, the sequencer stops
  the streams and waits four ``ring_clk`` cycles (80 ns, more than ten
  ``clk`` cycles). Isolation therefore changes only while the clamped stream nets
  are already low.
* A fall of ``pwr_good`` while the domain is on isolates and resets at
  once, which can cut a stream word in the middle of a transfer. The
  host's stream logic is then reset (Integration notes, Host DMA).
* No SRAM content reaches a port or a control unless it was written since
  power-up. Filter entries are cleared after reset, descriptors are read
  only under their valid bits, and payload bytes past a frame's length are
  never sent on a bus and are zeroed on ``host_out_data``. Registers
  without a reset never reach a port unqualified.
* The kit's antenna cell holds a diode to its ``VDD`` as well as one to
  ``VSS``. On a net that can be high while ``VDD_SW`` is off, a diode in a
  PD_SW row would conduct into the unpowered rail. Every net that enters
  PD_SW from a port or from PD_AON is treated as such a net. Its antenna
  violations are repaired by a layer change, or by a diode placed in
  PD_AON.

A weakness found by reading the flow against these rules, not by a run:
the flow moves every repeater with a load in the strip into the strip, also
one on a net that comes from PD_SW into a clamp's data input (in the
layout of c0fd876, scan chain 6's last flop fed a buffer in the strip,
with three more behind it, on the way to its clamp). In sleep the first
such buffer's input comes from an unpowered driver, as the clamp's own
data input does, so it may draw crossover current until the driver's
output settles. Its value does not matter while isolated, so a buffer in
PD_SW would serve there; no layout has been changed for it, and its
current in sleep was not estimated.

The sequencer's states, waits and timeouts are specified in the Interface
chapter (Power sequencer).

Floorplan
---------

The core is set from the synthesized netlist so that cells and macros fill
53% of it, at an aspect ratio of 1.5:1, with 10 um between core and die
edge. The flow derives it from the netlist's area, and the project's
placed-design check holds the result to these targets.

========== ===== =============== =============== ===========
Macro      Count Size (um)       Area each (um2) Area (um2)
========== ===== =============== =============== ===========
256x64     9     784.48 x 118.78 93,180.5        838,624.8
64x64      4     784.48 x 64.36  50,489.1        201,956.5
256x48     2     596.48 x 118.78 70,849.9        141,699.8
total      15                                    1,182,281.1
========== ===== =============== =============== ===========

The plan assumed a die of about 2,400 x 1,600 um for 31,000 cells. The
RTL frozen at e02da77 synthesized to 80,802 cells besides the 15 macros,
which together covered 2,424,951 um2, so the outline grew. It was set by
53% at 1.5:1 on that netlist and is held since. The RTL with clock gating
throughout synthesizes to 82,267 cells and 2,445,414 um2 with the macros,
because each gated register keeps its data select. At exactly 53% that
netlist would need a die of about 4,706,000 um2, over the die area goal of
4,665,000 um2, so the held outline stays, at 53.6% at start.

=================== ============================ ===========
Outline             Width x height (um)          Area (um2)
=================== ============================ ===========
die                 2,639.41 x 1,767.15          4,664,233
core                2,618.88 x 1,742.58          4,563,607
always-on strip     2,618.88 x 60.48 (16 rows)   158,390
=================== ============================ ===========

::

                           north: VDD_SW taps (3)
   +--------------------------------------------------------------------+
   | FS0  R0, pins S     |                         | FS4  R0, pins S     |
   | ---- band W1 ----   |                         | ---- band E1 ----   |
   | FS1  MX, pins N     |  central column         | FS5  MX, pins N     |
   | FS2  R0, pins S     |  frame-store arbiters   | FS6  R0, pins S     |
   | ---- band W2 ----   |  and crossbar           | ---- band E2 ----   |
   | FS3  MX, pins N     |                         | FS7  MX, pins N     |
   |                     |  bit engines            |                     |
   | FLT0 R0, pins S     |  filter compare, copy,  | DESC0 R0, pins S    |
   | ---- band F1 ----   |  slots, host in and     | ---- band D -----   |
   | FLT1 MX, pins N     |  out, registers         | DESC1 MX, pins N    |
   | FLT2 R0, pins S     |                         |                     |
   | ---- band F2 ----   |                         | queue state and     |
   | FLT3 MX, pins N     |                         | sort scan           |
   | ROUTE R0, pins S    |                         |                     |
   |      16 bit-timing front ends, host stream and port registers       |
   |============ PD_AON strip, full width, fenced, clamps ===============|
   +--------------------------------------------------------------------+
   west: ring in     south: CAN, host, wake, clock, reset, test    east: ring out
                     south: VDD_SW taps (2), VDD_AON taps (4)

Every macro has its signal pins on one long edge (south in R0) and blocks
Metal1 to Metal4 over its whole area, so no signal crosses a macro except
on Metal5. Macros are placed in R0 or MX only, never rotated, so that
their Metal4 supply pins run north-south under the Metal5 straps. Each
pin edge faces a band, except that of the route macro, which faces the
front-end rows above the strip. A band is a horizontal channel between
two facing pin edges. It holds that pair's read registers, address and
write-data registers, hold buffers and tie cells, and it opens sideways
into the central column, where the crossbar, the engines and the other
units sit.

================= ========= ================================================
Band              Height    Reason
================= ========= ================================================
frame store (4)   150 um    about 430 nets leave each band sideways, and
                            95 um held only 260 of them in global routing
descriptor (1)    150 um    as the frame-store bands
filter (2)        200 um    the search pipeline sits there too, and its
                            compare results overflowed 150 um by a quarter
front end (1)     83.16 um  between the route macro and the strip
================= ========= ================================================

Macros placed back to back keep two rows (7.56 um) apart, because
touching edges broke the kit's Metal2 and N-well spacing rules. A halo
keeps cells 6 um from a pin edge and 12 um from the other edges. The
registers that capture a macro's read data are held in a region of four
rows in front of its pin edge, so that the read path does not follow
their loads across the die.

The frame-store stacks are 4 x 118.78 + 2 x 150 + 7.56 = 782.7 um high,
the filter and route stack 4 x 64.36 + 2 x 200 + 3 x 7.56 + 118.78 =
798.9 um and the descriptor pair 2 x 118.78 + 150 = 387.6 um. The west
column takes 1,581.6 um of the 1,742.58 um core height, which leaves the
front-end band and the strip below it. The two macro columns take
2 x 784.48 = 1,569.0 um of the core width, which leaves 1,049.6 um for
the central column.

The always-on strip spans the full width so that the ring pins on the
west and east edges enter it directly. It is a fence region with its own
rails and grid. It is sized for its cells at under 45% density, at least
10 rows and an even count, so that its top edge is a ``VSS`` rail, which
gives 16 rows (60.48 um). It holds ``u_aon`` and its 128 clamps, which
sit near the south pins that they drive.

================================= ===== ===========================
Pins                              Count Edge
================================= ===== ===========================
``can_rx``, ``can_tx``            32    south
``host_in_*``, ``host_out_*``     136   south
``clk``, ``core_rst_n``           2     south, centre
``pwr_sw_en``, ``pwr_good``,      3     south, inside the strip
``wake_irq``
test and scan                     20    south
``ring_clk``, ``ring_rst_n``,     11    west, at the strip
``ring_in``, ``ring_in_frame``
``ring_out``, ``ring_out_frame``  9     east, at the strip
================================= ===== ===========================

The 193 south pins leave about 12 um of edge per pin.

Power grid
----------

=========== ============ ====================== ==========================================
Layer       Direction    Width and pitch        Use
=========== ============ ====================== ==========================================
Metal1      east-west    0.44 um, every row     standard-cell rails, ``VDD_SW`` in the core
                                                rows and ``VDD_AON`` in the strip's rows
Metal5      east-west    2 um every 20 um       over each SRAM only, crossing its Metal4
                                                supply pins
TopMetal1   north-south  8 um every 50 um       switched grid, ``VDD_SW`` and ``VSS``
                                                8 um apart
TopMetal1   north-south  3 um every 50 um       always-on grid, inside the strip
TopMetal2   east-west    10 um every 50 um      switched grid, pairs 6 um apart
TopMetal2   east-west    4 um every 20 um       always-on grid, and all supply tap pins
=========== ============ ====================== ==========================================

Signals are routed on Metal1 to Metal5, so TopMetal1 and TopMetal2 carry
supplies only. ``VSS`` is one net across both domains.

Each SRAM has its ``VSS`` pins over its full height, but 64 of its 68
``VDD`` pins (48 of 52 on the 256x48) reach only 38.8 um from the pin
edge. Macros are therefore placed so that a Metal5 ``VDD_SW`` strap
crosses that 38.8 um zone of every macro.

The switched grid's straps are wide because five taps feed about 150 mA.
With 3 um TopMetal1 and 4 um TopMetal2 straps the drop read 5.4% on
``VDD_SW``. The stacks from the cell rails to TopMetal1 take at most four
columns of cuts, so that they block no more of Metal2 to Metal5 than
under narrow straps. The Metal5 straps stop at the macro's edge.

Supplies enter through TopMetal2 pins at the die edge. ``VDD_SW`` has five
taps, three on the north edge and two on the south edge, and the south
taps reach the switched grid across the strip on TopMetal1 without
touching the strip's Metal5. ``VDD_AON`` has four taps along the south
edge inside the strip. A ``VSS`` pin sits beside every tap. Every ``VSS``
strap of the switched grid is carried down across the strip, so that the
``VSS`` of the two grids is joined along the strip's whole length. Where either
of two TopMetal2 shapes is wider than 5 um and they run side by side for
more than 50 um, they are kept at least 5 um apart (the kit's TM2.bR).
This covers straps, tap pins and the strip's edge. The kit's deck checks
it only among its recommended rules, so the project measures it on the
final layout.

Static IR drop must stay within 2% on each rail at 1.25 times the peak
workload. Static drop is linear in current, so this is 2% / 1.25 = 1.6% at
the peak workload itself (17.3 mV of 1.08 V at the slow corner), which is
the figure judged. In the peak workload all sixteen channels send
back-to-back 64-byte FD frames at 1 Mbit/s nominal and 8 Mbit/s data
rate, and each received frame is routed to four destinations. On each bus
one frame in five then comes from the outside node and four are the
block's own transmissions, which keeps every bus full.

Supply decoupling
^^^^^^^^^^^^^^^^^

Within a clock cycle the charge that the cells draw comes from the
capacitance between each supply and ``VSS`` on the die, because the chip's
supply network and the package respond far more slowly. Over one cycle at
the peak workload the droop must stay within 5% of 1.08 V (54 mV) on each
rail as a whole and in every tile of the core. The droop is estimated to
first order as the charge of one cycle over that capacitance, by the
project's check ``make check-droop`` on the final layout and the power run
of its sign-off.

The charge of one cycle is Q = P / (V f), where P is an instance's power in
the sign-off's power run on the peak workload at the slow corner, V is
1.08 V and f is 133.3 MHz. A cell's charge is counted at its centre. An
SRAM draws its charge through its ``VDD!`` and ``VDDARRAY!`` pins, so its
charge is spread over the area of their shapes, which cover the array and
the 38.8 um beside its pin edge.

The capacitance between a rail and ``VSS`` has three sources.

=============== ============================================= ============================================
Source          Model                                         Data
=============== ============================================= ============================================
decap cells     small-signal capacitance at 1.08 V            the kit's cell netlist and device models in
                                                              ngspice, slow corner
idle nets       the capacitance of every output net that      routed wires from the DEF with the
                keeps its level in the cycle, which its       technology LEF's area and edge capacitance,
                driver holds between the rail and ``VSS``     input pins from the slow Liberty, and the
                                                              share of cycles in which the net toggles
grid            the rail's supply wires to the substrate,     special wires from the DEF, technology LEF
                their overlap with ``VSS`` wires on other
                layers, and their side coupling to ``VSS``
                wires within 10 um
=============== ============================================= ============================================

A net of capacitance C whose driver has the switching power P_s toggles
in a share a = 2 P_s / (C V² f) of the cycles and adds (1 - a) C, or
nothing for a of 1 or more, as on clock nets. The LEF gives only the
capacitance to the substrate, about half of the wire capacitance that the
sign-off extracts (680 against 1,255 pF at nominal on release 1.0). The
junctions of the n-wells and any capacitance inside an SRAM are left out
as well, so the idle figure is low. A decap cell is two MOS gates in
inversion, and its capacitance changes by less than 0.01% between 1 MHz
and 1 GHz.

=================== ========== ============= ========== ======== =================
Cell                Slow (fF)  Typical (fF)  Area (um2) fF/um2   Leakage, slow (pW)
=================== ========== ============= ========== ======== =================
``sg13g2_decap_4``  17.07      17.88         7.26       2.35     98.6
``sg13g2_decap_8``  33.77      35.40         12.70      2.66     197.3
=================== ========== ============= ========== ======== =================

Slow uses the kit's ``mos_ss`` models at 125 C and typical its ``mos_tt``
models at 25 C, both at 1.08 V. The leakage is the slow Liberty's, which
ngspice reproduces within 1.5%.

``VSS`` is one net for both rails, and every decap cell and idle net sits
between a rail and ``VSS``. ``VSS`` is therefore judged with the charge and
the capacitance of both rails together.

The core is judged in six tiles of 873 um, a third of its width and half
its height, and a tile's charge is set against the capacitance inside it
alone. The grid shares charge across a distance L in about R c L², where R
is the sheet resistance of ``VDD_SW`` and ``VSS`` together in the weaker,
north-south direction (0.26 ohm per square from the TopMetal1 straps) and
c is the capacitance per area. At the density that meets 54 mV on the
whole switched rail (0.94 fF/um2), 873 um take 190 ps. That is under half
of a register's clock-to-output time at the slow corner (0.44 ns,
Budgets). The clock tree and the registers draw 82% of a cycle's charge
(11.2 and 16.5 of 33.8 mW in release 1.0), each within about that time of
the edge that reaches it, so inside a tile
the charge is shared before they have switched. Charge shared across a
tile's edge is not counted, which keeps the tile figure conservative.
Every tile holds bands or part of the central column, so none lies over
SRAMs alone.

The estimates below are for release 1.0's final layout, which has no
decap cells, with the power of its sign-off power run on the peak
workload (run record Supply droop). The worst tile is the south half of
the central column (x 883 to 1,756 um, y 11 to 884 um).

===================== ========== ======== ======== ======== ======== ============== ============
Rail                  Power      Charge   Idle     Grid     Droop    Capacitance    Decap needed
                      (mW)       (pC)     (pF)     (pF)     (mV)     for 54 mV (pF) (pF)
===================== ========== ======== ======== ======== ======== ============== ============
``VDD_SW``            33.26      231.0    1,300    73       168.2    4,278          2,904
``VDD_AON``           0.51       3.6      61       3.5      55.0     66             1.2
``VSS``, both rails   33.77      234.5    1,361    77       163.1    4,343          2,905
worst tile of         12.2       85.0     311      13       262.5    1,574          1,250
``VDD_SW``
===================== ========== ======== ======== ======== ======== ============== ============

The switched rail needs about 2.9 nF of decap cells, or 86,000
``sg13g2_decap_8`` (1.09 mm2), which is 72% of the 1.51 mm2 that fill cells
take in release 1.0. The always-on rail needs a few tens of cells. The
worst tile needs 1,250 pF, but its fill cells leave room for 827 pF, so
decap cells alone bring it no lower than 74 mV. Meeting 54 mV there needs
more free sites in the south of the central column, or a case for sharing
charge beyond the tile.

The final layout of release 1.2 (run record Release 1.2 layout) holds
87,675 ``sg13g2_decap_8`` and 38,277 ``sg13g2_decap_4`` (3,416 pF on
``VDD_SW``, 197 pF on ``VDD_AON``, 21.1 uW of leakage at the slow
corner). Its switched rail draws 36.7 mW, for which the estimate is 52.9
mV on ``VDD_SW``, 17.9 mV on ``VDD_AON`` and 51.2 mV on ``VSS``, all
within 54 mV. The worst tile is the same as before and reads 91.0 mV, and
all its free sites would bring it to about 83 mV. The north half of the
central column reads 57.3 mV. Both tiles stay open.

Release 1.3 draws 29.1 mW and meets 54 mV in every tile of every rail,
53.1 mV at worst in the south-east tile and 49.5 mV in the south half of
the central column, with 3,192 pF of decap on ``VDD_SW`` (Power of
release 1.3; run record Release 1.3 power and supply droop).

Spare cells
-----------

From release 1.2 the block carries spare cells, so that a fix after
tape-out can be made in the metal layers alone. They stand in islands: a
grid of 15 columns by 10 rows over the core above the always-on strip,
174.6 um apart east-west and 168.1 um north-south, and a row of 15
islands in the middle of the strip, at the same columns. A grid point
that falls on a macro, its halo or a read-register region moves to the
nearest clear place within half a pitch. Fifteen points lie inside a pair
of frame-store or filter macros placed back to back, where no logic
stands, and are left out, so the switched domain has 135 islands.

The pitch follows from the detour that a fix can afford. A fix that puts
a spare gate into a path adds the gate's delay and a wire from the path
to the island and back. That detour may cost 0.3 ns at the slow corner,
4% of the 7.5 ns cycle, so that a path with 1 ns of slack keeps 0.7 ns
for the spare gate itself and for the load that the new wire puts on the
driver that it taps. The detour is driven by one of the island's cells of
drive 1: an inverter or buffer has about 4.35 kohm at the slow corner
(the slope of the slow Liberty's delay tables between 39 and 108 fF), and
a signal wire on Metal2 to Metal5 has 2.07 ohm and 0.173 fF per um (the
flow's estimate of routed wire). A detour of length L then costs

   4.35 kohm x 0.173 fF/um x L + 0.5 x 2.07 ohm/um x 0.173 fF/um x L²

which reaches 0.3 ns at L = 367 um, or 183 um each way. The islands are
therefore placed at most 180 um apart in either direction, which puts an
island centre within (174.6 + 168.1) / 2 = 171 um, along the axes, of
every point that the grid covers. On release 1.2's final layout every
placed cell lies within 142.7 um of an island of its domain, measured to
the island's edge (Integration notes, Spare cells).

An island's mix is taken from the block's own cell histogram, counted by
function over the netlist when the islands are inserted. Every island
holds one cell of each family that a fix needs: an inverter, NAND2, NOR2,
the most used AOI (``a22oi``), a 2:1 mux, a buffer and a scan flop with
asynchronous reset (``sdfrbpq``). The remaining places go to the
families by largest remainder over their shares of the histogram. All
cells have drive 1.

============== ============= ============== ====================
Family         Switched      Strip island   Share of the
               island (16)   (10)           histogram
============== ============= ============== ====================
``inv``        3             1              15.2%
``a22oi``      3             2              17.9%
``sdfrbpq``    3             2              15.4%
``nand2``      1             1              7.8%
``o21ai``      1             1              8.1%
``nor2``       1             1              5.2%
``buf``        1             1              5.5%
``a21oi``      1                            4.4%
``a21o``       1                            2.5%
``mux2``       1             1              below 0.1%
============== ============= ============== ====================

The histogram counts 81,874 cells of 26 families in the netlist that
placement starts from, without tie cells, clock gates and memories. The
mux is there because a fix needs one, since synthesis maps nearly every
select into AOI cells.

Every spare input is tied low through a tie-low cell of its island, each
serving at most eight pins (the kit's fanout limit), and every spare
flop's reset is tied high through a tie-high cell. Outputs are left open.
The spare gates, the tie cells and the tie nets are held from repair.
The spare flops join the scan chains of their domain with every other
flop.

In release 1.2 the spare flops are clocked from the root of their
domain's clock (``clk`` or ``ring_clk``), so that the tree builder gives
them leaves of its own tree. Their clock runs in every cycle with their
data held, and they and their leaves draw 1.9 mW and about 1.8 mW of the
tree (run record Release 1.2 layout, Power). A clock gate with its enable
tied off would keep them from drawing clock power, but timing would then
see them unclocked in function, which the constraints checks refuse.

From release 1.3 each island has a clock gate of its own
(``sg13g2_slgcp_1``, ``<island>.slgcp_0``) on the root of its domain's
clock, with ``scan_en`` as its test enable, and the island's spare flops
take their clock from it. The gate's enable comes from one more scan flop
in the island, its enable register (``<island>.enable_0``). The enable
register resets to 0 with its domain's reset, its data input is on the
island's tie-low net, and it is clocked through the gate that it
controls. It therefore never takes an edge in function, and the gate
stays closed. Timing sees a register at the gate's enable and not a
constant, so the spare flops are clocked in every mode, and the
constraints checks pass with no exception for them. In scan shift
``scan_en`` opens the gate, and the spare flops and the enable register
shift as positions of their chain. The gate is placed by the flow beside
its island, within a few microns of it. A gate adds one sink to the free
clock for each island in place of three spare flops, 150 sinks in place
of 435.

An unused spare stays out of every functional path. Its inputs are
constants, no gate reads its output, and a spare flop's output reaches
only the scan input of the next flop in its chain, which only
``scan_en`` selects.

A fix connects a spare gate by moving its inputs from the tie net to the
logic and taking its output to the load. To use a spare flop, a fix also
moves the ``GATE`` pin of the island's clock gate from the enable
register's output to the island's tie-high net, which always keeps one of
its eight loads free for it. The gate is then open in every cycle, and the
island's spare flops are clocked in every cycle as in release 1.2, but one
gate delay later than the registers around them (0.25 to 0.3 ns at the
slow corner), because the tree balances the gate's clock pin. A path out
of the flop loses that much setup and a path into it needs that much more
hold, which the fix budgets with its detour. The flop's data input
moves from the tie-low net to the logic, and its reset from the tie-high
net to its domain's reset where the fix needs one. Its scan connection
stays as it is.

The islands hold 2,310 spare cells (135 x 16 and 15 x 10) and 870 tie
cells, 50,622 um2, about 3% of the placed cells and of their area. The
gates and enable registers of release 1.3 add 300 cells and 14,152 um2.
The share follows from the pitch, which timing sets, and from the island, which must hold one of each family that a fix needs and
two or three of the most used. Halving the island would leave one
inverter and one flop for a fix.

Power of release 1.3
--------------------

Release 1.3 keeps release 1.2's function, ports, pins, outline, spare
islands and decoupling, and takes out clock charge that loads nothing.
Its target is at most 33.9 mW at the peak workload at the slow corner,
release 1.1's figure, with the spare and decap cells in, and the droop
estimate within 54 mV in every tile of every rail (Supply decoupling).
The sign-off configuration of release 1.3 holds the power target as a
goal on ``power_mw``.

Release 1.2 draws 37.4 mW. Its tile power report (``make r12-tile-power``)
gives each tile's charge of one cycle on ``VDD_SW`` against the charge
that its capacitance holds at 54 mV:

====== ============ ============== ================ ========
Tile   Charge (pC)  Capacitance    Charge for       Droop
                    (pF)           54 mV (pC)       (mV)
====== ============ ============== ================ ========
(0, 0) 38.9         722            39.0             53.9
(1, 0) 93.2         1,023          55.2             91.0
(2, 0) 30.7         966            52.2             31.8
(0, 1) 18.9         508            27.4             37.2
(1, 1) 63.3         1,105          59.7             57.3
(2, 1) 10.2         495            26.7             20.6
====== ============ ============== ================ ========

Tile (c, r) is column c from the west and row r from the south. The
clock tree and the registers draw 80% of the rail's charge. A register
that is clocked with its data held draws about 19 fC a cycle, its share
of a leaf clock buffer about 9.5 fC (76 fC for eight sinks), and a gate
cell about 33 fC. The groups below draw far more than they load.

Changes
^^^^^^^

Each change keeps every register's exact load condition in its data
select and narrows only the gate in front of it. An enable is built from
registers through a few gates, since a gate sits ahead of the last levels
of the tree and its latch closes about 0.5 ns before a register's data
would settle (Microarchitecture, Clock gating). Where the exact condition
waits on another unit's ready, or on a deep decode, the enable is the
nearest superset that comes from registers. Open rates are counted in the
peak workload run.

============================ ================================================= ==============
Change                       Gate and enable                                   Expected saving
============================ ================================================= ==============
spare flops                  a gate per island whose enable register resets    16.4 pC
                             closed (Spare cells)
engine contexts              five gates for each context in place of one:      20.8 pC
                             stage 1, 2 and 3 state on the context's turn in
                             that stage, the request and response flags on
                             the stage-2 turn with a request pending or the
                             stage-3 turn or a response, and the descriptor,
                             slot and byte registers on the cycles that load
                             them; open 0.125, 0.125, 0.125, 0.21 and 0.006
                             of the cycles against 0.38
engine request payloads      each payload gate opens on the stage-2 turn of a  3.6 pC
                             context whose request is pending, in place of
                             any context's request pending; the write payload
                             gate falls from 0.73 to 0.008
front-end transmit entries   own gate on an engine write or a quantum end or   2.5 pC
                             falling edge in phase segment 2
front-end shadow count       own gate on a data sample point or a nominal      1.1 pC
                             quantum end with the count running
front-end bit length         own gate where the register differs from the      1.7 pC
                             data profile's bit length
front-end delay offset       own gate while the delay is measured or counted   1.7 pC
host input data word         own gate in the payload state with a slot         1.8 pC
status counter increments    own gate while an event or an increment is held   1.3 pC
============================ ================================================= ==============

The savings add up to 50.8 pC a cycle, 7.3 mW, from the tile power report
of release 1.2 and the open rates: the target of 33.9 mW is met with
about 3.8 mW in hand. The engine contexts need three one-hot turn
registers in place of one, 16 more flops in each engine, which the figure
counts. Each front end gains four gates. The prescaler counters of the
front ends count in every cycle while their channel is enabled, and the
accumulator's value at a restart depends on its history, so they stay on
the free clock. The sort unit's capture and pipeline registers load in
every cycle, and the filter's result registers load on the copy unit's
take, which settles too late for an enable; they stay as they are.

Expected charge by tile
^^^^^^^^^^^^^^^^^^^^^^^

The spare saving falls on every tile, 2.0 to 3.3 pC each. The engines'
saving falls where their registers are, the front ends' where the front
ends are. With release 1.2's placement, the savings would leave these
tiles (pC):

====== ======== ====== ======= ========== ===== ======== ========== ========
Tile   Release  Spares Engines Front ends Host  Counters Expected   For
       1.2                                                          54 mV
====== ======== ====== ======= ========== ===== ======== ========== ========
(0, 0) 38.9     -3.0   -0.1    -2.0             -0.8     33.0       39.0
(1, 0) 93.2     -2.9   -7.7    -4.9             -0.4     77.2       55.2
(2, 0) 30.7     -2.9   -3.5                              24.3       52.2
(0, 1) 18.9     -2.0   -2.3                              14.6       27.4
(1, 1) 63.3     -3.3   -10.8          -1.8      -0.1     47.3       59.7
(2, 1) 10.2     -2.3                                     7.9        26.7
====== ======== ====== ======= ========== ===== ======== ========== ========

The savings alone leave the south half of the central column 22 pC over
its limit. Decap cells cannot close it, since its free sites hold about
90 pF more than release 1.2's decap (Supply decoupling). Charge is
therefore moved by placement. The front ends of the odd channels (902
registers in that tile in release 1.2, 21.6 pC, about 18 pC after their
saving, and about 24 pC with their logic and clock leaves) stand in a
region east of the central column, inside the south-east tile, which has
28 pC to spare. Their receive and transmit pins lie between x = 947 and
1,761 um, so the region starts at 1,770 um, next to them. Release 1.2 placed engine 0 mostly
in the north central tile (1,285 of its registers). With the odd front
ends moved, a trial layout showed the placer pulling engine 0 into the
freed room of the south tile, 1,187 of its registers and 10.5 pC, so engine
0 is held in a region north of the tile, inside the north central tile,
whose expected charge leaves 12 pC to spare. A region holds the named cells of its
units and every gate with a generated name whose neighbours on the
netlist mostly belong to them, labelled front by front outward from the
named cells. A region that held only the named registers left their logic
outside it, packed along its edge, and global routing overflowed there.
The placer keeps other cells out of a region, so each box is sized to its
cells at about 55% density (0.21 mm2 of engine 0 and 0.12 mm2 of front
ends), and a larger box for the engine crowded the rest of the core until
global routing overflowed. The regions are:

================ ===================================== ========================
Region           Cells                                 Box (um)
================ ===================================== ========================
``front_east``   the front ends of the odd channels    (1,770, 75.6) to
                 (``g_engine[1].g_context[*]``)        (2,300, 500)
``engine_north`` engine 0 (``g_engine[0].u_engine``)   (900, 900) to
                                                       (1,750, 1,350)
================ ===================================== ========================

The south-east region starts on the first row above the row that shares
the strip's rail (75.6 um). The layout of c0fd876 started it at 60 um,
inside the strip's fence, and the fill cells there became members of
both, which the sign-off's placement check fails. Three more rules keep
the regions from breaking others:

- The clock gate of a spare island that lies inside a region joins that
  region's group, so that it is legalized beside its island. In the
  layout of c0fd876, 15 island gates were pushed to the region's edge, up
  to 231 um from their flops.
- A repeater in a region's group that drives a load in the strip joins the
  strip like any other repeater (Power domains). In the layout of c0fd876,
  timing repair put four buffers and inverters on the transmit nets of odd
  channels into the south-east region's group, and the strip's rule did not
  see them.
- A decap or fill cell wholly inside the strip's fence that belongs to no
  group joins the strip, with its name prefix and its supply.

Timing ECO
^^^^^^^^^^

The routed repair reads its own extraction, and the sign-off's reads a few
paths and nets worse: in the layout of c0fd876, one setup path missed by
0.118 ns (a copy unit source register to its no-match event, four nets of
150 to 290 fF driven by cells of drive 2) that the repair read at
+0.51 ns, and up to five pins broke the slew or capacitance limits. The
last stage of release 1.3 is therefore a timing ECO on the routed
database, on the sign-off's own parasitics of that layout, as a scripted
stage with a database after each step:

1. The sign-off extracts the routed layout (its parasitics check alone),
   and the ECO reads its SPEF of the slow and the fast corner.
2. Fill cells are taken out. Decap cells stay where they are; those that
   the fill pass placed outside the strip are fixed, since in a trial the
   room-making of the repair moved one from a row of the strip to a
   switched row, still on the strip's supply.
3. Only the nets whose standard-cell pins break a slew or capacitance
   limit get the slew and capacitance repair (10% margins); every other
   net is held, since a repair of all nets also rebuilds nets ahead of
   reset pins, whose new wires it can only estimate (a trial read the
   reset recovery paths of the spare enable registers at -1.9 ns after
   it).
4. Setup: the timing repair, run on these parasitics, took every move
   back in trials (its own estimate of a changed net reads worse than
   the extracted wire). Where a late path is slow because a weak driver
   runs a long wire, each net on a path under 0.05 ns of slack whose
   driver's slew is over 0.6 ns gets the slew repair to a quarter of the
   limit, in up to two rounds. Hold is then repaired if it falls under
   0.05 ns. Last, on the worst path, each driver is tried at every other
   size of its function, the timer reads the whole design again, and the
   change that gains most in worst slack, then in total negative slack,
   without taking hold under 0.05 ns, is kept, up to 40 changes; an
   unchanged net keeps the sign-off's parasitics through a change of
   size.
5. Insertion delay: the clock buffers on the way to the core clock sink
   with the latest late arrival are tried in the same way, and the change
   that lowers the latest arrival most, without taking setup or hold
   under their margins, is kept, until every sink arrives within the aim
   on the sign-off's parasitics or no size gains. The aim is 2.95 ns,
   under the limit of 3.0 ns (Budgets). A resized clock buffer's nets
   are routed again, and on release 1.4's layout that read 0.1 ns later
   than the tree as built, so the stage sizes the tree only where it
   misses the aim. The own check of
   insertion delay reads the sign-off's parasitics of the final layout,
   as the sign-off times it, where the router's own extraction reads the
   latest sink about 0.2 ns earlier.
6. Repeaters on nets into the strip join it (Power domains). New and
   resized cells, and the cells within 15 um of them, are legalized while
   every other cell is locked; the stage stops if a cell moves more than
   30 um, since a trial that legalized an enlarged inverter 1.1 mm away
   read -1.68 ns at sign-off. In release 1.4 the unchanged cells on clock
   nets stay locked too, since a rerouted leaf net read up to 0.15 ns
   later than the tree's own wire. Every net whose pins changed or whose
   cells moved loses its wires and is routed again, by incremental global
   routing and the detailed router, with antenna repair as in the flow.
7. Fill, the strip's spacer cells (as above), the final report and the
   GDS.

A round reads the sign-off's parasitics only on the nets that it leaves as
they are: a changed net is estimated, and a net whose cells legalization
moved keeps its old wires in the timer until it is routed again. After the
clock buffers were sized on the layout of 3b30890, the sign-off read
-0.137 ns on a path into an engine 0 context register that the round had
read at +0.301 ns, through a net whose wire routing had taken from 63 to
94 fF, since legalization had moved one of its cells. The
stage therefore runs twice, the second round on the sign-off's parasitics
of the first round's result, and the second round's layout is the
signed-off one.

The first trial, on the layout of c0fd876 (slew repair alone), added 17
cells, resized 11, rerouted about 670 nets in under two minutes, and the
sign-off read setup at +0.094 ns on the result, from -0.118 ns. Its slew
and load misses stayed: they lie on the net from the last flop of chain 6
to its output clamp, which no repair may buffer, and which the chains cut
by sectors remove (Resets and scan). The figures of release 1.3's own ECO
stand in its record.

Budgets
-------

============================ ==================================== ==============================================
Item                         Target                               Derivation and check
============================ ==================================== ==============================================
Setup, ``clk``               7.5 ns, 225 ps uncertainty, 5% OCV   7.5 - 0.225 = 7.275 ns, or 7.275 / 1.05 =
                                                                  6.93 ns of late-derated path at equal clock
                                                                  arrival. The derate also falls on the
                                                                  unshared part of the clock tree, about
                                                                  0.2 ns at 3.0 ns of insertion with 2 ns
                                                                  unshared. Sign-off, slow and fast corners.
Setup, ``ring_clk``          20 ns, same margins                  Sign-off, slow and fast corners.
Hold                         50 ps uncertainty, 5% OCV            Sign-off, slow and fast corners.
SRAM read path               5.2 to 5.4 ns access                 The macro clock pins are balanced with the
                                                                  registers, so 7.5 - 5.4 - 0.225 = 1.875 ns
                                                                  remain for the wire to the capture register
                                                                  and its setup. The 5% derate of 5.4 ns takes
                                                                  another 0.27 ns. Sign-off.
SRAM input hold              0.88 ns address, 1.05 ns data and    Against 0.44 ns flop clock-to-output and 50 ps
                             mask, slow corner                    uncertainty, the address lacks
                                                                  0.88 - 0.44 + 0.05 = 0.49 ns and data and mask
                                                                  1.05 - 0.44 + 0.05 = 0.66 ns. Met by hold
                                                                  buffers on the macro inputs. A macro clocked
                                                                  later than its registers would need more, and
                                                                  one clocked earlier takes the time from the
                                                                  read path. Sign-off, both corners.
Core clock insertion delay   at most 3.0 ns, slow corner          Includes the macro clock pins. The tree is
                                                                  built with a skew limit of 0.05 ns, so that
                                                                  the branches behind clock gates are balanced
                                                                  against the free ones rather than reached
                                                                  late. Project script on the final layout,
                                                                  with the sign-off's parasitics.
Re-sort latency              at most 24 cycles without contention 22 cycles (Transmit queue and re-sort).
                                                                  ``can_sort`` testbench.
Data-phase throughput        at least 128 Mbit/s                  16 x 8 Mbit/s against 266.7 Mbit/s of engine
                                                                  capacity (Sizes). Top testbench,
                                                                  ``data_phase_mbps``.
Static IR drop               1.6% on ``VDD_SW`` and ``VDD_AON``   2% at 1.25 times the peak workload (Power
                             at the peak workload                 grid). Sign-off, slow corner.
Signal layers                Metal1 to Metal5                     Sign-off.
Utilization at floorplan     53%, 1.5:1                           Floorplan. Project script on the placed
                                                                  design, within 1.5 points (53.6%).
Die outline                  from 53% at 1.5:1                    2,639.41 x 1,767.15 um (Floorplan)
============================ ==================================== ==============================================

The SRAM timing figures come from the macros' Liberty views at the slow
corner. The measured results stand in the table of targets of the
README, each with the run and the commit it comes from.
