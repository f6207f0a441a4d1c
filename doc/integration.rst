Integration notes
=================

``cangw`` is delivered as one hard block with its signal pins on the
south, west and east edges and its supply taps on TopMetal2. It needs a
switched supply ``VDD_SW`` from an external load switch, an always-on
supply ``VDD_AON``, two unrelated clocks, a host DMA on two 64-bit
streams and a place on the chip's register ring.

Hand-off views
--------------

No make target writes these views yet. Only the GDS and the final netlist
are built from a clean checkout, by ``make final``. The LEF, Liberty,
SPEF and SDC listed below are planned views.

============== ===============================================================
View           Contents
============== ===============================================================
GDS            the final layout, merged with the standard cells and SRAM
               macros
LEF            abstract with outline, signal pins, obstructions on Metal1 to
               Metal5, and the TopMetal2 tap pins of ``VDD_SW`` (5),
               ``VDD_AON`` (4) and ``VSS`` (9)
Liberty        timing model of the block at the slow and fast corners
Netlist        final netlist with the scan chains stitched
SPEF           parasitics extracted from the final layout
SDC            one file for each mode: ``func``, ``sleep`` and ``shift``
UPF            the domains PD_SW and PD_AON, their supplies, and the
               isolation that the block's own clamps provide
============== ===============================================================

Supplies
--------

``VDD_SW`` and ``VDD_AON`` have the same voltage, and ``VSS`` is common.
``VDD_SW`` enters through five taps, three on the north edge and two on
the south edge, and ``VDD_AON`` through four taps along the south edge
inside the always-on strip, each with a ``VSS`` tap beside it. The chip
grid joins the taps on TopMetal2. Chip straps that run beside the block's
TopMetal2 shapes keep the kit's TM2.bR spacing, as the block's own grid
does (Specification, Power grid).

The block's static drop limit (Specification, Power grid) is measured from
its own taps. The drop in the chip grid up to the taps adds to it, so the
chip's share of each rail's limit covers only the part above the taps.

Clocks and resets
-----------------

``clk`` runs at 133.3 MHz and ``ring_clk`` at 50 MHz, from unrelated
sources. Both run at 25 MHz in scan shift. The insertion delay of ``clk``
is at most 3.0 ns at the slow corner, and the host interconnect's flops
are balanced against it. The port budgets are given in the Specification
chapter (Clocks and modes) and are carried by the SDC of each mode.

``core_rst_n`` and ``ring_rst_n`` must each last at least three cycles of
their own clock (Interface, Resets). Both edges of each reset pass a
synchronizer, so ``clk`` must run during ``core_rst_n``, and both clocks
must run during ``ring_rst_n`` and the power-up sequence that follows it.
``ring_clk`` and ``VDD_AON`` must stay on through sleep, because the ring
node, the wake detector and the sequencer run there. ``clk`` is not needed
while ``VDD_SW`` is off. A ``ring_rst_n`` in sleep turns ``VDD_SW`` on
again.

Host DMA
--------

The stream format is given in the Interface chapter (Host streams). The
DMA has these duties.

* On ``host_out``, a word with ``host_out_first`` high while a frame is
  still open means that the open frame was cut by a reset. The DMA drops
  the open frame and starts the new one.
* On ``host_in``, the block drops a frame that a reset cuts. If the DMA
  learns of the reset, it sends that frame again from its header. Words
  without ``host_in_first`` after the reset are discarded and counted as
  host input errors.
* When ``pwr_good`` falls while the switched domain is on, isolation acts
  at once and can cut a word in the middle of a transfer, on an edge that
  has no relation to ``clk``. The DMA resets its stream logic for both
  streams and drops any partial frame. The chip routes ``pwr_good``,
  synchronized into the DMA's clock, to that reset.
* After power-up or reset the streams stay closed (``host_in_ready`` and
  ``host_out_valid`` low) until the sequencer is in ``ON`` and the switched
  domain has seen the isolation release. The DMA must not time out a
  stream in less than a full power-up.

Register ring master
--------------------

The packet format and the registers are given in the Interface chapter
(Register ring, Registers). The ring master has these duties.

* It keeps at most one request outstanding at this node. A second request
  that arrives before the response has left is discarded.
* It sets the hop count in byte 0 of a request to the number of ring
  nodes that the packet passes before this one. Responses carry 0x80 in
  byte 0 and pass every node unchanged.
* A packet has exactly eight bytes with the frame flag high, and packets
  are separated by at least one cycle with the flag low.
* After status 1 it retries once ``SEQ_STATUS`` reports the switched
  domain available. After status 3 the register's value is not known, and
  the master writes it again.

Software
--------

* Registers at 0x1000 and above are accessed only while ``SEQ_STATUS``
  bit 4 reports the switched domain available.
* After every wake and every reset the switched-domain configuration is
  loaded again over the ring (timing profiles, channel control, filter
  and route tables), because profiles and channels reset to zero and
  every filter entry to unused. After ``ring_rst_n`` the always-on
  registers are loaded again too.
* Timing profiles keep the rules of the Interface chapter (Bit timing).
  For the 8 Mbit/s data profile listed there (10 quanta of 1 or 2 clocks)
  the rule on the shortest data bit allows ``sjw`` 1 only.
* A route is changed in three writes: the filter entry is first marked
  unused (``source`` 31), then the route entry is written, and then the
  new filter entry. A write to a filter entry cancels the frames that
  matched it and have not yet read their route, and counts them in
  ``CNT_CANCEL``.
* A table entry is written through ``TBL_LO`` and ``TBL_HI`` and then
  ``TBL_CMD``.
* Before sleep, ``WAKE_CTRL``, ``WAKE_ID`` and ``WAKE_MASK`` are set, and
  sleep is entered by writing 1 to ``SEQ_CMD``. A wake leaves its bit in
  ``WAKE_STATUS`` and raises ``wake_irq`` until that bit is cleared.
* ``SEQ_TIMEOUT`` resets to 50,000 ``ring_clk`` cycles (1 ms) for each
  wait and 64 cycles (1.28 us) of settling after ``pwr_good``. Software
  raises them if the load switch is slower.

Board
-----

* ``pwr_sw_en`` drives the enable of the load switch for ``VDD_SW``, high
  for on.
* ``pwr_good`` comes from the load switch's power-good output. It is high
  only while ``VDD_SW`` is within range, falls within the ``SEQ_TIMEOUT``
  wait after ``pwr_sw_en`` falls, and rises within it after ``pwr_sw_en``
  rises. A missing ``pwr_good`` leaves the sequencer in ``FAULT``.
* The CAN transceivers keep ``can_rx`` high (recessive) in sleep. The
  transceivers of channels 0 and 1 stay in a mode in which ``can_rx``
  follows the bus, because the wake detector decodes whole classic frames
  on those two channels.
* While isolated, ``can_tx`` is held recessive.

Antenna diodes on nets high in sleep
------------------------------------

The kit's antenna cell holds a diode to ``VDD`` as well as one to
``VSS``. A diode on a net that is high while its row's supply is off
conducts into that supply. Inside the block this is handled by the rule
in the Specification chapter (Power domains). At chip level the same
applies to the nets that drive the block's inputs, because ``can_rx``,
the host stream inputs, ``clk`` and the test inputs can be high in
sleep. Antenna violations on those nets are repaired by a layer change,
or by a diode in a row whose supply stays on in sleep.

Test
----

In test mode (``test_mode`` high) isolation is off, the sequencer's reset
of the switched domain is released and ``pwr_sw_en`` is high, so
``VDD_SW`` must be present.
Shift runs at 25 MHz with ``scan_en`` high, through eight chains on
``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one chain on
``ring_clk`` (``scan_aon_in`` to ``scan_aon_out``). ``scan_out`` is low
whenever ``test_mode`` is low.
