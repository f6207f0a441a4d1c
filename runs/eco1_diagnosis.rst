Release 1.1: the failing case on release 1.0 and its diagnosis
===============================================================

Release 1.0 forwarded some frames by the route of another frame of the same
channel when the filter or the copy unit fell behind. The testbench of
release 1.1 (the patch in eco/) has two runs that show it. Both were run on
release 1.0's RTL (rtl/ of e775f49) with the bench built as the sign-off
builds it (the simulator with the kit's cell and SRAM models), from a copy of
the repository with the patch's testbench files and the released RTL.

Failing runs on release 1.0
---------------------------

``+test=frames +seed=2 +short_nominal`` (every channel but channel 0 at the
150 ns nominal bit), first failing lines::

   520983300 MODEL MISMATCH destination 10 got RTR id=abc0700x dlc=14 src=10 at 188497 ns that nothing routed there
   523023300 FAIL frames: counter 00001003 is 70, expected 69
   524063300 FAIL frames: counter 00001005 is 0, expected 1

A remote frame 0x16d received on channel 7 left on channel 10 with the
identifier rewrite of filter entry 15, which it does not match. Its own
copies (channel 5 and the host) never came, and no drop was counted. The copy
is judged when the traffic has drained, hence the later time of the line.

``+test=overload`` (sixteen channels, back-to-back shortest frames at the
shortest nominal bit of 15 cycles, every route naming every channel and the
host), first failing lines::

   125683300 FAIL overload: host stream sent    RTR id=400  dlc=10 src=0 at 120648 ns, which no frame received on channel 0 gives in order
   143683300 FAIL overload: host stream sent    RTR id=400  dlc=3 src=0 at 137208 ns, which no frame received on channel 0 gives in order
   234963300 FAIL overload: 0 channel copies counted full, 94 not sent
   234963300 FAIL overload: 2 frames counted dropped, 153 dropped
   234963300 FAIL overload: 98 free slots after the drain

Both runs pass on the RTL of release 1.1 (Verification, Runs).

Diagnosis
---------

A trace of channel 0 in the overload run (engine 0, context 0), taken from
the simulation of release 1.0 with a monitor of the filter port, the filter's
results and the copy unit's takes::

   90933750 ch0 eof6 (frame 1 valid; its search is still waiting in the context)
   91533750 ch0 sof  done_want 1 filter_want 1     <- first wrong state
   93213750 ch0 id_done id 01040000 (frame 2) filter_want 1
   93956250 copy unit picks frame 1's done record, waits in S_FILTER for source 0
   98733750 ch0 id_done id 02080000 (frame 3) done_want 1 filter_want 0
   99393750 filter grants the one search of context 0, key taken from frame 3
   99896250 result for source 0: hit, entry 0
   99903750 copy unit takes it for frame 1 (state S_FILTER)

The first cycle in which the state goes wrong is the start of frame 2 at
91,533,750 ps. Context 0's search request for frame 1
(``g_engine[0].u_engine.g_ctx[0].g_on.filter_want_r``) has not been taken by
the engine's filter port, because the filter served the other requesters
round robin, yet frame 1's done record has already been sent. From the next
bit on, the identifier register ``desc_r.id`` of the same context takes frame
2's identifier. The context keeps one search request, so frames 1, 2 and 3
share it, and the engine's filter port reads the identifier register only
when it takes the request (99,393,750 ps), by which time it holds frame 3's
identifier. The copy unit, which picked frame 1's record at 93,956,250 ps
and waited for source 0's one stored result, then copies frame 1 by frame 3's
route.

The sequence of requests is therefore: identifier of frame 1 complete (slot
and search requested), filter busy with other sources, sixth end-of-frame
bit of frame 1 (done record sent with the search not yet taken), start of
frame 2 (identifier register overwritten), identifier of frame 2 complete
(no new search, the old request still stands), search granted with a later
frame's identifier, result read for frame 1.

Both hazards that the Microarchitecture chapter names take part. The
identifier register of a context is overwritten once the next frame starts,
while the done record and the search still depend on it. The filter keeps
one result for each source, so a result can belong to a later frame than the
record that reads it, and a later search of the same source can replace a
result that the copy unit has not yet read. The same trace shows the copy
unit held in S_FILTER for 6 us, during which every other channel's records
waited and their contexts were overwritten in turn. In the frames run the
same happens to channel 7 at the 150 ns bit.

Two further faults showed only once the first was mended, in the overload
run and in the design review of the fix (Design review, Review of the
release 1.1 fix):

* A frame dropped for lack of time left its filter result stored, and a
  later table write to that entry counted a cancel for it, so that frame was
  counted twice (``CNT_NO_SLOT`` and ``CNT_CANCEL``).
* The copy unit waited 69 us (146.4 to 215.6 us of the overload run) on a
  descriptor write to channel 14, whose span had reached 32 entries with
  holes, while the compaction walker kept serving channels 0 to 13, which
  made new holes as they sent. Release 1.0 gives the walker to the channel
  with the lowest number that has holes. The trace of that wait::

     148001250 stall todo 04200 ch 6 ready 0 fill 32 count 31 walk chan 0
     160001250 stall todo 00000 ch 14 ready 0 fill 32 count 29 walk chan 7
     214001250 stall todo 00000 ch 14 ready 0 fill 32 count 19 walk chan 10
