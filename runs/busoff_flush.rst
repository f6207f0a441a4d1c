Bus-off without an ending attempt
=================================

A new step of ``+test=errors`` drives every channel to bus-off at once.
On the even channels bus-off comes from dominant bits after the second
error flag, so the transmit counter passes 255 in the error delimiter,
after the attempt has already ended with a retry. The interface chapter
(Transmission) requires bus-off to flush the queue, but the design kept the
queued frames and sent them after recovery:

::

   850723300 FAIL bus-off flush: 249 free slots, expected 256
   1046000000 MODEL MISMATCH destination 0 got FD+BRS id=60  dlc=4 ... that nothing routed there
   1806483300 FAIL errors: counter 00001003 is 23, expected 16

The engine flushed the queue only when an attempt ended in bus-off. It
now also gives the flush result when a channel enters bus-off with no
attempt ending in that cycle (``can_engine``, end of a transmission
attempt). With the change every run of the testbench passes again in the
simulator, the failing step included.

The change reaches synthesis and the layout, so the layout was rebuilt
from synthesis and the whole sign-off run again (sign-off record of this
round).
