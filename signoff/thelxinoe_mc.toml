# The bumps' feed points are written by scripts/bump_sources.tcl into their own file
include = ["signoff/thelxinoe_mc.limits.toml", "signoff/thelxinoe_mc.bumps.toml"]
design = "design.json"
# About 100,000 cells a partition and 122,000 placed instances at the top
patience = 4

[files]
synth = "build/flow_top/results/asap7/thelxinoe_mc/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/thelxinoe_mc/eco/6_final.odb"
gds = "build/flow_top/results/asap7/thelxinoe_mc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thelxinoe_mc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thelxinoe_mc.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# The partition enters as the abstract and timing views that the top was built with
[[macro]]
name = "mc_channel"
lef = "build/flow_top/views/mc_channel.lef"
gds = "build/flow_ch/results/asap7/mc_channel/eco/6_final.gds"
lib = { slow = "build/flow_top/views/mc_channel_slow.lib", typical = "build/flow_top/views/mc_channel_typical.lib", fast = "build/flow_top/views/mc_channel_fast.lib" }

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dfi0_address_p0[11]", "dfi0_address_p0[12]", "dfi0_address_p0[13]", "dfi0_address_p0[25]", "dfi0_address_p0[26]", "dfi0_address_p0[27]", "dfi0_address_p1[12]", "dfi0_address_p1[13]", "dfi0_address_p1[26]", "dfi0_address_p1[27]", "dfi0_cs_p1[0]", "dfi0_cs_p1[1]", "dfi0_wrdata_p0[73]", "dfi0_wrdata_p0[74]", "dfi0_wrdata_p0[75]", "dfi0_wrdata_p0[76]", "dfi0_wrdata_p0[77]", "dfi0_wrdata_p0[78]", "dfi0_wrdata_p0[79]", "dfi0_wrdata_p0[153]", "dfi0_wrdata_p0[154]", "dfi0_wrdata_p0[155]", "dfi0_wrdata_p0[156]", "dfi0_wrdata_p0[157]", "dfi0_wrdata_p0[158]", "dfi0_wrdata_p0[159]", "dfi0_wrdata_p1[73]", "dfi0_wrdata_p1[74]", "dfi0_wrdata_p1[75]", "dfi0_wrdata_p1[76]", "dfi0_wrdata_p1[77]", "dfi0_wrdata_p1[78]", "dfi0_wrdata_p1[79]", "dfi0_wrdata_p1[153]", "dfi0_wrdata_p1[154]", "dfi0_wrdata_p1[155]", "dfi0_wrdata_p1[156]", "dfi0_wrdata_p1[157]", "dfi0_wrdata_p1[158]", "dfi0_wrdata_p1[159]", "dfi1_address_p0[11]", "dfi1_address_p0[12]", "dfi1_address_p0[13]", "dfi1_address_p0[25]", "dfi1_address_p0[26]", "dfi1_address_p0[27]", "dfi1_address_p1[12]", "dfi1_address_p1[13]", "dfi1_address_p1[26]", "dfi1_address_p1[27]", "dfi1_cs_p1[0]", "dfi1_cs_p1[1]", "dfi1_wrdata_p0[73]", "dfi1_wrdata_p0[74]", "dfi1_wrdata_p0[75]", "dfi1_wrdata_p0[76]", "dfi1_wrdata_p0[77]", "dfi1_wrdata_p0[78]", "dfi1_wrdata_p0[79]", "dfi1_wrdata_p0[153]", "dfi1_wrdata_p0[154]", "dfi1_wrdata_p0[155]", "dfi1_wrdata_p0[156]", "dfi1_wrdata_p0[157]", "dfi1_wrdata_p0[158]", "dfi1_wrdata_p0[159]", "dfi1_wrdata_p1[73]", "dfi1_wrdata_p1[74]", "dfi1_wrdata_p1[75]", "dfi1_wrdata_p1[76]", "dfi1_wrdata_p1[77]", "dfi1_wrdata_p1[78]", "dfi1_wrdata_p1[79]", "dfi1_wrdata_p1[153]", "dfi1_wrdata_p1[154]", "dfi1_wrdata_p1[155]", "dfi1_wrdata_p1[156]", "dfi1_wrdata_p1[157]", "dfi1_wrdata_p1[158]", "dfi1_wrdata_p1[159]", "dfi2_address_p0[11]", "dfi2_address_p0[12]", "dfi2_address_p0[13]", "dfi2_address_p0[25]", "dfi2_address_p0[26]", "dfi2_address_p0[27]", "dfi2_address_p1[12]", "dfi2_address_p1[13]", "dfi2_address_p1[26]", "dfi2_address_p1[27]", "dfi2_cs_p1[0]", "dfi2_cs_p1[1]", "dfi2_wrdata_p0[73]", "dfi2_wrdata_p0[74]", "dfi2_wrdata_p0[75]", "dfi2_wrdata_p0[76]", "dfi2_wrdata_p0[77]", "dfi2_wrdata_p0[78]", "dfi2_wrdata_p0[79]", "dfi2_wrdata_p0[153]", "dfi2_wrdata_p0[154]", "dfi2_wrdata_p0[155]", "dfi2_wrdata_p0[156]", "dfi2_wrdata_p0[157]", "dfi2_wrdata_p0[158]", "dfi2_wrdata_p0[159]", "dfi2_wrdata_p1[73]", "dfi2_wrdata_p1[74]", "dfi2_wrdata_p1[75]", "dfi2_wrdata_p1[76]", "dfi2_wrdata_p1[77]", "dfi2_wrdata_p1[78]", "dfi2_wrdata_p1[79]", "dfi2_wrdata_p1[153]", "dfi2_wrdata_p1[154]", "dfi2_wrdata_p1[155]", "dfi2_wrdata_p1[156]", "dfi2_wrdata_p1[157]", "dfi2_wrdata_p1[158]", "dfi2_wrdata_p1[159]", "dfi3_address_p0[11]", "dfi3_address_p0[12]", "dfi3_address_p0[13]", "dfi3_address_p0[25]", "dfi3_address_p0[26]", "dfi3_address_p0[27]", "dfi3_address_p1[12]", "dfi3_address_p1[13]", "dfi3_address_p1[26]", "dfi3_address_p1[27]", "dfi3_cs_p1[0]", "dfi3_cs_p1[1]", "dfi3_wrdata_p0[73]", "dfi3_wrdata_p0[74]", "dfi3_wrdata_p0[75]", "dfi3_wrdata_p0[76]", "dfi3_wrdata_p0[77]", "dfi3_wrdata_p0[78]", "dfi3_wrdata_p0[79]", "dfi3_wrdata_p0[153]", "dfi3_wrdata_p0[154]", "dfi3_wrdata_p0[155]", "dfi3_wrdata_p0[156]", "dfi3_wrdata_p0[157]", "dfi3_wrdata_p0[158]", "dfi3_wrdata_p0[159]", "dfi3_wrdata_p1[73]", "dfi3_wrdata_p1[74]", "dfi3_wrdata_p1[75]", "dfi3_wrdata_p1[76]", "dfi3_wrdata_p1[77]", "dfi3_wrdata_p1[78]", "dfi3_wrdata_p1[79]", "dfi3_wrdata_p1[153]", "dfi3_wrdata_p1[154]", "dfi3_wrdata_p1[155]", "dfi3_wrdata_p1[156]", "dfi3_wrdata_p1[157]", "dfi3_wrdata_p1[158]", "dfi3_wrdata_p1[159]"]
reason = "CA[13:11] of a command's first half and CA[13:12] of its second half are always 0, CS_n is held high (deselected) in the second phase, and the spare lanes 39:33 of each odd write beat are written as zero (Interface, Partition boundary)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY both start none, so only htrans[1] decides (AMBA AHB-Lite transfer types)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before placement and the top's chains on scan_in[19:16] are stitched after it"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_cfg_sync.acknowledge", "u_cfg_sync.busy"]
reason = "request and acknowledge of the register handshake between hclk and mc_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_addr", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_cfg_sync.response_data"]
reason = "held by the sending side while its request or acknowledge is up, and sampled once after the synchronized edge"

[[crossing]]
scheme = "reset"
from = ["mc_rst_n", "hresetn"]
modes = ["func"]
reason = "outside resets, released through the reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_ch*.scan_in"]
modes = ["func"]
reason = "the chain inputs only shift while scan_en is high, and this mode holds scan_en low, so each partition's scan flops take their functional inputs"
