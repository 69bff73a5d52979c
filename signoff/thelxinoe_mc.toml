# The bumps' feed points are written by scripts/bump_sources.tcl into their own file
include = ["signoff/thelxinoe_mc.limits.toml", "signoff/thelxinoe_mc.bumps.toml"]
design = "design.json"
# About 100,000 cells a partition and 122,000 placed instances at the top
patience = 4

[files]
synth = "build/flow_top/results/asap7/thelxinoe_mc/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/thelxinoe_mc/base/6_final.odb"
gds = "build/flow_top/results/asap7/thelxinoe_mc/base/6_final.gds"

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
gds = "build/flow_ch/results/asap7/mc_channel/base/6_final.gds"
lib = { slow = "build/flow_top/views/mc_channel_slow.lib", typical = "build/flow_top/views/mc_channel_typical.lib", fast = "build/flow_top/views/mc_channel_fast.lib" }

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
scheme = "other"
from = ["mc_rst_n", "hresetn"]
modes = ["shift"]
reason = "outside resets, held inactive by the tester while the chains shift"
