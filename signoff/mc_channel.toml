include = "signoff/mc_channel.limits.toml"
design = "designs/mc_channel.json"
# About 100,000 cells a partition and 122,000 placed instances at the top
patience = 4

[files]
synth = "build/flow_ch/results/asap7/mc_channel/base/1_2_yosys.v"
odb = "build/flow_ch/results/asap7/mc_channel/eco/6_final.odb"
gds = "build/flow_ch/results/asap7/mc_channel/eco/6_final.gds"

# MACROS
# The partition holds no RAM. Its bench is the top's, which instantiates both.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["dfi_rddata_w0[73]", "dfi_rddata_w0[74]", "dfi_rddata_w0[75]", "dfi_rddata_w0[76]", "dfi_rddata_w0[77]", "dfi_rddata_w0[78]", "dfi_rddata_w0[79]", "dfi_rddata_w0[153]", "dfi_rddata_w0[154]", "dfi_rddata_w0[155]", "dfi_rddata_w0[156]", "dfi_rddata_w0[157]", "dfi_rddata_w0[158]", "dfi_rddata_w0[159]", "dfi_rddata_w1[73]", "dfi_rddata_w1[74]", "dfi_rddata_w1[75]", "dfi_rddata_w1[76]", "dfi_rddata_w1[77]", "dfi_rddata_w1[78]", "dfi_rddata_w1[79]", "dfi_rddata_w1[153]", "dfi_rddata_w1[154]", "dfi_rddata_w1[155]", "dfi_rddata_w1[156]", "dfi_rddata_w1[157]", "dfi_rddata_w1[158]", "dfi_rddata_w1[159]"]
reason = "spare lanes 39:33 of each odd beat of both subchannels, which are written as zero and ignored on reads (Interface, DRAM data layout)"

[[mode]]
name = "func"
sdc = ["constraints/mc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mc_channel.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.51]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "own_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "wbf_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "oev_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "ch_rst_n"
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# POWER
# Activity of the first channel in the top's workload run
[power]
mode = "func"
workload = "test=workload"
