include = "signoff/cangw.limits.toml"
name = "cangw_eco1"
design = "eco/design.json"

# the ECO's build folder, which make fills from release 1.0's final layout
[vars]
build = "build/eco1"

[files]
synth = "$build/synth/cangw.v"
def = "$build/stages/6_final.def"
gds = "$build/stages/6_final.gds"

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
reason = "register ring handshake: access fields and read data held stable while the synchronized request or acknowledge is up"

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

# Release 1.0's final layout as make rebuilds it. The cells under except are
# the 882 that the edits remove, as make eco1-edits lists them in
# build/eco1/edits.json: the gates that the changed cones leave without
# loads, and the filter's pending-cancel registers and their clock gate.
[frozen]
start = "build/flow/stages/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the removed cells are the dead gates of the changed cones and the filter's pending-cancel registers, which the fix takes out"
except = [
  'u_filter.cancel_q\[0\]$_DFF_PN0_',
  'u_filter.cancel_q\[10\]$_DFF_PN0_',
  'u_filter.cancel_q\[11\]$_DFF_PN0_',
  'u_filter.cancel_q\[12\]$_DFF_PN0_',
  'u_filter.cancel_q\[13\]$_DFF_PN0_',
  'u_filter.cancel_q\[14\]$_DFF_PN0_',
  'u_filter.cancel_q\[15\]$_DFF_PN0_',
  'u_filter.cancel_q\[16\]$_DFF_PN0_',
  'u_filter.cancel_q\[1\]$_DFF_PN0_',
  'u_filter.cancel_q\[2\]$_DFF_PN0_',
  'u_filter.cancel_q\[3\]$_DFF_PN0_',
  'u_filter.cancel_q\[4\]$_DFF_PN0_',
  'u_filter.cancel_q\[5\]$_DFF_PN0_',
  'u_filter.cancel_q\[6\]$_DFF_PN0_',
  'u_filter.cancel_q\[7\]$_DFF_PN0_',
  'u_filter.cancel_q\[8\]$_DFF_PN0_',
  'u_filter.cancel_q\[9\]$_DFF_PN0_',
  'u_filter.ev_cancel_q$_DFF_PN0_',
  'u_filter.u_gate_cancel.u_cell',
  'clkbuf_leaf_26_clk',
  '_086871_',
  '_070982_',
  '_070742_',
  '_070981_',
  '_131471_',
  '_079567_',
  'clkbuf_leaf_4__001324_',
  '_131469_',
  '_131467_',
  'clkbuf_leaf_2__001324_',
  '_131465_',
  'clkbuf_leaf_1__001324_',
  '_129118_',
  '_129116_',
  '_131463_',
  '_131461_',
  '_131458_',
  '_131485_',
  '_079653_',
  '_070980_',
  'clkbuf_leaf_3__001324_',
  '_131483_',
  '_079641_',
  '_079629_',
  'clkbuf_leaf_0__001324_',
  'clkbuf_0__001324_',
  '_131481_',
  '_079628_',
  '_070741_',
  '_131479_',
  '_079616_',
  '_079615_',
  '_131477_',
  '_079603_',
  '_070740_',
  '_131475_',
  '_079591_',
  '_079590_',
  '_131473_',
  '_070979_',
  '_070978_',
  '_070738_',
  '_070977_',
  '_070737_',
  '_070976_',
  '_070975_',
  '_070974_',
  '_070973_',
  '_070971_',
  '_070736_',
  '_070970_',
  '_070739_',
  '_116288_',
  'remap35128',
  'remap35127',
  '_116285_',
  '_094254_',
  '_094490_',
  '_116284_',
  '_116283_',
  '_116282_',
  '_116281_',
  '_116280_',
  '_108060_',
  '_094489_',
  '_116279_',
  '_116278_',
  '_116269_',
  '_116277_',
  '_116276_',
  '_116275_',
  '_116260_',
  '_116274_',
  '_116273_',
  '_116271_',
  '_107833_',
  '_107752_',
  '_107751_',
  '_094259_',
  '_094258_',
  '_094191_',
  '_116270_',
  '_116272_',
  'remap31120',
  '_116267_',
  '_116266_',
  '_116264_',
  '_116263_',
  '_116251_',
  '_116262_',
  '_116261_',
  '_115897_',
  '_116258_',
  '_116257_',
  '_115901_',
  '_116256_',
  '_116255_',
  '_116253_',
  '_116252_',
  '_108058_',
  '_107836_',
  '_107835_',
  '_107834_',
  '_094266_',
  '_107741_',
  '_107740_',
  '_107830_',
  '_107832_',
  '_107831_',
  '_108059_',
  '_107811_',
  '_107770_',
  '_116254_',
  '_116259_',
  '_115902_',
  '_115900_',
  '_116265_',
  '_115904_',
  '_130993_',
  '_130992_',
  '_108665_',
  '_108664_',
  '_130990_',
  '_108663_',
  '_130989_',
  '_108661_',
  '_102030_',
  '_102025_',
  '_116999_',
  '_108662_',
  '_108660_',
  '_101988_',
  '_113703_',
  '_108729_',
  '_113851_',
  '_113850_',
  '_108718_',
  '_108717_',
  '_102024_',
  '_131006_',
  '_131005_',
  '_108671_',
  '_108670_',
  '_131003_',
  '_108669_',
  '_131002_',
  '_108667_',
  '_116998_',
  '_108668_',
  '_108666_',
  '_101989_',
  '_113702_',
  '_108728_',
  '_113849_',
  '_113848_',
  '_108715_',
  '_108714_',
  '_131012_',
  '_131011_',
  '_102054_',
  '_102053_',
  '_131009_',
  '_102052_',
  '_131008_',
  '_102050_',
  '_094932_',
  '_116997_',
  '_102051_',
  '_102049_',
  '_094898_',
  '_113701_',
  '_102105_',
  '_113847_',
  '_113846_',
  '_102100_',
  '_102099_',
  'remap31034',
  '_131017_',
  '_102059_',
  '_102058_',
  '_131015_',
  '_108606_',
  '_131014_',
  '_102056_',
  '_102055_',
  '_094943_',
  '_116996_',
  '_102057_',
  '_094899_',
  '_113700_',
  'fanout36600',
  '_102104_',
  '_113845_',
  '_113844_',
  '_102097_',
  '_102096_',
  '_131023_',
  '_131022_',
  '_113678_',
  '_108675_',
  '_134182_',
  '_132383_',
  '_131020_',
  '_108673_',
  '_102066_',
  '_116995_',
  '_108674_',
  '_108672_',
  '_101990_',
  '_113699_',
  '_108727_',
  '_113843_',
  '_113842_',
  'rebuffer34429',
  '_113836_',
  '_113835_',
  '_131000_',
  '_130999_',
  '_102038_',
  '_102037_',
  '_130997_',
  '_130996_',
  '_130995_',
  '_102035_',
  '_094923_',
  '_094918_',
  '_116994_',
  '_102036_',
  '_102034_',
  '_094897_',
  '_113698_',
  '_102103_',
  '_113841_',
  '_113840_',
  '_102094_',
  '_102093_',
  '_094917_',
  '_131032_',
  '_131031_',
  '_108686_',
  '_108685_',
  '_131029_',
  '_108684_',
  '_131028_',
  '_108682_',
  '_102084_',
  '_116993_',
  '_108683_',
  '_108681_',
  '_101992_',
  '_113697_',
  '_108726_',
  '_113839_',
  '_113838_',
  '_108712_',
  '_108711_',
  '_134184_',
  '_132384_',
  '_108680_',
  '_108679_',
  '_134183_',
  '_132385_',
  '_131025_',
  '_108677_',
  '_102074_',
  '_116992_',
  '_108678_',
  '_108676_',
  '_101991_',
  'rebuffer14692',
  '_113696_',
  'rebuffer29717',
  '_108725_',
  '_117001_',
  '_113837_',
  'rebuffer34430',
  '_108709_',
  '_108708_',
  '_107943_',
  '_111189_',
  '_111188_',
  '_111187_',
  '_111186_',
  '_111185_',
  '_111184_',
  '_111183_',
  '_111182_',
  '_115166_',
  '_111009_',
  '_111119_',
  '_111118_',
  '_111117_',
  '_111116_',
  '_111115_',
  '_111114_',
  '_111113_',
  '_111112_',
  '_111111_',
  '_111110_',
  '_111109_',
  '_111108_',
  '_111107_',
  '_111106_',
  '_111105_',
  '_111104_',
  'rebuffer26960',
  '_111143_',
  '_111142_',
  '_111141_',
  '_111140_',
  '_111139_',
  '_111138_',
  '_111137_',
  '_111136_',
  'rebuffer26959',
  '_111135_',
  '_111134_',
  '_111133_',
  '_111132_',
  '_111131_',
  '_111130_',
  '_111129_',
  '_111128_',
  '_111127_',
  '_111126_',
  '_111103_',
  '_111102_',
  '_111125_',
  '_111124_',
  '_111123_',
  '_111122_',
  '_104692_',
  'rebuffer17164',
  '_104690_',
  '_111422_',
  '_111421_',
  '_111420_',
  '_111419_',
  '_111418_',
  '_111417_',
  '_111416_',
  '_111415_',
  '_111414_',
  '_111413_',
  '_111412_',
  '_111411_',
  '_111410_',
  '_111409_',
  'rebuffer34422',
  'rebuffer6916',
  'rebuffer17159',
  '_104680_',
  '_111121_',
  '_111120_',
  '_111101_',
  '_111100_',
  'rebuffer6920',
  'rebuffer6918',
  '_104684_',
  '_113135_',
  '_111037_',
  '_111036_',
  '_111035_',
  '_111034_',
  '_109847_',
  '_109846_',
  '_111033_',
  '_111032_',
  '_111031_',
  '_111030_',
  '_107497_',
  '_107496_',
  '_107495_',
  '_111083_',
  '_111082_',
  '_111081_',
  '_107494_',
  '_107493_',
  '_111029_',
  '_111028_',
  '_107492_',
  '_107491_',
  '_111080_',
  '_107490_',
  '_107489_',
  '_107488_',
  '_111341_',
  '_111340_',
  '_111339_',
  '_111338_',
  '_111337_',
  'remap30717',
  '_111335_',
  '_111334_',
  '_111333_',
  '_111332_',
  '_111027_',
  '_111026_',
  '_111331_',
  '_111330_',
  'rebuffer17342',
  'rebuffer17341',
  '_111329_',
  '_111328_',
  '_111079_',
  '_111078_',
  '_111077_',
  '_111076_',
  '_111075_',
  '_111074_',
  '_111073_',
  '_111072_',
  '_111071_',
  '_111070_',
  'rebuffer29710',
  '_111069_',
  '_111068_',
  'rebuffer29712',
  '_111067_',
  '_111066_',
  'rebuffer29711',
  '_111065_',
  '_111064_',
  '_111025_',
  '_111024_',
  '_111063_',
  '_111062_',
  '_111061_',
  '_111060_',
  '_111059_',
  '_111058_',
  '_111057_',
  '_111056_',
  '_111327_',
  '_111326_',
  'rebuffer25474',
  '_111325_',
  '_111324_',
  '_111323_',
  '_111322_',
  '_111321_',
  '_111320_',
  '_111319_',
  '_111318_',
  '_107466_',
  '_111317_',
  '_111316_',
  '_111023_',
  '_111022_',
  '_111315_',
  '_111314_',
  '_107467_',
  '_111055_',
  '_111054_',
  'rebuffer17349',
  'rebuffer17085',
  '_111053_',
  '_111052_',
  '_111051_',
  '_111050_',
  '_111049_',
  '_111048_',
  '_111047_',
  '_111046_',
  '_111045_',
  '_111044_',
  '_111043_',
  '_111042_',
  '_111041_',
  '_111040_',
  'rebuffer17350',
  'rebuffer25473',
  'rebuffer17353',
  'rebuffer17346',
  '_111039_',
  '_111038_',
  'rebuffer31452',
  '_107473_',
  '_107472_',
  '_111021_',
  '_111020_',
  'rebuffer17347',
  'rebuffer17343',
  'rebuffer17340',
  'rebuffer17339',
  'rebuffer17338',
  'rebuffer17352',
  '_107465_',
  '_130269_',
  '_130268_',
  '_090479_',
  '_090478_',
  '_130266_',
  '_130265_',
  '_130264_',
  '_082770_',
  '_090476_',
  '_082776_',
  '_105331_',
  '_090477_',
  '_090475_',
  '_090474_',
  '_105330_',
  '_090926_',
  '_111453_',
  '_111452_',
  '_100177_',
  '_100176_',
  '_082769_',
  '_132273_',
  '_132272_',
  '_091896_',
  '_091895_',
  '_132270_',
  '_132269_',
  '_132268_',
  '_091890_',
  '_091889_',
  '_111441_',
  '_091891_',
  '_091888_',
  '_083460_',
  '_105329_',
  '_100184_',
  '_111451_',
  '_111450_',
  '_100175_',
  '_100174_',
  '_130276_',
  '_130275_',
  '_090485_',
  '_090484_',
  '_130273_',
  '_130272_',
  '_130271_',
  '_104693_',
  '_090483_',
  '_111218_',
  '_104694_',
  '_098882_',
  '_090481_',
  '_105328_',
  '_090925_',
  '_111449_',
  '_111448_',
  '_098827_',
  '_098826_',
  '_132280_',
  '_132279_',
  '_091911_',
  '_091910_',
  '_132277_',
  '_132276_',
  '_132275_',
  '_091905_',
  '_091904_',
  '_105598_',
  '_091906_',
  '_091903_',
  '_083463_',
  '_105597_',
  '_100183_',
  '_111447_',
  '_111446_',
  '_100172_',
  '_100171_',
  '_130284_',
  '_130283_',
  '_130282_',
  '_098302_',
  '_091913_',
  '_130280_',
  '_130279_',
  '_130278_',
  '_098301_',
  '_090482_',
  '_082794_',
  '_105327_',
  '_090486_',
  '_105326_',
  '_090924_',
  '_111445_',
  '_111444_',
  '_100169_',
  '_100168_',
  '_132266_',
  '_132265_',
  '_091881_',
  '_091880_',
  '_083459_',
  '_132263_',
  '_132262_',
  '_132261_',
  '_091868_',
  '_091875_',
  '_091874_',
  '_105596_',
  '_091876_',
  '_091873_',
  '_105595_',
  'rebuffer16582',
  '_111443_',
  '_111442_',
  'rebuffer16776',
  '_100166_',
  '_100165_',
  '_091867_',
  '_130297_',
  '_130296_',
  '_110937_',
  '_105365_',
  '_130294_',
  '_098316_',
  '_130293_',
  '_098304_',
  '_098312_',
  '_098311_',
  '_105325_',
  '_098313_',
  '_098310_',
  '_098309_',
  '_083457_',
  '_105324_',
  '_105259_',
  '_111222_',
  '_111221_',
  '_105253_',
  '_105252_',
  '_098303_',
  '_130291_',
  '_130290_',
  '_090502_',
  '_090501_',
  '_130288_',
  '_130287_',
  '_130286_',
  '_090496_',
  '_090495_',
  '_105323_',
  '_090497_',
  '_090494_',
  '_090493_',
  '_105322_',
  '_098850_',
  '_111220_',
  '_111219_',
  'rebuffer29332',
  '_098825_',
  '_098824_',
  '_111217_',
  '_104479_',
  '_105319_',
  '_105318_',
  '_105317_',
  '_105316_',
  '_105315_',
  '_105314_',
  '_105313_',
  '_105312_',
  '_105333_',
  '_105332_',
  '_105186_',
  '_105185_',
  '_105184_',
  '_105183_',
  '_105182_',
  '_105181_',
  '_105180_',
  '_105179_',
  '_098772_',
  '_098771_',
  '_098770_',
  '_098769_',
  '_098768_',
  '_098767_',
  '_098766_',
  '_098765_',
  '_105210_',
  '_105209_',
  'rebuffer16585',
  '_105208_',
  '_105207_',
  '_105206_',
  '_105205_',
  '_105204_',
  '_105203_',
  '_105202_',
  '_105201_',
  '_105200_',
  '_105199_',
  '_105198_',
  '_105197_',
  '_105196_',
  '_105195_',
  '_105194_',
  '_105193_',
  '_098764_',
  '_098763_',
  '_105192_',
  '_105191_',
  '_105190_',
  '_105189_',
  '_105540_',
  '_105539_',
  '_105538_',
  '_105537_',
  '_105536_',
  '_105535_',
  '_105534_',
  '_105533_',
  '_105532_',
  '_105531_',
  '_105530_',
  '_105529_',
  '_105528_',
  '_105527_',
  'rebuffer16592',
  'rebuffer16589',
  'rebuffer25447',
  'rebuffer16588',
  '_105188_',
  '_105187_',
  'rebuffer16583',
  '_098762_',
  '_098761_',
  'rebuffer16584',
  'rebuffer16581',
  'rebuffer25448',
  'rebuffer16586',
  'remap30436',
  '_105257_',
  '_105255_',
  '_098321_',
  '_082837_',
  '_082836_',
  '_082835_',
  '_098320_',
  '_111216_',
  '_105044_',
  '_105043_',
  '_105042_',
  '_105041_',
  '_109851_',
  '_109850_',
  '_109849_',
  '_109848_',
  '_105040_',
  '_105039_',
  '_112381_',
  '_112380_',
  '_112379_',
  '_105089_',
  '_105088_',
  '_105087_',
  '_112378_',
  '_112377_',
  '_105038_',
  '_105037_',
  '_112376_',
  '_112375_',
  '_105086_',
  '_112374_',
  '_112373_',
  '_112372_',
  'rebuffer29676',
  '_111369_',
  '_111368_',
  '_111367_',
  '_111366_',
  '_111365_',
  '_111364_',
  '_111363_',
  '_111362_',
  '_111361_',
  '_111360_',
  'rebuffer25471',
  '_105036_',
  '_105035_',
  '_111359_',
  '_111358_',
  '_111357_',
  '_111356_',
  '_105085_',
  '_105084_',
  '_105083_',
  '_105082_',
  '_105081_',
  '_105080_',
  '_105079_',
  '_105078_',
  '_105077_',
  '_105076_',
  '_105075_',
  '_105074_',
  '_105073_',
  '_105072_',
  '_105071_',
  '_105070_',
  '_105034_',
  '_105033_',
  'rebuffer31450',
  '_105069_',
  '_105068_',
  '_105067_',
  '_105066_',
  '_105065_',
  '_105064_',
  '_105063_',
  '_105062_',
  '_111355_',
  '_111354_',
  '_111353_',
  '_111352_',
  '_111351_',
  '_111350_',
  '_111349_',
  '_111348_',
  '_111347_',
  '_111346_',
  '_111345_',
  '_111344_',
  '_105032_',
  '_105031_',
  '_111343_',
  '_111342_',
  'rebuffer16785',
  'rebuffer16782',
  'rebuffer29677',
  '_105061_',
  '_105060_',
  '_105059_',
  '_105058_',
  '_105057_',
  '_105056_',
  '_105055_',
  '_105028_',
  '_105054_',
  '_105053_',
  '_105052_',
  '_105051_',
  'rebuffer29681',
  'rebuffer31437',
  '_105050_',
  '_105049_',
  '_105048_',
  '_105047_',
  'rebuffer29680',
  'rebuffer16781',
  'rebuffer29685',
  'rebuffer31435',
  '_105046_',
  '_105045_',
  'rebuffer29679',
  '_105030_',
  '_105029_',
  'rebuffer16783',
  'rebuffer16774',
  'rebuffer31438',
  'rebuffer31436',
  'rebuffer16771',
  '_105008_',
  '_098297_'
]

# The RTL fix taken out of the patched copy must fail the testbench.
[[fault]]
name = "eco1_without_fix"
build = "cp rtl/*.sv build/eco1/src/rtl/"
fails = "bench"

# Sizes of the ECO. The patch's resynthesized cones give 1,153 new cells and
# leave 882 released cells without loads. Repair of the new logic before
# routing and on the routed wires adds about 380 buffers and resizes none of
# the released cells, which also keep their places.
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every net whose pins change (about 2,500) loses its wires, and the router
# rips up some of their neighbours.
[[goal]]
figure = "nets_rerouted"
max = 6000
