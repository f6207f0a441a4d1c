Release 1.1: the fixes weighed
==============================

The fault (runs/eco1_diagnosis.rst) needs three things: a frame's search and
done record must not depend on the identifier register once the channel's
next frame starts, the copy unit must read the result of the frame whose
record it holds, and a frame that cannot be served in time must be dropped
and counted once. The candidates were judged by the registers and cells
they touch, from the RTL and from the synthesized netlist of each where one
was built.

============================================ ============ ================= ======================================
Fix                                          New flops    Size              Outcome
============================================ ============ ================= ======================================
A. Ordering rules in ``can_engine`` (chosen) none         about 20 RTL      every frame forwarded by its own route
                                                          lines; the edits  or dropped and counted; drops at high
                                                          add 1,153 cells   load (Specification, Frame ends under
                                                          and remove 882    load)
B. A queue of done records in ``can_copy``   about 900    16 records of 56  fewer drops at 1 Mbit/s, but the
   (16 entries)                                           bits, a new scan  filter ordering of A is still needed
                                                          chain segment
C. A generation bit per source on searches,  33, and a    a compare and a   mends the replaced result alone; the
   results and done records                  new counter  new drop path     identifier register is still overwritten
D. A new counter for late drops              16           an adder and a    clearer to read; the drop is counted
                                                          read select       in ``CNT_NO_SLOT`` instead
E. One-cycle descriptor writes in            none         the write state   shortens a record from 37 to 22
   ``can_copy``                                           of the copy unit  cycles, but removes no hazard
============================================ ============ ================= ======================================

Fix A, as built, holds these rules:

* A valid frame's done record leaves its context only after the filter has
  granted the frame's search, so the copy unit finds that frame's result.
* A context's next search waits while its done record sits in the engine's
  done port, so no search of the same source can replace a result that the
  copy unit has yet to read.
* At the channel's next start of frame a valid frame's record that is still
  waiting becomes an aborted one, which frees its slot, and the drop is
  counted in ``CNT_NO_SLOT``. A frame whose identifier completes while such
  a record waits gets no slot and no search.
* A search still owed to a valid frame's waiting record survives clearing
  ``enable``.

The design review of the fix found two more faults, and both are mended in
the same patch:

* A dropped frame's stored result could still be cancelled by a table write
  and counted in ``CNT_CANCEL`` as well. The cancel is now counted by the
  copy unit, when a valid frame finds its result cancelled. The filter's
  pending-cancel registers (17 flops, one more for the pulse and a clock
  gate) are gone.
* The compaction walker could starve a queue whose full span held back a
  descriptor write, which stalled the copy unit for as long as the other
  channels sent. That queue is now compacted first.

The patch changes ``can_engine``, ``can_filter``, ``can_copy``, ``can_sort``
and the wiring of ``cangw``, and no port of the block. On release 1.0's
final netlist it changes the inputs of 271 registers (the engines' done and
search ports, four per-context control bits of each context, one counter
event and the walker's channel), removes 19 registers and clock gates, and
adds none. The register map is unchanged. ``CNT_NO_SLOT`` also counts frames
dropped for lack of time, and ``CNT_CANCEL`` no longer counts results of
frames already dropped.
