Interface
=========

``cangw`` connects sixteen CAN FD buses, a host DMA and the chip's
register ring. This chapter gives everything that is seen at its ports:
pins, timing rules, the host stream format, the register ring protocol,
the registers, the power sequencer and the outcome wherever two requests
meet on one resource. It is the reference for the testbench and the
reference model.

Ports
-----

============================ ===== ===== ========== ==================================
Port                         Dir   Width Clock      Function
============================ ===== ===== ========== ==================================
``clk``                      in    1                core clock, 133.33 MHz
``core_rst_n``               in    1     async      switched-domain reset, active low
``can_rx``                   in    16    async      CAN receive, one per channel
``can_tx``                   out   16    ``clk``    CAN transmit, 1 = recessive
``host_in_data``             in    64    ``clk``    host input stream word
``host_in_first``            in    1     ``clk``    word is a frame's header
``host_in_last``             in    1     ``clk``    word is a frame's last word
``host_in_valid``            in    1     ``clk``    word is valid
``host_in_ready``            out   1     ``clk``    block takes the word
``host_out_data``            out   64    ``clk``    host output stream word
``host_out_first``           out   1     ``clk``    word is a frame's header
``host_out_last``            out   1     ``clk``    word is a frame's last word
``host_out_valid``           out   1     ``clk``    word is valid
``host_out_ready``           in    1     ``clk``    host takes the word
``pwr_sw_en``                out   1     ring_clk   load switch enable for ``VDD_SW``
``pwr_good``                 in    1     async      ``VDD_SW`` is within range
``wake_irq``                 out   1     ring_clk   a wake event is pending
``ring_clk``                 in    1                register ring clock, 50 MHz
``ring_rst_n``               in    1     async      always-on reset, active low
``ring_in``                  in    8     ring_clk   ring byte in
``ring_in_frame``            in    1     ring_clk   ring byte in belongs to a packet
``ring_out``                 out   8     ring_clk   ring byte out
``ring_out_frame``           out   1     ring_clk   ring byte out belongs to a packet
``test_mode``                in    1                scan test mode
``scan_en``                  in    1                scan shift enable
``scan_in``                  in    8     ``clk``    scan chain inputs, switched domain
``scan_out``                 out   8     ``clk``    scan chain outputs, switched domain
``scan_aon_in``              in    1     ring_clk   scan chain input, always-on region
``scan_aon_out``             out   1     ring_clk   scan chain output, always-on region
============================ ===== ===== ========== ==================================

The host stream and ring outputs change only on an edge of their clock in
functional mode, except when ``pwr_good`` falls. ``can_tx`` goes recessive
at once when the switched domain is isolated. While
the switched domain is isolated its outputs are clamped: ``can_tx`` high,
``host_in_ready``, ``host_out_*`` and ``scan_out`` low. ``scan_out`` is
also low whenever ``test_mode`` is low.

Resets
------

Each reset passes a two-stage synchronizer in its own clock for both
edges, so a reset takes effect and ends on a clock edge. In test mode
both synchronizers are bypassed.

============== ================================ ==================== ======================
Reset          Clears                           Minimum length       Ports closed until
============== ================================ ==================== ======================
``core_rst_n`` the switched domain: queues,     3 ``clk`` cycles     the end of the filter
               slots, filter results, host                           clear (see below) for
               streams, channels (disabled),                         searches; host streams
               counters, configuration                               until ``stream_on``
``ring_rst_n`` the always-on region; the        3 ``ring_clk``       the sequencer reaches
               sequencer then runs its power-   cycles               ``ON``
               up sequence, which resets the
               switched domain too
============== ================================ ==================== ======================

While the logic behind a port is in reset, from the clock edge on which
the synchronized reset takes effect until the logic has left reset, no
port takes a transfer: ``host_in_ready`` and ``host_out_valid``
are low, ``can_tx`` is recessive, the ring node answers no request and
forwards nothing. From ``ring_rst_n`` the host streams close within five
``clk`` cycles after the synchronized reset takes effect, and stay closed
until ``ON``. After ``core_rst_n`` ends, the host streams open only
when the switched domain has seen the isolation release through its own
synchronizer; ``host_in_ready`` may rise in the third ``clk`` cycle after
the reset synchronizer releases at the earliest. After either reset the
filter writes every entry unused, which takes 64 ``clk`` cycles; searches
and table accesses wait for it.

A reset cuts whatever transfer is in progress. A host frame cut on
``host_in`` is dropped by the block, and a frame cut on ``host_out`` is
never continued: the next word is a header with ``host_out_first`` high,
so the host drops the partial frame. A frame being received or sent on a
CAN bus is cut, which the bus sees as an error. A ring access cut by a
reset of the switched domain ends with status 1 or 3, or with status 0
and the register's value when the switched domain had answered before
the reset; after status 3 the register's value is not known. Such an
access never writes another register than the one that it names.

The stream controls ``host_in_ready`` and ``host_out_valid`` are driven
by ``clk`` flops. Before the sequencer isolates the switched domain for
any reason but a fall of ``pwr_good``, it asks the switched domain to
stop its streams and waits four ``ring_clk`` cycles, so the stream
controls fall on a ``clk`` edge before the clamps act. A fall of
``pwr_good`` isolates at once; the host's stream logic must then be
reset (see the integration notes).

CAN channels
------------

Every channel is a CAN FD controller after ISO 11898-1:2015 (ISO CRC
with stuff count). All channels can send and receive classic and FD
frames, base and extended identifiers, remote frames (classic only),
ACK, error and overload frames, with fault confinement (error active,
error passive, bus-off) and automatic bus-off recovery after 128
sequences of 11 recessive bits. A channel sends the dominant ACK for
every frame that it receives correctly while enabled. A channel does not
receive its own transmitted frame. A channel that loses arbitration
receives the winning frame like any other.

After reset every channel is disabled: ``can_tx`` is recessive and the
channel neither receives nor acknowledges. Setting ``enable`` starts bus
integration (11 recessive bits). Clearing ``enable`` stops the channel at
once, cuts a frame in progress, flushes its queue and clears its error
counters. A channel that is disabled or bus-off takes no copies; they
count as queue-full drops.

Bit timing
^^^^^^^^^^

Four timing profiles are shared by all channels; each channel selects
one for the nominal and one for the data phase. A profile gives the
quantum as a mixed fraction of ``clk`` cycles,
``presc + num / den``. The front end accumulates ``num`` each quantum
and makes the quantum one cycle longer whenever the sum reaches ``den``,
so the average is exact. A bit has ``1 + tseg1 + tseg2`` quanta, with
the sample point after ``1 + tseg1``.

The sum carries over from bit to bit and through every synchronization,
and its value when the channel is enabled is not specified, so which
quanta of a bit are the longer ones is free. Each quantum lasts ``presc``
or ``presc + 1`` cycles, and of ``den`` successive quanta that no
synchronization cuts short, exactly ``num`` are longer.

============ =========== ======= ====== ==== ==== ====== ======
Rate         clocks/bit  quanta  presc  num  den  tseg1  tseg2
============ =========== ======= ====== ==== ==== ====== ======
500 kbit/s   266.67      20      13     1    3    15     4
1 Mbit/s     133.33      20      6      2    3    15     4
2 Mbit/s     66.67       20      3      1    3    15     4
5 Mbit/s     26.67       10      2      2    3    7      2
8 Mbit/s     16.67       10      1      2    3    7      2
============ =========== ======= ====== ==== ==== ====== ======

Timing rules, which the configuration must keep:

* ``presc`` at least 1, ``den`` at least 1, ``num`` less than ``den``;
  ``tseg1`` at least 2, ``tseg2`` at least 1, ``sjw`` from 1 to ``tseg2``.
* Nominal phase segment 2, less the largest shortening by
  resynchronization, lasts at least ``NCTX + 3`` ``clk`` cycles (11 with
  two engines), so an error or overload flag found at a sample point
  starts in the next bit.
* A data bit after resynchronization lasts more than ``NCTX + 3`` ``clk``
  cycles.
* A transmitting channel's nominal sample point must lie after the loop
  delay to the other nodes and back, which includes the block's
  two-cycle receive synchronizer (the propagation segment of ISO
  11898-1).
* Data phase segment 2 must last longer than the delay from the sender's
  ``BRS`` sample point to each receiver's, which includes the receiver's
  two-cycle receive synchronizer, so ``tseg2 x presc`` is more than two
  cycles plus the line's delay.

The transmitter delay compensation measures the delay from the channel's
own falling edge at the start of the ``res`` bit to the same edge at
``can_rx``, plus ``tdc_offset`` ``clk`` cycles, in data quanta. In the
data phase a transmitted bit is checked at the secondary sample point,
that many data quanta after the bit's start. The point therefore lies
within one data quantum of the delay plus ``tdc_offset`` cycles, and it
must lie less than four data bits after the bit's start.

The exact edge follows from the data quantum grid and the receive
synchronizer. ``can_rx`` passes a two-stage synchronizer, so a value
taken on a ``clk`` edge is seen two cycles later. The data quantum grid
restarts on the edge on which ``can_tx`` falls at the start of ``res``
(edge 0) and again at the sample point of ``BRS``, so every data bit
starts on a quantum boundary. When the fall is first taken from
``can_rx`` on edge ``m``, the compensation is the number of data quanta
that end from edge 0 up to edge ``m + 2 + tdc_offset``. A transmitted
data bit is compared with ``can_rx`` as taken two cycles before the end
of that many data quanta after the bit's start. With data quanta of
``q`` whole cycles, a bit that starts on edge ``s`` is therefore compared
with ``can_rx`` taken on edge
``s + q * floor((m + 2 + tdc_offset) / q) - 2``. With quanta of two
lengths the edge also depends on where the longer quanta fall. With
quanta of ``q`` cycles and ``tdc_offset`` under ``q - 1`` that edge can
come before ``s + m``, where the bit has come back, and the channel then
fails its transmitted frames.

Setting
``tdc_enable`` while the channel sends a frame causes no error in that
frame, because the delay is measured only at a ``res`` bit, so the
compensation starts with the next frame.

An error or overload flag found in the nominal phase starts in the next
bit. One found in the data phase starts after the nominal phase segment 2,
counted from the failing sample point.

Transmission
^^^^^^^^^^^^

Each channel has a transmit queue of 32 entries. At every arbitration the
channel sends the queued frame with the lowest sort key. The sort key is
the sequence of bits that the frame sends in arbitration, compared as a
number: base identifier, then RTR (standard) or SRR (extended), then IDE,
then the identifier extension, then RTR (extended). A standard frame
therefore goes before an extended frame with the same base identifier,
and standard 0x010 after extended 0x00040000, whose base identifier is
0x001. Frames with equal keys leave in the order in which they were
queued.

A frame that loses arbitration stays queued and competes again. A frame
whose attempt ends in an error stays queued and counts one failed
attempt. When, at a failed attempt, the channel's failed attempts reach
or exceed ``retry_limit`` (not 0), the frame being sent is dropped and
counted, and the count restarts. A successful transmission restarts the
count too. Bus-off flushes the queue.

Routing
-------

A received frame is routed when it is valid at the sixth bit of end of
frame. The filter compares the frame with entries 0 to 255 in order, and
the first entry that matches wins. An entry matches when it is used, its
``source`` is the frame's channel or 16 (any), its ``ide`` equals the
frame's IDE and the identifier bits selected by ``mask`` are equal. A
frame with no match, no free payload slot, or an error is dropped and
counted.

The route entry with the same index as the matching filter entry gives
the destinations (channels and host) and an optional rewrite of the
identifier and IDE. The frame's own channel, or the host for a frame
from the host input stream, is removed from its destinations. The block
first checks space in every destination queue, then writes one copy to
each destination with space; each copy that finds no space is dropped
and counted. All copies share one payload slot,
freed when the last copy has been sent, dropped or streamed out. A frame
with no copy left frees its slot at once. A copy for the host goes into
an 8-entry host queue; a copy that finds it full is dropped and counted.
The frame on ``host_out`` has left the queue, so nine copies can wait
behind a stalled ``host_out``.

Software must mark a filter entry unused (``source`` 31) before it
changes that entry's route, and write the new filter entry afterwards. A
write to filter entry ``i`` cancels every frame that matched ``i`` and has
not yet read its route: such a frame is dropped and counted as
cancelled when the copy unit comes to it. A frame that was cut, or
dropped as not taken in time, is never counted as cancelled.

Host streams
------------

Both streams carry one frame as a header word followed by the payload
words. ``first`` is high with the header, ``last`` with the frame's last
word (the header itself when there is no payload). A word moves in a
cycle with ``valid`` and ``ready`` both high. The number of payload
words is the payload length in bytes divided by 8, rounded up; byte ``b``
of the payload is in word ``b / 8``, bits ``8*(b % 8) + 7 : 8*(b % 8)``.
Remote frames have no payload. The payload length is the DLC for classic
frames (DLC 9 to 15 mean 8 bytes) and 0 to 8, 12, 16, 20, 24, 32, 48 or
64 bytes for FD frames.

Header word
  ============ ======= =================================================
  Field        Bits    Meaning
  ============ ======= =================================================
  ``id``       28:0    identifier (standard: in bits 28:18, 17:0 zero)
  ``ide``      29      extended identifier
  ``rtr``      30      remote request (ignored when ``fdf``)
  ``fdf``      31      FD format
  ``brs``      32      bit rate switch (ignored unless ``fdf``)
  ``dlc``      36:33   data length code
  ``dest``     53:37   host input: destination mask, bit 37+c is channel
                       c, bit 53 the host
  ``direct``   54      host input: 1 = send to ``dest``, 0 = through the
                       filter as source 16
  ``source``   41:37   host output: source, 0 to 15 a channel, 16 the host
  ============ ======= =================================================

Other header bits are zero on ``host_out`` and ignored on ``host_in``.
On ``host_out`` every byte past the payload length is zero.

On ``host_in`` a word without ``first`` outside a frame is discarded. A
header inside a frame drops the frame in progress and starts a new one.
Each of these counts as a host input error. A frame whose ``last`` comes
early or late is dropped with one host input error; after a missing
``last``, the words up to the next ``last`` are discarded. A header that
finds no free slot drops its frame (its words are taken and discarded)
and counts as a no-slot drop.
``host_out`` holds a word and its flags unchanged while ``valid`` is high
and ``ready`` low.

Register ring
-------------

The ring carries packets of exactly eight bytes, one byte per
``ring_clk`` cycle with the frame flag high, separated by at least one
cycle with the flag low. The node forwards every byte that it does not
take one cycle later, with byte 0 changed as below.

Request packet
  ====== ============================================================
  Byte   Meaning
  ====== ============================================================
  0      bit 7 = 0; bits 6:0 hop count: 0 = this node takes the
         packet, otherwise the node forwards it with the count less one
  1      bit 0: 1 = write, 0 = read; other bits zero
  2, 3   register address, low byte first
  4 to 7 write data, least significant byte first (zero for a read)
  ====== ============================================================

Response packet
  ====== ============================================================
  Byte   Meaning
  ====== ============================================================
  0      0x80 (responses are forwarded unchanged)
  1      status: 0 done, 1 switched domain not available, 2 no such
         register, 3 no answer from the switched domain
  2, 3   register address
  4 to 7 read data (zero for writes and for a status other than 0)
  ====== ============================================================

The node sends a response for every request that it takes, at the end
of the access, in the first cycle in which it is not forwarding a packet;
a packet that arrives meanwhile waits in an eight-byte buffer and follows
the response. The ring master keeps at most one request outstanding at
this node; a request whose first byte arrives while the response's last
byte is still being sent is discarded. A packet of other than eight
bytes is dropped if it is for this node (hop count 0) and otherwise
forwarded with its length as it came and byte 0 changed as above.

Registers at 0x1000 and above belong to the switched domain. The node
answers them itself with status 1 unless the sequencer is in ``ON`` and
the switched domain has left reset, and with status 3 if the switched
domain has not answered within 64 ``ring_clk`` cycles.

Registers
---------

Addresses are word addresses; every register is 32 bits. Unlisted bits
read as zero. Counters are 16 bits, wrap, and clear on any write.

Always-on registers
  ======= =============== ==== ==================================================
  Address Name            Type Fields
  ======= =============== ==== ==================================================
  0x0000  ``AON_ID``      RO   0x43474E57
  0x0001  ``SEQ_CMD``     WO   [1:0] 1 sleep, 2 wake, 3 retry after a fault;
                               other bits are ignored
  0x0002  ``SEQ_STATUS``  RO   [3:0] state code, [4] switched domain available,
                               [5] wake latched, [6] the last quiesce timed
                               out (cleared on entering ``QUIESCE``)
  0x0003  ``SEQ_TIMEOUT`` RW   [15:0] timeout of each wait in ``ring_clk``
                               cycles (reset 50000), [31:16] settle time after
                               ``pwr_good`` (reset 64)
  0x0004  ``WAKE_CTRL``   RW   [0] wake on channel 0, [1] on channel 1,
                               [11:2] bit length in ``ring_clk`` cycles
                               (reset 50), [21:12] sample point in cycles from
                               the bit's start (reset 40)
  0x0005  ``WAKE_ID``     RW   [28:0] identifier, [29] IDE
  0x0006  ``WAKE_MASK``   RW   [28:0] 1 = bit must match
  0x0007  ``WAKE_STATUS`` RW1C [0] ring wake, [1] channel 0, [2] channel 1;
                               ``wake_irq`` is their OR
  0x0008  ``AON_SCRATCH`` RW   [31:0]
  ======= =============== ==== ==================================================

Switched-domain registers
  ================ ================== ==== ===========================================
  Address          Name               Type Fields
  ================ ================== ==== ===========================================
  0x1000           ``SW_ID``          RO   [3:0] ``ENGINES``, [15:8] 0x01
  0x1001           ``FREE_SLOTS``     RO   [8:0] free payload slots
  0x1002           ``CNT_RX_OK``      CNT  CAN frames received and valid
  0x1003           ``CNT_TX_OK``      CNT  CAN frames sent
  0x1004           ``CNT_NO_MATCH``   CNT  frames dropped, no filter match
  0x1005           ``CNT_NO_SLOT``    CNT  frames dropped, no free slot or not taken
                                           by the next start of frame
  0x1006           ``CNT_QUEUE_FULL`` CNT  copies dropped, queue full or channel off
  0x1007           ``CNT_HOST_FULL``  CNT  copies dropped, host queue full
  0x1008           ``CNT_RETRY``      CNT  frames dropped by the retry limit
  0x1009           ``CNT_CANCEL``     CNT  frames dropped, filter entry written
                                           after the match
  0x100A           ``CNT_HOST_ERR``   CNT  host input framing errors
  0x1010 + 2k      ``PROF_PRESC(k)``  RW   k = 0..3: [7:0] presc, [11:8] num,
                                           [15:12] den
  0x1011 + 2k      ``PROF_SEG(k)``    RW   [7:0] tseg1, [15:8] tseg2, [23:16] sjw
  0x1020           ``TBL_LO``         RW   table data [31:0]
  0x1021           ``TBL_HI``         RW   table data [63:32]
  0x1022           ``TBL_CMD``        WO   [7:0] index, [8] 0 filter / 1 route,
                                           [9] 1 write / 0 read
  0x1100 + 2c      ``CH_CTRL(c)``     RW   c = 0..15: [0] enable, [3:2] nominal
                                           profile, [5:4] data profile, [6] TDC
                                           enable, [15:8] ``tdc_offset``,
                                           [23:16] ``retry_limit``
  0x1101 + 2c      ``CH_STATUS(c)``   RO   [8:0] transmit error count, [23:16]
                                           receive error count, [25:24] 0 error
                                           active, 1 error passive, 2 bus-off
  ================ ================== ==== ===========================================

A write to ``TBL_CMD`` reads or writes one 64-bit table entry between
``TBL_HI:TBL_LO`` and the filter or route table; its response comes when
the access is done. The entry layouts are in the microarchitecture
chapter (filter entry, route entry). Registers without a stated reset
value reset to zero. A write to a read-only register is ignored and a
read of a write-only register returns zero, both with status 0.

Power sequencer
---------------

The sequencer runs on ``ring_clk`` in the always-on region. It drives
``pwr_sw_en``, the isolation of the switched domain (``iso``), the
switched-domain reset (``sw_rst``), the stream stop request (``stop``)
and the quiesce request (``quiesce``). Each wait has the timeout of
``SEQ_TIMEOUT``. ``pwr_good`` is read through a synchronizer.

======= ============ ========== ===== ======== ====== ========= ==============================================
Code    State        pwr_sw_en  iso   sw_rst   stop   quiesce   Leaves on
======= ============ ========== ===== ======== ====== ========= ==============================================
0       ``UP_STOP``  1          note   0        1      0         4 cycles: ``UP_ISO``
1       ``UP_ISO``   1          1     0        1      0         1 cycle: ``UP_RESET``
2       ``UP_RESET`` 1          1     1        1      0         4 cycles: ``POWER_UP``
3       ``POWER_UP`` 1          1     1        0      0         ``pwr_good`` high: ``SETTLE``; timeout: ``FAULT``
4       ``SETTLE``   1          1     1        0      0         settle time: ``RELEASE``; ``pwr_good`` low: ``FAULT``
5       ``RELEASE``  1          1     0        0      0         switched domain ready: ``ON``; timeout or
                                                                ``pwr_good`` low: ``FAULT``
6       ``ON``       1          0     0        0      0         sleep command: ``QUIESCE``; ``pwr_good`` low: ``FAULT``
7       ``QUIESCE``  1          0     0        0      1         streams idle, or timeout: ``DN_STOP``;
                                                                ``pwr_good`` low: ``FAULT``
8       ``DN_STOP``  1          0     0        1      1         4 cycles: ``DN_ISO``; ``pwr_good`` low: ``FAULT``
9       ``DN_ISO``   1          1     0        1      0         1 cycle: ``DN_RESET``
10      ``DN_RESET`` 1          1     1        1      0         4 cycles: ``OFF``
11      ``OFF``      0          1     1        0      0         ``pwr_good`` low: ``SLEEP``; timeout: ``FAULT``
12      ``SLEEP``    0          1     1        0      0         wake command, wake match or latched wake:
                                                                ``POWER_UP``
13      ``FAULT``    0          1     1        0      0         retry command: ``OFF`` with a wake latched
======= ============ ========== ===== ======== ====== ========= ==============================================

``UP_STOP`` is the state after ``ring_rst_n``. In it ``iso`` is 0
while ``pwr_good`` is high and 1 while it is low. A wake (command or match)
that arrives in ``QUIESCE`` to ``OFF`` is latched, sets its
``WAKE_STATUS`` bit and is served in ``SLEEP``. A sleep command outside
``ON``, a wake command outside ``QUIESCE`` to ``SLEEP`` and a retry
command outside ``FAULT`` change nothing; a
wake match outside ``QUIESCE`` to ``SLEEP`` is not latched but still sets
its ``WAKE_STATUS`` bit. The switched domain is ready when its reset has
ended and the filter clear is done. It raises its stream controls only
in ``ON``, once it has seen ``iso`` low through its own synchronizer, and
``quiesce`` makes both streams stop at the next frame boundary; the
streams are idle when neither holds a partial frame.

In every state not listed as leaving on an event, no output changes and
the ring node's answers are the only ring traffic.

Selective wake
^^^^^^^^^^^^^^

While ``WAKE_CTRL`` enables a channel, the wake detector decodes classic
frames on it (``can_rx[0]`` or ``can_rx[1]``) at the bit length of
``WAKE_CTRL``, sampling at its sample point with hard synchronization at
the start of frame and resynchronization on every recessive-to-dominant
edge. It takes a dominant bit as a start of frame only after ten
recessive bits, so after it is enabled it first needs ten bits of idle
bus. A frame with a correct CRC-15 whose IDE equals ``WAKE_ID[29]`` and
whose identifier matches ``WAKE_ID`` under ``WAKE_MASK`` is a wake match.
The match is taken at the sample point of a recessive CRC delimiter; the
rest of the frame is not checked. The detector does not acknowledge.

Field decoder
-------------

The engine's receive side steps through the fields of a frame, one state
per field. This graph is the basis of the field decoder's transition
tour.

======================== ===================================================================================
Field state              Next
======================== ===================================================================================
``IDLE``                 dominant bit: ``BASE_ID`` (start of frame)
``BASE_ID`` (11)         ``SRR_RTR``
``SRR_RTR``              ``IDE``
``IDE``                  dominant: ``FDF`` (base format); recessive: ``EXT_ID``
``EXT_ID`` (18)          ``RTR_RRS``
``RTR_RRS``              ``FDF``
``FDF``                  dominant: ``DLC`` (base) or ``R0`` (extended); recessive: ``RES``
``R0``                   ``DLC``
``RES``                  dominant: ``BRS``; recessive: form error
``BRS``                  ``ESI``
``ESI``                  ``DLC``
``DLC`` (4)              ``DATA`` if the payload is not empty; else ``STUFF_COUNT`` (FD) or ``CRC``
``DATA`` (8 x n)         ``STUFF_COUNT`` (FD) or ``CRC`` (classic)
``STUFF_COUNT`` (4)      ``CRC``
``CRC`` (15/17/21)       ``CRC_DELIM``
``CRC_DELIM``            ``ACK_SLOT``
``ACK_SLOT``             ``ACK_DELIM``
``ACK_DELIM``            ``EOF``
``EOF`` (7)              ``INTERMISSION``; dominant in bit 7: ``OVERLOAD_FLAG``
``INTERMISSION`` (3)     ``IDLE``; dominant in bit 1 or 2: ``OVERLOAD_FLAG``; dominant in bit 3: ``BASE_ID``
``ERROR_FLAG``           6 dominant bits, then ``ERROR_DELIM`` after the first recessive bit
``ERROR_DELIM`` (8)      ``INTERMISSION``
``OVERLOAD_FLAG``        6 dominant bits, then ``OVERLOAD_DELIM`` after the first recessive bit
``OVERLOAD_DELIM`` (8)   ``INTERMISSION``
======================== ===================================================================================

A stuff, CRC, form or bit error in any field leads to ``ERROR_FLAG`` in the
next bit. The decoder's outputs toward the rest of the block are quiet
except at these points: the slot request and filter search when the
identifier is complete, one byte-masked frame-store write per received
payload byte, and one done record at the sixth ``EOF`` bit (valid) or at
the error (aborted). A frame that got no slot makes no done record and
counts as a no-slot drop at the sixth ``EOF`` bit. A frame cut before its
identifier is complete makes no output at all. A valid frame that the
filter or the copy unit has not taken by the channel's next start of
frame is dropped and counted as a no-slot drop at that start of frame
(see Where requests meet).

Where requests meet
-------------------

==================================================== ===================================================
Requests                                             Outcome
==================================================== ===================================================
Two writers or readers on one frame-store bank       round robin; each waits at most one turn per other
                                                     requester; the order between them is free
A descriptor write and a re-sort on one descriptor   the re-sort's read goes first; the write waits; a
bank                                                 descriptor written to the channel under re-sort is
                                                     compared with the scan's result before the head is
                                                     given
A table write and a filter search on one filter      the write waits for the search in progress to end
bank                                                 and goes before the next search; it cancels stored
                                                     matches on that entry (counted)
A route table write and ``can_copy``'s route read    order free; each read sees the whole old or the
                                                     whole new entry
A count decrement and a count set on one slot        cannot meet: the count is set before any copy can
                                                     be sent
Two decrements of one slot in one cycle              both count
Two slot requests in one cycle                       round robin; each gets a different slot
Two searches in one cycle                            round robin; one search at a time, 69 cycles each
Compaction and transmission of the head entry        compaction may move the entry; the head keeps
                                                     following it, and the end of the attempt frees the
                                                     entry where it is
A copy for a queue being compacted, or for a queue   the copy waits until the compaction ends; a queue
whose span of 32 entries holds holes                 that holds back a copy is compacted before any
                                                     other
A copy for a full queue, a disabled or bus-off       dropped and counted; the slot's count covers only
channel, or a full host queue                        the copies written
A ring access and a reset of the switched domain     status 1 or 3, or status 0 with the register's
                                                     value if the access was done before the reset;
                                                     a write reaches only the register that it names,
                                                     with all of its data
A sleep command while a host frame is in transfer    the frame completes, then the streams stop
A sleep command during ``core_rst_n``                quiesce times out, sleep entry goes on
A valid frame and a filter or copy unit that is      the frame waits until the channel's next start of
behind                                               frame for the filter to grant its search and for
                                                     ``can_copy`` to take it; if either has not
                                                     happened by then, the frame is dropped whole (no
                                                     copy, its slot freed) and counted in
                                                     ``CNT_NO_SLOT``
A frame whose identifier completes while the         the new frame gets no slot and no search; it is
channel's previous frame still waits for the copy    dropped and counted in ``CNT_NO_SLOT`` at its
unit                                                 sixth ``EOF`` bit
Two frames of one source and the source's stored     cannot meet: a source's next search waits until
filter result                                        ``can_copy`` has taken the frame before it, so
                                                     every frame is copied by its own route
==================================================== ===================================================

The two rows on a filter or copy unit that is behind are the gateway
falling behind. The Specification
(Frame ends under load) gives the rates and loads at which they occur. A
frame from the host input stream never falls behind: ``host_in_ready``
stays low until ``can_copy`` has taken the previous frame.
