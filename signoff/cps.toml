include = "signoff/cps.limits.toml"
design = "design.json"

# the build folder; a trial database is judged with -D build=FOLDER
[vars]
build = "build/cps"

[files]
synth = "$build/synth/cps.v"
def = "$build/final/cps.def"
gds = "$build/final/cps.gds"

[[mode]]
name = "func"
sdc = ["constraints/cps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cps_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arsize", "m_axi_awburst", "m_axi_awsize", "rsp_data[40]", "rsp_data[41]", "rsp_data[42]", "rsp_data[43]", "rsp_data[44]", "rsp_data[45]", "rsp_data[46]", "rsp_data[47]", "rsp_data[48]", "rsp_data[49]", "rsp_data[50]", "rsp_data[51]", "rsp_data[52]", "rsp_data[53]", "rsp_data[54]", "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]", "rsp_data[59]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]"]
reason = "bursts are always INCR of 32-byte beats, and response bits 63:40 are reserved as zero"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode every flip-flop takes its scan input, so the reset synchronizers only shift chain data"

[power]
mode = "func"
workload = "test=workload"
