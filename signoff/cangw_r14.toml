include = "signoff/cangw.limits.toml"
name = "cangw_r14"
design = "eco/r14_design.json"

# release 1.4's own build folder; its final layout is that of the second
# round of the timing ECO on the routed layout, in a folder of its own
[vars]
build = "build/r14"
layout = "build/r14/eco2"

[files]
synth = "$build/synth/cangw.v"
def = "$layout/stages/6_final.def"
gds = "$layout/stages/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Supplies are fed at the centres of their TopMetal2 tap pins alone, as the
# chip grid joins them there. The layout's own check compares these points
# with its pins.
[power]
sources.VDD_SW = [["TopMetal2", 446.08, 1764.15], ["TopMetal2", 896.08, 3.0], ["TopMetal2", 1296.08, 1764.15], ["TopMetal2", 1746.08, 3.0], ["TopMetal2", 2196.08, 1764.15]]
sources.VDD_AON = [["TopMetal2", 321.08, 3.0], ["TopMetal2", 971.08, 3.0], ["TopMetal2", 1671.08, 3.0], ["TopMetal2", 2321.08, 3.0]]
sources.VSS = [["TopMetal2", 330.08, 3.0], ["TopMetal2", 430.08, 1764.15], ["TopMetal2", 910.08, 3.0], ["TopMetal2", 980.08, 3.0], ["TopMetal2", 1280.08, 1764.15], ["TopMetal2", 1680.08, 3.0], ["TopMetal2", 1760.08, 3.0], ["TopMetal2", 2180.08, 1764.15], ["TopMetal2", 2330.08, 3.0]]

# The kit's extra rules run on one core and take over an hour on this die;
# the main rules run in full.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ports in the modes that the locked budgets leave out
[[timing.port]]
name = ["host_in_*", "host_out_*"]
modes = ["sleep", "shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["can_tx*"]
modes = ["sleep", "shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan ports: a quarter of their clock's period
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_aon_in", "scan_aon_out"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[crossing]]
scheme = "synchroniser"
from = ["can_rx"]
reason = "transceiver pins without a clock, each taken by a two-stage synchronizer in clk, and can_rx[1:0] also in ring_clk for the wake detector"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "load-switch status without a clock, synchronized in ring_clk by the sequencer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "sleep"]
reason = "each reset passes a two-stage reset synchronizer in its own clock, which asserts and releases the domain's reset on a clock edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that the resets are held by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_ring.reg_req", "u_regs.reg_ack"]
gated_by = ["u_aon.u_seq.iso_in_q"]
reason = "register ring handshake: the request from ring_clk and the acknowledge from clk, each a level held until answered; the acknowledge passes its clamp"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_ring.reg_write", "u_aon.u_ring.reg_addr", "u_aon.u_ring.reg_wdata", "u_regs.reg_err", "u_regs.reg_rdata"]
reason = "register ring handshake: the access fields are set a ring_clk cycle before the request rises and held until the response has been sent, two ring_clk edges into a ring reset, and the read data load with the acknowledge and are cleared by the sequencer's reset alone, so each is stable for more than the 7.5 ns bound at every edge at which the other side can take it"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_seq.quiesce_q", "u_aon.u_seq.rst_q", "u_aon.u_seq.stop_q", "u_regs.sw_idle", "u_regs.sw_ready"]
reason = "the sequencer's requests into clk and the switched domain's status back into ring_clk, each a level held until answered, taken by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_seq.iso_q"]
to = ["u_regs.u_iso_sync.stage1"]
reason = "the switched domain sees the isolation release through its own synchronizer before it raises its stream controls"

[[crossing]]
scheme = "other"
from = ["u_aon.u_seq.iso_q"]
reason = "isolation reaches the ports only through the clamps; the streams are stopped before it changes (Interface, Power sequencer), and can_tx goes to a transceiver that takes it without a clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_aon_in", "scan_aon_out"]
stage = "layout"
reason = "the scan chains are stitched after the first placement, ahead of the RTL's tail flop of each chain"

# Release 1.4 is a new layout of release 1.3's design with its faults
# mended, which changed no port. Its ports, pins, pin order and outline must
# stay those of release 1.3, which are release 1.0's. Pins are placed in the
# placement stage, so release 1.0's placed layout gives them, without its
# later stages.
[frozen]
start = "build/flow/stages/3_place.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 takes the place of release 1.3 in the chip, so it keeps release 1.3's ports, pins and outline, which are those of release 1.0"

# Release 1.4's own target: release 1.3's power at the peak workload at the
# slow corner, with the spare and decap cells in (Specification, Power of
# release 1.3).
[[goal]]
figure = "power_mw"
max = 33.9
