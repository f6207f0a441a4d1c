Microarchitecture
=================

This chapter fixes the signals between the units of ``cangw``. Every unit
is one module with the ports listed here, and the top module ``cangw``
connects them as named. A port that is listed as a flat array holds one
field per channel or requester, element ``i`` in bits ``[W*i +: W]``.

Common terms
------------

``ENGINES`` is the number of bit engines (2 to 4). Channel ``c`` is served
by engine ``c % ENGINES`` in context ``c / ENGINES``. ``NCTX`` is
``ceil(16 / ENGINES)``.

A *source* is a 5-bit number: 0 to 15 for a CAN channel, 16 for the host
input stream.

A *slot* is an 8-bit payload slot number. Slot ``s`` holds the frame's
64 bytes as eight 64-bit words. Byte ``b`` of the payload is in word
``b / 8``, byte lane ``b % 8`` (lane 0 is bits 7:0).

Identifiers are always held as 29 bits. A standard identifier is stored
in bits 28:18 with bits 17:0 zero, so that bits 28:18 are the base
identifier of both formats.

Frame header (``HDR``, 42 bits)
  ============ ===== =======================================
  Field        Bits  Meaning
  ============ ===== =======================================
  ``dlc``      3:0   data length code
  ``brs``      4     bit rate switch
  ``fdf``      5     FD format
  ``rtr``      6     remote request (always 0 when ``fdf``)
  ``ide``      7     extended identifier
  ``id``       36:8  identifier
  ``slot``     41:37 not used (see descriptor)
  ============ ===== =======================================

To keep one layout everywhere the header is carried inside the
descriptor, below.

Descriptor (``DESC``, 48 bits, the transmit descriptor memory word)
  ============ ===== =======================================
  Field        Bits  Meaning
  ============ ===== =======================================
  ``slot``     7:0   payload slot
  ``id``       36:8  identifier
  ``ide``      37    extended identifier
  ``rtr``      38    remote request
  ``fdf``      39    FD format
  ``brs``      40    bit rate switch
  ``dlc``      44:41 data length code
  reserved     47:45 written as zero
  ============ ===== =======================================

Sort key (32 bits): the bits that the frame sends during arbitration,
in bus order, compared as an unsigned number, lowest first.

  * standard frame: ``{id[28:18], rtr, 1'b0, 18'b0, 1'b0}``
  * extended frame: ``{id[28:18], 1'b1, 1'b1, id[17:0], rtr}``

So a standard frame beats an extended frame with the same base
identifier, a data frame beats a remote frame, and equal keys leave in
queue order.

Filter entry (64 bits, filter memory word)
  ============ ====== ==============================================
  Field        Bits   Meaning
  ============ ====== ==============================================
  ``mask``     28:0   1 = the identifier bit must match
  ``id``       57:29  identifier to match
  ``ide``      58     the frame's IDE must equal this bit
  ``source``   63:59  0 to 15: only frames from that channel match;
                      16: any source matches; 17 to 31: entry unused
  ============ ====== ==============================================

The filter clears every entry after each switched-domain reset by writing
all ones (source 31). A frame from the host input stream only matches
entries with source 16.

Route entry (64 bits, route memory word)
  ============= ====== ==============================================
  Field         Bits   Meaning
  ============= ====== ==============================================
  ``new_id``    28:0   rewritten identifier; bits 17:0 are ignored
                       when ``new_ide`` is 0
  ``new_ide``   29     rewritten IDE
  ``rewrite``   30     1 = replace ``id`` and ``ide`` by the above
  ``dest``      47:31  destinations: bit 31+c is channel c, bit 47 the host
  reserved      63:48  written as zero, ignored
  ============= ====== ==============================================

Done record (``DONE``, 56 bits): the end of a received frame, from an
engine or from ``can_host_in`` to ``can_copy``.

  ============ ====== ==============================================
  Field        Bits   Meaning
  ============ ====== ==============================================
  ``desc``     47:0   descriptor of the received frame
  ``source``   52:48  source
  ``ok``       53     1 = valid frame, 0 = aborted (slot is freed)
  ``direct``   54     1 = use ``dest`` below, no filter result
  ``spare``    55     zero
  ============ ====== ==============================================

``can_host_in`` gives the direct destination mask (17 bits) on a
separate port beside its done record.

Handshakes
----------

Every request port is a valid/ready pair: a transfer happens in a cycle
where both are high, and valid, once raised, holds with its fields
unchanged until the transfer. Result ports without a ready are one-cycle
pulses that the receiver must take.

Unit ports
----------

``can_bittime`` (one per channel)
  The channel's bit timing front end. Its ports toward the engine are
  the engine's own business and are written in ``can_engine``'s section.
  Toward the outside it has ``can_rx`` (asynchronous, synchronized inside
  by ``cell_sync``) and ``can_tx`` (a register output).

``can_engine`` (``ENGINES`` instances, parameter ``ENGINE`` = index)
  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``clk``, ``rst_n``        in
  bit timing ports          --    to its ``NCTX`` front ends, own choice
  ``cfg_*``                 in    channel configuration, see ``can_regs``
  ``slot_req``              out   valid: a slot is wanted
  ``slot_ready``            in
  ``slot_rsp_valid``        in    pulse, one cycle after the transfer
  ``slot_rsp_ok``           in    0 = no free slot
  ``slot_rsp_slot[7:0]``    in
  ``flt_valid``             out   filter search request
  ``flt_ready``             in
  ``flt_source[4:0]``       out   the channel number
  ``flt_id[28:0]``          out
  ``flt_ide``               out
  ``wr_valid``              out   payload write to the frame store
  ``wr_ready``              in
  ``wr_slot[7:0]``          out
  ``wr_word[2:0]``          out
  ``wr_data[63:0]``         out
  ``wr_mask[7:0]``          out   byte enables
  ``rd_valid``              out   payload read from the frame store
  ``rd_ready``              in
  ``rd_slot[7:0]``          out
  ``rd_word[2:0]``          out
  ``rd_tag[3:0]``           out   returned with the data (the context)
  ``rd_rsp_valid``          in    pulse
  ``rd_rsp_tag[3:0]``       in
  ``rd_rsp_data[63:0]``     in
  ``done_valid``            out   end of a received frame, ``DONE`` record
  ``done_ready``            in
  ``done_rec[55:0]``        out
  ``sort_valid``            out   re-sort request for channel ``sort_channel``
  ``sort_ready``            in
  ``sort_channel[3:0]``     out
  ``head_valid``            in    pulse: new head for ``head_channel``
  ``head_channel[3:0]``     in
  ``head_empty``            in    1 = the queue is empty, no head
  ``head_desc[47:0]``       in
  ``txd_valid``             out   end of a transmission attempt
  ``txd_ready``             in
  ``txd_channel[3:0]``      out
  ``txd_code[1:0]``         out   0 sent, 1 keep (lost or error),
                                  2 drop (retry limit), 3 flush (bus-off)
  ``queue_live[15:0]``      in    channel has at least one queued entry
  ``ch_tec``                out   per channel, for the status registers
  ``ch_rec``                out   per channel, for the status registers
  ``ch_state``              out   per channel, for the status registers
  ``ev_rx_ok``              out   one-cycle event pulses for counters
  ``ev_tx_ok``              out   one-cycle event pulse
  ``ev_retry_drop``         out   one-cycle event pulse
  ``ev_no_slot``            out   one-cycle event pulse
  ========================= ===== ==========================================

  A re-sort is asked for at every arbitration. The engine transmits only
  the descriptor given by the latest ``head_valid`` for that channel, and
  ends every attempt by one ``txd`` transfer. The engine never holds a
  queue entry number: ``can_sort`` keeps the head's entry and updates it
  when compaction moves the entry.

``can_slots``
  Requesters of slots: the engines, then ``can_host_in`` (index
  ``ENGINES``). Count writes come from ``can_copy``, releases from
  ``can_sort`` (a sent, dropped or flushed entry), ``can_host_out`` (a
  frame streamed out or dropped) and ``can_copy`` (an aborted frame, a
  frame with no copy).

  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``alloc_valid``           in    one bit per requester, R = ENGINES + 1
  ``alloc_ready``           out
  ``alloc_rsp_valid``       out   one cycle after the transfer
  ``alloc_rsp_ok``          out   0 = no free slot
  ``alloc_rsp_slot``        out   8 bits per requester
  ``set_valid``             in    set the reference count of a slot
  ``set_slot[7:0]``         in
  ``set_count[4:0]``        in    1 to 17 (never 0)
  ``rel_valid[2:0]``        in    decrement by one: 0 sort, 1 host out,
                                  2 copy (frees at once from any count)
  ``rel_slot[23:0]``        in
  ``free_count[8:0]``       out   for the status register
  ========================= ===== ==========================================

  A slot is busy from its allocation until its count returns to zero.
  A release of a slot through port 2 frees it whatever its count. Two
  decrements of one slot in the same cycle both count. The count of a
  slot is set exactly once, before any descriptor of it is visible.

``can_filter``
  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``srch_valid[R-1:0]``     in    search requests, R = ENGINES + 1
  ``srch_ready[R-1:0]``     out
  ``srch_source[5R-1:0]``   in
  ``srch_id[29R-1:0]``      in
  ``srch_ide[R-1:0]``       in
  ``res_source[4:0]``       in    result lookup by ``can_copy``
  ``res_done``              out   the search for that source has ended
  ``res_hit``               out
  ``res_index[7:0]``        out
  ``res_take``              in    pulse: the result is consumed
  ``tbl_valid``             in    table access from ``can_regs``
  ``tbl_ready``             out   one-cycle pulse when done
  ``tbl_write``             in
  ``tbl_index[7:0]``        in
  ``tbl_wdata[63:0]``       in
  ``tbl_rdata[63:0]``       out   valid with ``tbl_ready`` of a read
  ``busy_clear``            out   the clear after reset is running
  ========================= ===== ==========================================

  One result is kept for each source. A new search for a source
  replaces its old result. A table write to entry ``i`` is done between
  two searches, and it marks every stored hit on ``i`` that
  ``can_copy`` has not yet taken as cancelled (``res_hit`` 0, counted).
  While the clear runs after reset, searches and table accesses wait.

  ``srch_ready`` is a register, high for one cycle. The search reads
  entries 4a to 4a + 3 in cycle a of its 64 read cycles, and its result
  is stored 68 cycles after ``srch_ready``. The transfer of a search
  clears the stored result of its source, so ``res_done`` for that source
  stays low until the new result is stored. ``res_done``, ``res_hit`` and
  ``res_index`` follow ``res_source`` in the same cycle, and are low for
  sources 17 to 31. ``res_take`` clears the result of ``res_source``. A
  result that is taken in the same cycle as a table write is not
  cancelled. The stored result of an aborted or dropped frame stays until
  the source's next grant, and a table write may mark it cancelled too.
  That is why the cancel is counted by ``can_copy``, for a valid frame
  whose result it finds cancelled, and not by the filter.

  A table access is taken when the unit is between searches, before any
  waiting search, so it waits at most for one search in progress.
  ``tbl_ready`` comes one cycle after the access is taken for a write and
  three cycles after it for a read. The access ends in the cycle of
  ``tbl_ready``, and ``tbl_valid`` in the next cycle starts a new access.
  ``tbl_index`` must hold while ``tbl_rdata`` is read.
  ``busy_clear`` is a register that is high from reset until the last
  of the 64 clear writes has been issued.

``can_copy``
  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``done_valid[R-1:0]``     in    DONE records, R = ENGINES + 1
  ``done_ready[R-1:0]``     out
  ``done_rec[56R-1:0]``     in
  ``direct_dest[16:0]``     in    with the host input's record
  filter result ports       --    to ``can_filter`` as listed there
  ``tbl_valid`` etc.        in    route table access from ``can_regs``,
                                  same as the filter's
  ``queue_full[15:0]``      in    32 valid entries in the queue
  ``queue_busy[15:0]``      in    the queue is being compacted
  ``dw_valid``              out   descriptor write to ``can_sort``
  ``dw_ready``              in
  ``dw_channel[3:0]``       out
  ``dw_desc[47:0]``         out
  ``set_*``, ``rel_*`` (2)  out   to ``can_slots``
  ``hq_valid``              out   host queue head to ``can_host_out``
  ``hq_ready``              in
  ``hq_desc[47:0]``         out
  ``hq_source[4:0]``        out
  ``ev_*``                  out   drop counters: no match, queue full,
                                  host full, cancelled
  ========================= ===== ==========================================

``can_sort``
  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``dw_*``                  in    descriptor writes from ``can_copy``
  ``queue_full[15:0]``      out
  ``queue_busy[15:0]``      out
  ``queue_live[15:0]``      out
  ``sort_*[E]``             in    re-sort requests of each engine
  ``head_*[E]``             out   new heads, to each engine
  ``txd_*[E]``              in    attempt results of each engine
  ``rel_valid``             out   release to ``can_slots`` (port 0)
  ``rel_slot[7:0]``         out
  ========================= ===== ==========================================

``can_store`` (parameter ``ENGINES``)
  Eight banks (``u_bank0`` to ``u_bank7``, module ``sram_256x64``). Word
  ``w`` of slot ``s`` is in bank ``w`` at address ``s``. Write ports are
  the engines, then ``can_host_in``; read ports are the engines, then
  ``can_host_out``. R is ``ENGINES + 1``.

  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``clk``, ``rst_n``        in
  ``wr_valid[R-1:0]``       in    payload writes
  ``wr_ready[R-1:0]``       out
  ``wr_slot[8R-1:0]``       in
  ``wr_word[3R-1:0]``       in    selects the bank
  ``wr_data[64R-1:0]``      in
  ``wr_mask[8R-1:0]``       in    byte enables, bit b for bits 8b+7:8b
  ``rd_valid[R-1:0]``       in    payload reads
  ``rd_ready[R-1:0]``       out
  ``rd_slot[8R-1:0]``       in
  ``rd_word[3R-1:0]``       in
  ``rd_tag[4R-1:0]``        in    returned with the data
  ``rd_rsp_valid[R-1:0]``   out   pulse, four cycles after the transfer
  ``rd_rsp_tag[4R-1:0]``    out
  ``rd_rsp_data[64R-1:0]``  out   valid with ``rd_rsp_valid``
  ========================= ===== ==========================================

  Each bank has its own round-robin arbiter over the R write ports and
  the R read ports, and grants one access in a cycle. A ready is high
  only in the cycle in which the port's own request is granted, so it
  depends on that port's valid and on the other requests to the same
  bank. A request waits at most one grant for each other request to its
  bank, and the order of requests that meet on one bank is free. The
  access reaches the macro one cycle after its grant, from command
  registers beside the macro. The read data is taken into a register
  beside the macro with no logic in front, and then into a response
  register for each read port. Responses therefore come back to each
  port in the order of its reads. A read whose transfer is in a later
  cycle than the transfer of a write to the same word returns the
  written data.

``can_host_in``
  The host input stream. Its slot, search, write and done ports have the
  meaning of the engine's ports of the same names, and connect to
  requester ``ENGINES`` of ``can_slots``, ``can_filter``, ``can_store``
  and ``can_copy``.

  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``clk``, ``rst_n``        in
  ``stream_on``             in    from ``can_regs``
  ``quiesce_req``           in    from ``can_regs``
  ``idle``                  out   register: no frame in progress
  ``host_in_data[63:0]``,   in    the stream
  ``host_in_first``,
  ``host_in_last``,
  ``host_in_valid``
  ``host_in_ready``         out   register
  ``slot_req``              out   to ``can_slots``
  ``slot_ready``            in
  ``slot_rsp_valid``        in
  ``slot_rsp_ok``           in
  ``slot_rsp_slot[7:0]``    in
  ``flt_valid``             out   to ``can_filter``
  ``flt_ready``             in
  ``flt_source[4:0]``       out   always 16
  ``flt_id[28:0]``          out
  ``flt_ide``               out
  ``wr_valid``              out   to ``can_store``
  ``wr_ready``              in
  ``wr_slot[7:0]``          out
  ``wr_word[2:0]``          out
  ``wr_data[63:0]``         out
  ``wr_mask[7:0]``          out   always all ones
  ``done_valid``            out   to ``can_copy``
  ``done_ready``            in
  ``done_rec[55:0]``        out   ``DONE`` record, source 16
  ``direct_dest[16:0]``     out   the header's ``dest``
  ``ev_host_err``           out   pulse: a host input error
  ``ev_no_slot``            out   pulse: a frame dropped for want of a slot
  ========================= ===== ==========================================

  ``host_in_ready`` is high only when ``stream_on`` was high at the clock
  edge that set it. The unit takes at most one payload word in two
  cycles. A consistent header is followed by one slot request, and no
  payload word is taken before the slot response. Each payload word is written to the
  frame store as a whole word. After the frame's last word the identifier
  is searched as source 16, unless the header asks for direct routing, and
  then the done record is sent. The identifier of a standard frame is
  passed on with bits 17:0 zero, ``rtr`` only for classic frames and
  ``brs`` only for FD frames.

  A frame that is dropped after its slot was given ends with a done
  record with ``ok`` 0, in which only the slot is meaningful. A frame
  without a slot is taken to its end and dropped, with no done record. A
  frame whose ``last`` comes late is dropped up to and including the word
  with ``last``, or up to the next header, and counts one error. With
  ``quiesce_req`` the unit finishes the frame in progress and takes no
  further word. A reset drops the frame in progress.

``can_host_out``
  The host output stream. The read port connects to read port
  ``ENGINES`` of ``can_store``, whose response tag it does not use, and
  the release to port 1 of ``can_slots``.

  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``clk``, ``rst_n``        in
  ``stream_on``             in    from ``can_regs``
  ``quiesce_req``           in    from ``can_regs``
  ``idle``                  out   register: no frame in progress
  ``hq_valid``              in    host queue head from ``can_copy``
  ``hq_ready``              out
  ``hq_desc[44:0]``         in    descriptor without its reserved bits
  ``hq_source[4:0]``        in
  ``rd_valid``              out   to ``can_store``
  ``rd_ready``              in
  ``rd_slot[7:0]``          out
  ``rd_word[2:0]``          out
  ``rd_rsp_valid``          in
  ``rd_rsp_data[63:0]``     in
  ``rel_valid``             out   pulse: release of ``rel_slot``
  ``rel_slot[7:0]``         out
  ``host_out_data[63:0]``,  out   the stream, all registers
  ``host_out_first``,
  ``host_out_last``,
  ``host_out_valid``
  ``host_out_ready``        in
  ========================= ===== ==========================================

  The unit takes a head only while ``stream_on`` is high and
  ``quiesce_req`` is low, and streams one frame at a time. It sends the
  header word, then reads each payload word after the previous word has
  been taken, so a word follows its predecessor after about six cycles.
  Bytes past the payload length are zero. The slot is released one cycle
  after the last word is taken. When ``stream_on`` falls, ``host_out_valid``
  falls at the next clock edge, the frame is dropped and its slot is
  released once any read in progress has returned. The next frame starts
  with its header.

SRAM wrappers
  ``sram_256x64``, ``sram_64x64`` and ``sram_256x48`` hold one macro each
  (``u_macro``), with its test inputs inactive and ``A_DLY`` at 1.

  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``clk``                   in
  ``en``                    in    an access in this cycle
  ``we``                    in    1 write, 0 read
  ``addr``                  in    8 bits, 6 bits in ``sram_64x64``
  ``wdata``, ``wmask``      in    64 bits, 48 bits in ``sram_256x48``;
                                  a mask bit of 1 writes its data bit
  ``rdata``                 out   the word read at the last read
  ========================= ===== ==========================================

  ``rdata`` changes only after a read, in the cycle that follows the
  access, and holds through writes and idle cycles. It comes from the
  macro up to 5.4 ns after the clock edge, so every user takes it into a
  register beside the macro with no logic in front.

``can_regs`` (parameter ``ENGINES``)
  The receiver of the register handshake from ``u_aon``, the
  switched-domain registers, the profile and channel configuration, the
  counters, table access and the stream controls. ``reg_req``,
  ``sw_iso``, ``sw_stop`` and ``sw_quiesce`` enter through ``cell_sync``.
  Isolation and stop are synchronized inverted, so that the
  synchronizers' reset value means isolated and stopped.

  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``clk``, ``rst_n``        in
  ``scan_en``               in    test enable of the clock gates
  ``sw_iso``, ``sw_stop``,  in    from ``u_aon``, asynchronous
  ``sw_quiesce``
  ``reg_*``                 --    the handshake nets of the table below
  ``sw_ready``              out   out of reset and ``filter_busy_clear``
                                  low
  ``sw_idle``               out   ``stream_idle`` while ``quiesce_req`` has
                                  been high for a cycle, else low
  ``cfg_prof[159:0]``       out   profile k in ``[40*k +: 40]``: presc
                                  [7:0], num [11:8], den [15:12], tseg1
                                  [23:16], tseg2 [31:24], sjw [39:32]
  ``cfg_ch[383:0]``         out   channel c in ``[24*c +: 24]``, the
                                  ``CH_CTRL`` fields at their register bits
  ``ch_tec[143:0]``         in    9 bits per channel
  ``ch_rec[127:0]``         in    8 bits per channel
  ``ch_state[31:0]``        in    2 bits per channel
  ``free_count[8:0]``       in    from ``can_slots``
  ``ev_rx_ok[E-1:0]``       in    one bit per engine
  ``ev_tx_ok[E-1:0]``       in    one bit per engine
  ``ev_retry_drop[E-1:0]``  in    one bit per engine
  ``ev_no_slot[E:0]``       in    one bit per slot requester (the engines,
                                  then ``can_host_in``)
  ``ev_no_match``           in    from ``can_copy``
  ``ev_queue_full[15:0]``   in    from ``can_copy``, one bit per
                                  destination channel whose copy was dropped
  ``ev_host_full``          in    from ``can_copy``
  ``ev_cancel``             in    from ``can_copy``
  ``ev_host_err``           in    from ``can_host_in``
  ``tbl_flt_valid``         out   table access to ``can_filter``, held
                                  until ``tbl_flt_ready``
  ``tbl_flt_write``,        out   held with ``tbl_flt_valid``
  ``tbl_flt_index[7:0]``,
  ``tbl_flt_wdata[63:0]``
  ``tbl_flt_ready``,        in    ``tbl_ready`` and ``tbl_rdata`` of
  ``tbl_flt_rdata[63:0]``         ``can_filter``
  ``tbl_rt_*``              --    the same toward ``can_copy``
  ``filter_busy_clear``     in    ``busy_clear`` of ``can_filter``
  ``stream_on``             out   host streams may run: the isolation
                                  release has been seen and stop is low
  ``quiesce_req``           out   stop both streams at a frame boundary
  ``stream_idle``           in    both streams hold no partial frame
  ========================= ===== ==========================================

  E is ``ENGINES``. Every ``ev_*`` bit is a one-cycle pulse that adds one
  to its counter, and all bits that are high in one cycle count. An event
  reaches its counter two cycles after its pulse. A write clears a
  counter, and events of the same cycle still count after the clear.

  A request is taken when ``reg_req`` is seen high and ``sw_ready`` is
  high, so that a request held over a switched-domain reset is taken
  again only once the reset and the filter clear have ended. ``reg_ack``
  rises with ``reg_err`` and ``reg_rdata`` when the access is done, and
  falls when ``reg_req`` is seen low. ``reg_err`` and ``reg_rdata`` are
  cleared by the sequencer's reset alone, not by ``core_rst_n``, because
  ``u_aon`` can still take them on an acknowledge that its synchronizer
  holds after that reset; they keep the value that was read until the
  next access. A ``TBL_CMD`` write is done when the table unit
  answers. A request that ``u_aon`` withdraws before its acknowledge, after
  its time-out, still completes but is not acknowledged, so that a late
  acknowledge never answers the next request. Reads of write-only
  registers give zero, and writes to read-only registers are ignored, both
  with status 0. ``sw_ready`` relies on ``busy_clear`` being high from the
  first cycle after reset until the filter clear ends.

Always-on and switched domain
-----------------------------

These nets cross between ``u_aon`` (``ring_clk``, ``VDD_AON``) and the
switched domain (``clk``, ``VDD_SW``). Every net from the switched domain
enters ``u_aon`` through a clamp; every net into the switched domain is
synchronized there.

========================= ========== ==========================================
Net                       Direction  Meaning
========================= ========== ==========================================
``sw_iso``                to SW      isolation active (level)
``sw_rst_n``              to SW      switched-domain reset from the sequencer
``sw_stop``               to SW      stop the streams now (level)
``sw_quiesce``            to SW      stop the streams at a frame boundary
``sw_ready``              from SW    reset ended and filter clear done
``sw_idle``               from SW    both streams idle after quiesce
``reg_req``               to SW      four-phase request (level)
``reg_write``             to SW      held with ``reg_req``
``reg_addr[11:0]``        to SW      word address within 0x1000 to 0x1FFF
``reg_wdata[31:0]``       to SW
``reg_ack``               from SW    four-phase acknowledge
``reg_err``               from SW    no such register, with ``reg_ack``
``reg_rdata[31:0]``       from SW    held from ``reg_ack`` to the next access
========================= ========== ==========================================

``can_copy`` sees ``queue_full`` of a channel as the OR of ``can_sort``'s
full flag and the channel being disabled or bus-off (``ch_online`` low,
derived in the top module from ``CH_CTRL.enable`` and the channel's error
state).

``reg_write``, ``reg_addr`` and ``reg_wdata`` are set a ``ring_clk``
cycle before ``reg_req`` rises and return to zero when the response has
been sent, so that ``sw_iso`` is the only net into the switched domain
that is high in sleep. They are not cleared when ``reg_req`` falls,
because the switched domain can still take them for two ``clk`` cycles
and the crossing's delay after that, also after a give-up. A ring reset
clears them on its second ``ring_clk`` edge, one edge after it has
cleared ``reg_req``. ``u_aon`` ends an access on a give-up before it
looks at the acknowledge, since its synchronizer can still hold an
acknowledge that a reset or the clamps have already removed.

``u_aon`` (module ``cangw_aon``)
  Ring, wake, sequencer, always-on registers and clamps, all on
  ``ring_clk`` and reset by ``ring_rst_n`` through ``cell_reset_sync``.
  Everything that leaves the switched domain for a port or for ``u_aon``
  enters it.

  ============================= ===== ==========================================
  Port                          Dir   Meaning
  ============================= ===== ==========================================
  ``ring_clk``, ``ring_rst_n``  in    block ports
  ``ring_in[7:0]``,             in    block ports
  ``ring_in_frame``
  ``ring_out[7:0]``,            out   block ports, from flops
  ``ring_out_frame``
  ``can_rx_wake[1:0]``          in    ``can_rx[1:0]``, asynchronous
  ``pwr_good``                  in    block port, asynchronous
  ``pwr_sw_en``, ``wake_irq``   out   block ports
  ``test_mode``, ``scan_en``    in    block ports
  ``scan_aon_in``               in    block port
  ``scan_aon_out``              out   block port, the always-on chain's end
  ``sw_*``, ``reg_*``           --    the nets of the table above
  ``sw_can_tx[15:0]``           in    from the channels; ``can_tx`` clamped
                                      high
  ``sw_host_in_ready``          in    ``host_in_ready`` clamped low
  ``sw_host_out_data[63:0]``,   in    ``host_out_*`` clamped low
  ``sw_host_out_first``,
  ``sw_host_out_last``,
  ``sw_host_out_valid``
  ``sw_scan_out[7:0]``          in    ``scan_out`` clamped low, and low
                                      whenever ``test_mode`` is low
  ``can_tx[15:0]``,             out   block ports
  ``host_in_ready``,
  ``host_out_*``,
  ``scan_out[7:0]``
  ============================= ===== ==========================================

  ================ ===================== ====================================
  Instance         Module                Holds
  ================ ===================== ====================================
  ``u_reset_sync`` ``cell_reset_sync``   reset synchronizer of ``ring_rst_n``
  ``u_ring``       ``aon_ring_node``     packet framing, forwarding, the
                                         eight-byte buffer, the access and
                                         the handshake sender
  ``u_regs``       ``aon_regs``          the always-on registers
  ``u_seq``        ``aon_seq``           the power sequencer
  ``u_wake``       ``aon_wake``          two selective-wake decoders
  ``u_clamp``      ``aon_clamp``         the clamps, one kit cell per bit
  ================ ===================== ====================================

  The wake decoders run whenever their channel is enabled in
  ``WAKE_CTRL``, so that they have seen the bus idle for eleven bits when
  sleep entry begins. A match always sets its ``WAKE_STATUS`` bit, and the
  sequencer acts on it only in ``QUIESCE`` to ``SLEEP``.

  The clamps toward the pins are enabled by ``sw_iso``. The clamps of the
  nets read inside ``u_aon`` have an enable of their own, which is low
  only in ``RELEASE`` to ``DN_STOP``, because the sequencer must see
  ``sw_ready`` while ``sw_iso`` is still high. In test mode both enables
  are low, ``sw_rst_n`` and ``pwr_sw_en`` are high and the reset
  synchronizer is bypassed. The always-on scan chain ends in a flop before
  ``scan_aon_out``, and the chain is stitched in ahead of it.

  Clock gating in both domains is described under Clock gating below.

Engine and front end
--------------------

Each channel has one ``can_bittime`` front end. It synchronizes
``can_rx``, builds the quantum grid and the bit timing, samples the bus
and drives ``can_tx`` from a register. The engine that serves the channel
visits its context once every ``NCTX`` cycles in a fixed rotation and
takes at most one sample per visit through three stages. Stage 1 takes
the sample and removes stuff bits, stage 2 decodes the field and updates
the CRCs, and stage 3 updates the error counters, raises the requests
toward the other units and computes the next two transmit bits. Each
stage reads and writes its own part of the context, and ``NCTX`` is at
least 4, so one context is never in two stages at once.

``can_bittime`` ports
  ========================= ===== ==========================================
  Port                      Dir   Meaning
  ========================= ===== ==========================================
  ``clk``, ``rst_n``        in
  ``can_rx``                in    asynchronous, through ``cell_sync``
  ``can_tx``                out   register output, 1 = recessive
  ``cfg_ch[15:0]``          in    bits 15:0 of the channel's ``CH_CTRL``
  ``cfg_prof[159:0]``       in    the four profiles from ``can_regs``
  ``smp_valid``             out   the sample queue is not empty
  ``smp_data[2:0]``         out   oldest sample entry
  ``smp_pop``               in    the engine takes the oldest entry
  ``eng_wr``                in    pulse: the fields below are for this
                                  channel
  ``eng_next[4:0]``         in    transmit entry of the bit after the sample
  ``eng_after[4:0]``        in    transmit entry of the bit after that
  ``eng_error``             in    the sample caused an error or overload
  ========================= ===== ==========================================

``can_engine`` ports toward the front ends
  ============================ ===== =======================================
  Port                         Dir   Meaning
  ============================ ===== =======================================
  ``bt_smp_valid[NCTX-1:0]``   in    ``smp_valid`` of each context
  ``bt_smp_data[3*NCTX-1:0]``  in    ``smp_data`` of each context
  ``bt_smp_pop[NCTX-1:0]``     out   ``smp_pop`` of each context
  ``bt_wr[NCTX-1:0]``          out   ``eng_wr`` of each context
  ``bt_next[4:0]``             out   ``eng_next``, shared by the contexts
  ``bt_after[4:0]``            out   ``eng_after``, shared
  ``bt_error``                 out   ``eng_error``, shared
  ``cfg_ch[383:0]``            in    ``CH_CTRL`` bits 23:0 of all channels
  ``ch_tec[143:0]``            out   9 bits per channel
  ``ch_rec[127:0]``            out   8 bits per channel
  ``ch_state[31:0]``           out   2 bits per channel, as in
                                     ``CH_STATUS``
  ``ev_no_slot``               out   pulse: a valid frame found no free
                                     slot
  ============================ ===== =======================================

Context ``k`` of engine ``e`` is channel ``e + k*ENGINES``; contexts past
channel 15 have no front end and no registers. The per-channel outputs
carry only the engine's own channels and are zero elsewhere, so the top
ORs them over the engines. The engine has no ``slot_req_ctx`` output,
because the slot response comes one cycle after the transfer and the
engine keeps the context itself.

Sample entry
  ===== ==========================================================
  Bit   Meaning
  ===== ==========================================================
  0     the bus value at the sample point
  1     the value that the channel drove in that bit
  2     1 = a bit error at the secondary sample point, no sample
  ===== ==========================================================

Transmit entry
  ===== ==========================================================
  Bit   Meaning
  ===== ==========================================================
  0     the bit value
  3:1   the role of the bit, below
  4     the channel is the transmitter of the frame
  ===== ==========================================================

  ===== ============ ========================================================
  Code  Role         What the front end does in that bit
  ===== ============ ========================================================
  0     normal       resynchronizes with the SJW of the current phase
  1     idle         hard synchronization on a recessive to dominant edge
                     (bus idle, third intermission bit, suspend,
                     integration, bus-off)
  2     arbitration  a transmitter that drives recessive and samples
                     dominant drives recessive from then until a bit of
                     another role than arbitration or arbitration stuff
  3     BRS          switches to data timing at the sample point if it
                     samples recessive
  4     res          transmitter: measures the transmitter delay;
                     receiver: hard synchronization
  5     data         transmitter with compensation on: no
                     resynchronization, the sample is its own bit and the
                     bit is checked at the secondary sample point
  6     delimiter    switches back to nominal timing at the sample point
  7     arbitration  a stuff bit of the arbitration fields: as normal, and
        stuff        a transmitter that lost arbitration in an earlier bit
                     still drives it recessive; a recessive stuff bit
                     sampled dominant is a stuff error, not a loss
  ===== ============ ========================================================

For every sample ``n`` the engine writes the entries of bits ``n+1`` and
``n+2``. A write that arrives before bit ``n+1`` begins fills both
places of the front end's transmit queue. A write that arrives after bit
``n+1`` has begun gives only the entry of bit ``n+2``. In the nominal
phase every write arrives in time, so a bit that depends on the sample
(an error or overload flag, ACK, the start of frame) is always the one
computed from it. In the data phase the writes arrive late, and the bits
there depend only on the frame.

Timing
  From the cycle of a sample point to the cycle in which its write reaches
  the front end takes at most ``NCTX + 3`` cycles: 11 with two engines,
  9 with three and 7 with four. Two rules follow. Nominal phase segment 2,
  less the largest shortening by resynchronization, must last at least
  ``NCTX + 3`` cycles, so that a flag found at a sample point starts in
  the next bit. A data bit after resynchronization must last more than
  ``NCTX + 3`` cycles, so that the two-entry sample queue never
  overflows.

Errors in the data phase
  When ``eng_error`` comes with a sample of the data phase, the front end
  returns to nominal timing at once and ends the failing bit when nominal
  phase segment 2, counted from the failing sample point, has passed. A
  second prescaler keeps the nominal quantum grid from every data sample
  point for this. If the next bit had already begun, the failing bit's
  value is driven again until the flag starts. A failed check at the
  secondary sample point does the same, counted from the check, and its
  entry replaces any samples waiting in the queue.

Secondary sample point
  The transmitter delay is measured in data quanta, from the start of
  ``res`` to its falling edge at ``can_rx`` plus ``tdc_offset`` cycles.
  Every data bit that the channel sends is then checked that many quanta
  after its start, on the data quantum grid, which keeps running after
  the switch back at the CRC delimiter until the last check is done. At
  most four sent bits wait for their check, so the secondary sample
  point must lie less than four data bits after the bit's start.

Requests
  The request ports are loaded in rotation from the stage 2 context, one
  request of each kind at a time for the whole engine.

  ========================= ==================================================
  Request                   When
  ========================= ==================================================
  slot and filter search    identifier complete, the channel is a receiver
                            and no done record of the channel waits; the
                            search waits while the channel's done record is
                            in the done port
  frame-store write         each received payload byte, as soon as it is
                            complete; it must be taken within eight bits of
                            the data phase, or the frame is dropped as if it
                            had no slot
  done record, ``ok`` 1     sixth EOF bit, after the last byte is written
                            and after the filter has granted the frame's
                            search
  done record, ``ok`` 0     at the error or when ``enable`` is cleared, only
                            for a frame that holds a slot
  frame-store read          one byte ahead of the byte being sent, one read
                            per byte
  re-sort                   in bus idle or intermission with a live queue and
                            no head, after the attempt's ``txd`` and the last
                            done record have been taken
  ``txd``                   the end of every attempt, and code 3 when
                            ``enable`` is cleared while the channel sends,
                            holds a head or has a live queue
  ========================= ==================================================

  A frame that found no free slot makes no done record. Its sixth EOF bit
  gives an ``ev_no_slot`` pulse instead. The identifier register of a
  context also holds the head to send, so a done record must leave the
  context within four nominal bit times, before the next frame's
  identifier arrives. At the next start of frame a valid frame's record
  that is still waiting becomes an aborted one (``ok`` 0, which frees the
  slot), its search is withdrawn if not yet taken, and ``ev_no_slot``
  pulses. The new frame gets no slot while that record waits, because the
  slot register still holds the old slot. A search that a dropped frame
  left in the filter port still runs, and its stale result is cleared by
  the grant of the channel's next search, which comes before that frame's
  record can be taken. A search that the context owes a waiting valid
  record is kept when ``enable`` is cleared. A head that arrives when the
  channel is not in bus idle, intermission or suspend is dropped, and the
  next arbitration asks for a new one. No head arrives while a done record
  waits, because a re-sort is asked only after the last done record has
  been taken and a re-sort answers within a frame's length (an assertion
  in ``can_engine`` checks it).

Clock gating
------------

Every register group that holds its value in some cycles takes its clock
through a ``cell_clock_gate`` of its own unit, on its domain's clock, with
``scan_en`` as the test enable, so that shift clocks every flop. A gate's
enable is a superset of its group's load conditions, built from registers
through a few gates, and the exact load condition stays in each
register's data select. There are two reasons for this:

* The gate sits ahead of the last levels of the clock tree, so its enable
  must settle about 0.5 ns before a register's data would. Ready, grant
  and compare logic from other units never reaches an enable.
* The simulator evaluates the fan-in of every latch-based gate's enable on
  each of its passes. With exact enables the testbench took twice as long.
  With enables of a few cells from registers it takes about 1.4 times as
  long as without gates.

Every enable includes the applied reset, so that the registers clear in a
simulation that starts with reset applied. Enables are at most about 30
cells of logic in the synthesized netlist, and about ten of those are the
reset term. One enable of release 1.3 is deeper: the bit length gate of
each front end compares its register with the data profile's bit length,
a select of ``can_regs``' profile registers, an 8-bit sum and an 8-bit
compare of about 40 cells, since the register loads a constant of the
profile in every data-phase cycle and the compare skips the loads that
change nothing.

================== ===== ==========================================================
Unit               Gates Gate opens on
================== ===== ==========================================================
``can_engine``     46    each context (8) has five: its stage-1, stage-2 and
                         stage-3 state, each on the context's turn in that stage
                         (the one-hot ``s1_turn_q``, ``s2_turn_q``,
                         ``s3_turn_q``); its request and response flags, on the
                         stage-2 turn with a request pending, the stage-3 turn,
                         or a slot, read or head response addressed to it; its
                         descriptor, slot and byte registers, on a data bit at
                         the stage-2 turn in a field that writes the descriptor,
                         a head or slot load, a byte at the stage-3 turn or a
                         read response; each request payload (6): the stage-2
                         turn of a context with that request pending
                         (release 1.2 has one gate a context, on its turn in
                         any stage or a response, and 14 gates)
``can_bittime``    6     bit timing and sample queue: a quantum end (the
                         prescaler's ``last_q``), a receive edge, an engine write
                         or a waiting sample, and once more to clear a disabled
                         channel; secondary sample point: its state active, or
                         delay compensation on in phase segment 2; transmit
                         entries: an engine write, or a quantum end or receive
                         edge in phase segment 2; shadow count: a data sample
                         point, or a nominal quantum end while it runs; bit
                         length: while it differs from the data profile's;
                         delay offset: while the delay is measured or counted
                         (release 1.2 has the first two)
``can_slots``      17    each row of sixteen counts: a release to one of its
                         slots, any host release or a count load; free count: the
                         search's last group
``can_sort``       12    queue state for each half of the channels and heads for
                         each four channels: a write, result or scan end there or
                         the walker; scan, best, late, head output, walker and
                         ``head_live_q``: their requests or busy flags
``can_store``      14    bank commands: any request; write data for each half of
                         the banks: a write request there; read data of each bank:
                         the stage-2 read valid of that bank; responses: their
                         pipeline valid
``can_copy``       15    route register: the cycle after a route read; record,
                         counts, channel, host queue pointer and each host queue
                         entry: the copy state or a push or pop
``can_filter``     5     read data: the stage after a read; search key: grant;
                         result indices: the last compare of a search; found
                         index; cancels: a table access or a pending cancel
                         (release 1.1 has no pending cancels, and 4 gates)
``can_host_in``    3     header: the stream ready; data word: the stream ready in
                         the payload state with a slot; slot: the slot wait
``can_host_out``   2     head: a head taken; output word: a head or a payload
                         response
``can_regs``       29    each configuration register (26): a write to it, from a
                         decode registered with the request; table data and
                         command: a write or a table access; counters: a counted
                         event or a write; counter increments: an event or an
                         increment held (release 1.3)
``aon_regs``       6     each configuration register and the response: a write or
                         an access
``aon_ring_node``  4     packet fields: a captured byte; access; response buffer:
                         not forwarding
``aon_wake``       2     frame decoder of each channel: its sample point, or once
                         to clear
================== ===== ==========================================================

The groups left on the free clock, with the reason for each, are listed in
``scripts/free_clock_registers.txt``. They are the pipeline stages that move
in every cycle (the engine's stages 2 and 3, the sort compare and the store
response pipelines, the SRAM command stages), counters that move in every
cycle (the prescalers, the wake detector's bit timers, the slot search),
one-cycle strobes and handshake flags, the registers that are themselves a
gate's enable, the synchronizers, and the sequencer, whose 36 flops would
need its whole next-state logic in an enable. The own check of the final
netlist counts the registers behind a gate for each unit and fails below
three quarters of all registers or on a free group without a listed reason.

Spare cells and decoupling cells
--------------------------------

From release 1.2 the layout holds cells that no unit of the RTL
instantiates. The flow adds them, and none of them takes part in the
function.

Spare cells stand in islands on a grid over the core and in a row in the
always-on strip, with a mix taken from the block's own cell histogram. A
spare gate has its inputs tied low and its output open. A spare flop has
its data input tied low and its reset tied high, is clocked from a leaf
of its domain's tree (from release 1.3, through its island's gate), and
sits in a scan chain of its domain, where it adds one stage. Islands in the strip are part of ``u_aon`` and its
supply. The Specification (Spare cells) derives the pitch and the mix,
and the Integration notes (Spare cells) say how a fix in the metal layers
uses them.

Decoupling cells fill the free sites of the rows, first where the
grid's drop is largest and then everywhere else, ahead of detailed
routing. Those in the strip sit on ``VDD_AON``. The Specification
(Supply decoupling) derives how much each rail needs.

In release 1.2 the spare flops stay on the free clock and are the only
registers added to it. A clock gate with its enable tied off would hold
them, but timing would then see them as unclocked in function. From
release 1.3 each island's spare flops sit behind a gate of the island,
whose enable comes from an enable register that resets to 0, loads its
tie-low and is clocked through that gate, so that it never opens in
function (Specification, Spare cells).
