Integration notes
=================

``cangw`` is delivered as one hard block with its signal pins on the
south, west and east edges and its supply taps on TopMetal2. It needs a
switched supply ``VDD_SW`` from an external load switch, an always-on
supply ``VDD_AON``, two unrelated clocks, a host DMA on two 64-bit
streams and a place on the chip's register ring.

Releases
--------

The views describe release 1.4, which mends release 1.3's faults in ring
accesses met by a switched-domain reset, in fault confinement and in the
transmitter delay compensation at ``tdc_offset`` 0, and is laid out again
with a clock tree that keeps the insertion delay within its limit. Its
outline, ports, pins, pin order and supply taps are release 1.3's, which
are release 1.0's, so it takes release 1.3's place in the chip unchanged.
Release 1.3 laid out release 1.2's function again with narrower clock
gates, a clock gate for the spare flops of each spare island and two
placement regions, to lower the power and the supply droop. Release 1.2
laid out release 1.1's function again with
spare cells and decoupling cells, and release 1.1 was a functional ECO on
the layout of release 1.0.

============ ============================================================
Release      Change seen at the ports and registers
============ ============================================================
1.0          first release
1.1          No port changes. A valid frame that the filter or the copy
             unit has not taken by its channel's next start of frame is
             dropped and counted in ``CNT_NO_SLOT`` (0x1005), and a frame
             whose identifier completes while the channel's previous frame
             still waits gets no slot and is counted there too. Release
             1.0 could instead copy such a frame by the route of a later
             frame of the same channel. ``CNT_CANCEL`` (0x1009) counts a
             cancelled frame when the copy unit reaches it, and no longer
             counts the stored result of a frame already dropped. The
             register map is unchanged.
1.2          No change at the ports or registers. Spare cells in islands
             over the core and in the strip, for fixes in the metal
             layers, and decoupling cells in the free sites of the rows.
             The spare flops add one stage each to the scan chains of
             their domain (Spare cells), so the chains of ``scan_in`` are
             1,543 to 1,550 flops long and that of ``scan_aon_in`` 679.
1.3          No change at the ports or registers. Each spare island
             gains a clock gate and an enable register (Spare cells),
             and the enable registers add one stage to a chain each.
             The switched chains are cut by sectors around the scan
             ports instead of bands (Specification, Resets and scan),
             so each of ``scan_in[7:0]`` holds 1,570 flops in a new
             order, and that of ``scan_aon_in`` 694; a tester's
             patterns are generated anew from the hand-off netlist.
1.4          No port or register changes. A ring access met by
             ``core_rst_n`` ends with status 1 or 3, or with status 0 and
             the register's value when the switched domain had answered,
             and a write never reaches another register than the one it
             names (Interface, Resets). Error counts follow ISO
             11898-1:2015 after error and overload flags, after a
             recessive stuff bit of the arbitration fields sampled
             dominant and after an error passive transmitter's ACK error,
             and ``tdc_offset`` 0 puts the secondary sample point where
             the Interface's formula does (Bit timing). The new
             registers lengthen the scan chains: ``scan_in[1]`` holds
             1,567 flops, the other switched chains 1,573 each and
             ``scan_aon_in`` 695, in a new order.
============ ============================================================

Software that reads ``CNT_NO_SLOT`` as a count of slot shortage alone must
allow for the new cause. The Specification (Frame ends under load) gives
the loads at which frames are dropped for lack of time: every frame is
forwarded at a nominal rate of 590 kbit/s or less, and at 1 Mbit/s with
routes of four destinations and no host frame in the way.

Hand-off views
--------------

``make handoff`` builds every view of release 1.4 from a clean checkout,
from its final layout, into build/r14/eco2/handoff, and ``make
check-handoff`` reads them back against the final layout and release
1.4's sign-off run. ``make eco1-handoff`` does both for release 1.1, from
the ECO's final layout in the ECO's build folder. The views of releases
1.2 to 1.4 include the spare list (Spare cells).

======================== ===================================================== ==================================================
File                     Contents                                              How it is made
======================== ===================================================== ==================================================
``cangw.gds``            final layout, merged with the standard cells and the  copy of the flow's final GDS
                         SRAM macros
``cangw.v``              final netlist with every cell, the scan chains        written from the final database
                         stitched, no supply pins
``cangw_logic.v``        the same without physical-only cells (fill, tap,      written from the final database without the
                         antenna diodes)                                       physical-only masters
``cangw.lef``            abstract: outline, 213 signal pins, obstructions on   abstract writer of the layout tool, with exact
                         Metal1 to Metal5 (exact within 2 um of the edge),     shapes near the edge
                         TopMetal1 and TopMetal2 blocked, and the TopMetal2
                         tap pins of ``VDD_SW`` (5), ``VDD_AON`` (4) and
                         ``VSS`` (9)
``cangw_slow.lib``,      timing models of the block at the slow and fast       one session for each corner with only that
``cangw_fast.lib``       corners, with arcs, checks and clock tree latency     corner's libraries and SPEF loaded, from the
                                                                               ``func`` SDC without the clock ports' driving
                                                                               cell
``cangw_slow.spef``,     parasitics of the final layout, slow with maximum and OpenROAD's extraction of the final DEF with the
``cangw_fast.spef``      fast with minimum capacitance, resistance nominal at  kit's rules and the technology LEF's via
                         both                                                  resistances, one run for each corner, capacitance
                                                                               scaled by 1.12 and 0.88 as at sign-off
``cangw_func.sdc``,      the constraints of each mode, written out whole:      the committed mode SDC read on the final
``cangw_sleep.sdc``,     clocks propagated, port budgets against the mean      database at the slow corner and written again,
``cangw_shift.sdc``      clock arrival, case analysis, exceptions, derates,    so that no file is sourced and no path of the
                         loads and drivers                                     build machine appears
``cangw.upf``            the domains PD_SW and PD_AON, their supplies and      copy of the flow's UPF
                         power states
======================== ===================================================== ==================================================

The read-back compares the abstract's outline, signal pins and tap pins
with the final DEF and with the supply feed points of the sign-off
configuration, and reads each timing model and each SDC in the timer
against the final netlist. Any object that is not found fails it. Each
SPEF corner is also held to the parasitics of the sign-off run
(``SIGNOFF_OUT``): the net count must be equal, the total capacitance and
resistance within 0.1%, and the worst setup and hold slack in ``func``
mode, timed with each SPEF in turn, within 5 ps.

.. image:: abstract.png
   :alt: abstract of cangw with the supply taps

The abstract with the taps of both rails (``make abstract-picture``).

The timing models are written in ``func`` mode. Paths that the SDC bounds
with a maximum delay or declares false (``pwr_sw_en``, ``wake_irq`` and
the bounds between the two clocks) are left out of the models, and
``scan_out`` has no arcs there because it is held low. The chip times
these ports from the SDC of each mode. A model's insertion delay is only
counted with propagated clocks at the chip.

Pins
----

Signal pins lie on Metal2 (south edge) and Metal3 (west and east edges).
Their exact places are in the LEF.

=========== ===============================================================
Edge        Pins, from west to east or from south to north
=========== ===============================================================
south       ``can_rx[15:0]``, ``scan_in[7:0]`` and ``scan_aon_in`` toward
            the west; ``can_tx[15:0]`` and ``host_in_data[63:0]``,
            ``host_in_first``, ``host_in_last``, ``host_in_valid``; ``clk``
            and ``core_rst_n`` at the centre of the edge; ``pwr_good``,
            ``test_mode``, ``pwr_sw_en``, ``scan_en``, ``wake_irq``,
            ``scan_out[7:0]``; ``host_in_ready``, ``host_out_valid``,
            ``host_out_ready``, ``host_out_data[63:0]``,
            ``host_out_first``, ``host_out_last`` toward the east
west        ``ring_rst_n``, ``ring_in_frame``, ``ring_in[7:0]``,
            ``ring_clk``, all within the always-on strip
east        ``ring_out[7:0]``, ``ring_out_frame``, within the always-on strip
=========== ===============================================================

Supplies
--------

``VDD_SW`` and ``VDD_AON`` have the same voltage, and ``VSS`` is common.
``VDD_SW`` enters through five taps, three on the north edge and two on
the south edge, and ``VDD_AON`` through four taps along the south edge
inside the always-on strip, each with a ``VSS`` tap beside it. The chip
grid joins the taps on TopMetal2. Chip straps that run beside the block's
TopMetal2 shapes keep the kit's TM2.bR spacing, as the block's own grid
does (Specification, Power grid).

The taps are TopMetal2 pins, 6 um deep from the die edge. The die is
2,639.41 x 1,767.15 um with its origin at the south-west corner.

=========== ===== ========== ==================================================
Supply      Edge  Width (um) Centres, x (um)
=========== ===== ========== ==================================================
``VDD_SW``  north 8          446.08, 1,296.08, 2,196.08
``VDD_SW``  south 8          896.08, 1,746.08
``VDD_AON`` south 3          321.08, 971.08, 1,671.08, 2,321.08
``VSS``     north 8          430.08, 1,280.08, 2,180.08
``VSS``     south 8          330.08, 980.08, 1,680.08, 2,330.08
``VSS``     south 3          910.08, 1,760.08
=========== ===== ========== ==================================================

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
  the rule on the shortest data bit allows ``sjw`` 1 or 2.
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

Power sequencing with the load switch
-------------------------------------

The sequencer in the always-on strip owns the switched supply. Its states,
outputs and waits are given in the Interface chapter (Power sequencer).
Seen from the load switch, it works as follows.

* After ``ring_rst_n`` and after a wake, ``pwr_sw_en`` is high. The
  sequencer waits for ``pwr_good`` for at most the ``SEQ_TIMEOUT`` wait,
  then lets the supply settle for the settle time, then releases the
  switched reset and, once the switched domain reports ready, the
  isolation. The streams open after that.
* A sleep command first asks both streams to stop at a frame boundary,
  then stops them, isolates every output of the switched domain, resets
  it and lowers ``pwr_sw_en``. The sequencer waits for ``pwr_good`` to
  fall and then rests in ``SLEEP``.
* A wake match on channel 0 or 1, a wake command over the ring or a
  latched wake raises ``pwr_sw_en`` again, and power-up runs as above.
  The switched domain starts from reset, so its configuration is loaded
  again over the ring.
* A missed ``pwr_good`` edge leads to ``FAULT`` with ``pwr_sw_en`` low.
  A retry command over the ring starts the sequence again.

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

Spare cells
-----------

Releases 1.2 to 1.4 contain spare cells for metal-only fixes. Releases
1.0 and 1.1 contain none. The spares stand in islands of gates and scan flops,
each with the tie cells that hold its inputs. An island is two rows high,
and its cells are fixed in place. Timing repair leaves its gates and tie
cells alone. The mix of an island follows the block's own cell histogram,
with at least one inverter, NAND, NOR, AND-OR-invert, multiplexer, buffer
and scan flop. Every spare is the smallest drive strength of its family.

============ ================================== =========== ============ ==================================================
Island       Instances                          Supply      Clock        Contents
============ ================================== =========== ============ ==================================================
switched     ``spare.xCC_yRR.<family>_<n>``     ``VDD_SW``  ``clk``      three each of ``inv``, ``a22oi`` and ``sdfrbpq``;
                                                                         one each of ``nand2``, ``nor2``, ``o21ai``,
                                                                         ``a21oi``, ``a21o``, ``mux2`` and ``buf``; five
                                                                         tie-low cells and one tie-high cell
always-on    ``u_aon.spare.xCC.<family>_<n>``   ``VDD_AON`` ``ring_clk`` two each of ``a22oi`` and ``sdfrbpq``; one each
                                                                         of ``inv``, ``nand2``, ``nor2``, ``o21ai``,
                                                                         ``mux2`` and ``buf``; three tie-low cells and
                                                                         one tie-high cell
============ ================================== =========== ============ ==================================================

The switched islands stand on a grid of columns ``CC`` and rows ``RR`` over
the switched rows, from half a pitch inside the core's west edge and the
top of the strip. Where a grid point falls on an SRAM, its halo or a read
register region, the island moves to the nearest clear place. The
always-on islands stand in one row along the middle of the strip, one in
each column. The exact places are in the spare list.

The tie cells are named ``<island>.tielo_<n>`` and ``<island>.tiehi_<n>``
and drive the nets ``<island>.tielo_<n>_net`` and
``<island>.tiehi_<n>_net``. Every input of a spare gate is on a tie-low
net and its output is open. A spare flop (``sg13g2_sdfrbpq_1``) has its
``CLK`` on a leaf of its domain's clock tree, ``SCE`` on ``scan_en``,
``SCD`` and ``Q`` in a scan chain of its own domain, ``D`` on a tie-low
net and ``RESET_B`` on the island's tie-high net.

From release 1.3 on each island also holds a clock gate ``<island>.slgcp_0``
(``sg13g2_slgcp_1``) and an enable register ``<island>.enable_0``
(``sg13g2_sdfrbpq_1``). The gate's ``CLK`` is on a leaf of its domain's
clock tree, ``SCE`` on ``scan_en`` and ``GATE`` on the enable register's
``Q``, and its ``GCLK`` clocks the island's spare flops and the enable
register, directly or through a buffer of the tree. The enable register
has ``D`` on the island's first tie-low net, ``RESET_B`` on its domain's
reset and ``SCD`` and ``Q`` in a scan chain. It resets to 0 and takes no
edge while the gate is closed, so in function the spare flops take no
clock edge. In scan shift ``scan_en`` opens the gate.

An unused spare is in no functional path. A gate drives nothing and its
inputs never switch. A flop loads 0 at every edge of its clock, and its
``Q`` reaches only the ``SCD`` pin of the next flop of its chain, in some
chains through delay cells that repair the hold time of shift. That pin is
selected only while ``scan_en`` is high. In scan shift a spare flop is one
more position of its chain.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix takes its spares from the nearest island of the domain of the logic
that it changes: ``spare.*`` islands for the switched domain and
``u_aon.spare.*`` islands for logic under ``u_aon``. A switched spare in
an always-on path loses power in sleep, and a net from the switched domain
into the strip needs a clamp.

A spare gate is used as follows.

#. Each input that the function needs is cut from its tie-low net and
   connected to the net that drives it. An input that must be held high
   (``B1`` of an ``o21ai`` used as a NOR, for example) moves to the
   island's tie-high net. Unused inputs stay tied.
#. The load pins are cut from their old driver and connected to the
   spare's output.

In release 1.2 a spare flop is already clocked by a leaf of its domain's
tree and sits in a scan chain. The tree was built with it as a sink, so
its clock arrives with the tree's own skew and the clock is not touched.
From release 1.3 on a fix that uses a spare flop first opens the island's gate:
the gate's ``GATE`` pin is cut from the enable register's output net
``<island>.enable_0_net`` and connected to the island's tie-high net
``<island>.tiehi_0_net``, which has a load free for it. Every spare flop
of the island is then clocked in every cycle. Its clock arrives one gate
delay, 0.25 to 0.3 ns at the slow corner, after that of the registers
around it, so a path out of the flop has that much less setup slack and a
path into it needs that much more hold, on top of the detour that the
Specification (Spare cells) budgets. The enable register then loads 0 at
every edge and its output drives nothing but its scan connection. A fix cuts ``D``
from its tie-low net and connects it to the new logic, and takes the new
loads from ``Q``, which keeps its scan connection. ``RESET_B`` stays on the
tie-high net for a register without reset and moves to the reset net of
the domain's registers nearby when the register needs one. An opened
island's spare flops run on an ungated clock, so a register that must hold
its value takes a spare
``mux2`` in front of ``D`` with its own ``Q`` fed back. The chain order is
unchanged by a fix, but the scan patterns must be generated again from the
edited netlist.

The spare list
~~~~~~~~~~~~~~

``make handoff`` writes the spare list with the other views of release
1.2, and ``make check-handoff`` reads it back. For a layout without
spares, as in release 1.1's views, the step prints that no list is
written.

======================== ===================================================== ==================================================
File                     Contents                                              How it is made
======================== ===================================================== ==================================================
``cangw_spares.csv``     one row for every spare gate, spare flop and tie      generated from the final DEF; the read-back
                         cell of the islands: cell, kind (``gate``, ``flop``   compares every row with the final DEF (cell,
                         or ``tie``), lower-left corner in um and              place, orientation and the supply of the ``VDD``
                         orientation, supply, island, tie nets, and for a      pin), fails on a spare missing from either side,
                         flop the leaf buffer that drives its ``CLK`` and the  and checks that each flop's leaf drives its
                         nearest other leaf of the same tree where that is a   ``CLK`` net in the final DEF and in ``cangw.v``
                         different buffer
======================== ===================================================== ==================================================

The list's first line names its generator, and its second line holds the
column names. Distances to a leaf are Manhattan distances between cell
centres. Leaves are traced from the clock port through buffers and
inverters only, so they belong to the ungated tree.

The figures below come from release 1.2's final layout, from the summary
that ``make handoff`` prints. The distance to an island is measured from a
cell's centre to the nearest edge of the island's outline, over every
placed cell of the domain without fill and decap cells.

============================================ ====================================================
Figure                                       Result
============================================ ====================================================
Islands                                      135 switched, 15 always-on
Spare gates, spare flops, tie cells          1,875, 435, 870 (405 flops in ``VDD_SW``, 30 in
                                             ``VDD_AON``)
Area                                         51,248 um2, 3.09% of the standard-cell area; 3,180
                                             of 103,007 standard cells (3.09%), fill and
                                             decap cells left out
Largest distance to an island, ``VDD_SW``    142.7 um, within the Specification's 180 um
Largest distance to an island, ``VDD_AON``   101.9 um
Distance from a spare flop to its leaf       69.1 um on average, 261.1 um at most
                                             (``spare.x11_y08.sdfrbpq_2``); 146 flops have a
                                             nearer leaf of the same tree
============================================ ====================================================

.. image:: ../runs/r12_spares.png
   :alt: spare islands and decoupling cells of release 1.2

The islands and the decoupling cells of release 1.2 over its final layout
(``make r12-picture``). Switched islands are yellow and always-on islands
green, each drawn larger than it is. The decoupling cells tint the rows
that they fill, and the other cells are grey.

No fix has yet been made with the spares. The timing of a spare flop's
paths after a fix, and scan patterns over the spare flops, have not been
run.

What was not checked
--------------------

* The chip-level timing of the block through its timing models has not
  been run. The models hold ``func`` mode only.
* The SPEF corners scale capacitance alone, as sign-off does, so the slow
  corner's wire resistance is the nominal one.
* Pin access from the chip's router to the abstract's pins has not been
  tried. TopMetal1 and TopMetal2 are blocked over the whole block, so chip
  straps join the taps at the north and south edges only.
* The static drop is measured from the block's own taps. The drop in the
  chip grid up to the taps is not included.
* The four-state sleep and wake simulation makes the switched domain's
  state cells and SRAM outputs unknown while it is off, not its
  combinational cells, and uses one fixed pair of load-switch delays.
* The supply droop within a cycle is a first-order estimate of charge
  over capacitance (Specification, Supply decoupling), with no package or
  transient model. In release 1.2 it meets 54 mV on each rail as a whole
  but not in the south and north halves of the central column.
* No fix has been made with the spare cells.
* No silicon exists. Every figure comes from the runs recorded in the
  repository.
