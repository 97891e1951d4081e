include = "signoff/cps_1ghz.limits.toml"
design = "design.json"

# the timing audit of the func mode at SS takes about 55 minutes alone, and
# ran past the 60 minutes of patience 3 with a second sign-off beside it
patience = 4

# release 3.0, the 2:1 outline; the build folder, where a trial database
# is judged with -D build=FOLDER
[vars]
build = "build/cps_2to1"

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
# feed points of the plan's bumps, printed by scripts/power_sources.py from
# the floorplan's DEF
sources.VDD = [["M9", 32.96, 17.000], ["M9", 32.96, 25.000], ["M9", 32.96, 33.000], ["M9", 26.56, 17.000], ["M9", 26.56, 25.000], ["M9", 26.56, 33.000], ["M9", 20.16, 17.000], ["M9", 20.16, 25.000], ["M9", 20.16, 33.000], ["M9", 32.96, 67.000], ["M9", 32.96, 75.000], ["M9", 32.96, 83.000], ["M9", 26.56, 67.000], ["M9", 26.56, 75.000], ["M9", 26.56, 83.000], ["M9", 20.16, 67.000], ["M9", 20.16, 75.000], ["M9", 20.16, 83.000], ["M9", 32.96, 117.000], ["M9", 32.96, 125.000], ["M9", 32.96, 133.000], ["M9", 26.56, 117.000], ["M9", 26.56, 125.000], ["M9", 26.56, 133.000], ["M9", 20.16, 117.000], ["M9", 20.16, 125.000], ["M9", 20.16, 133.000], ["M9", 77.76, 17.000], ["M9", 77.76, 25.000], ["M9", 77.76, 33.000], ["M9", 71.36, 17.000], ["M9", 71.36, 25.000], ["M9", 71.36, 33.000], ["M9", 77.76, 67.000], ["M9", 77.76, 75.000], ["M9", 77.76, 83.000], ["M9", 71.36, 67.000], ["M9", 71.36, 75.000], ["M9", 71.36, 83.000], ["M9", 77.76, 117.000], ["M9", 77.76, 125.000], ["M9", 77.76, 133.000], ["M9", 71.36, 117.000], ["M9", 71.36, 125.000], ["M9", 71.36, 133.000], ["M9", 128.96, 17.000], ["M9", 128.96, 25.000], ["M9", 128.96, 33.000], ["M9", 122.56, 17.000], ["M9", 122.56, 25.000], ["M9", 122.56, 33.000], ["M9", 116.16, 17.000], ["M9", 116.16, 25.000], ["M9", 116.16, 33.000], ["M9", 128.96, 67.000], ["M9", 128.96, 75.000], ["M9", 128.96, 83.000], ["M9", 122.56, 67.000], ["M9", 122.56, 75.000], ["M9", 122.56, 83.000], ["M9", 116.16, 67.000], ["M9", 116.16, 75.000], ["M9", 116.16, 83.000], ["M9", 128.96, 117.000], ["M9", 128.96, 125.000], ["M9", 128.96, 133.000], ["M9", 122.56, 117.000], ["M9", 122.56, 125.000], ["M9", 122.56, 133.000], ["M9", 116.16, 117.000], ["M9", 116.16, 125.000], ["M9", 116.16, 133.000], ["M9", 180.16, 17.000], ["M9", 180.16, 25.000], ["M9", 180.16, 33.000], ["M9", 173.76, 17.000], ["M9", 173.76, 25.000], ["M9", 173.76, 33.000], ["M9", 167.36, 17.000], ["M9", 167.36, 25.000], ["M9", 167.36, 33.000], ["M9", 180.16, 67.000], ["M9", 180.16, 75.000], ["M9", 180.16, 83.000], ["M9", 173.76, 67.000], ["M9", 173.76, 75.000], ["M9", 173.76, 83.000], ["M9", 167.36, 67.000], ["M9", 167.36, 75.000], ["M9", 167.36, 83.000], ["M9", 180.16, 117.000], ["M9", 180.16, 125.000], ["M9", 180.16, 133.000], ["M9", 173.76, 117.000], ["M9", 173.76, 125.000], ["M9", 173.76, 133.000], ["M9", 167.36, 117.000], ["M9", 167.36, 125.000], ["M9", 167.36, 133.000], ["M9", 231.36, 17.000], ["M9", 231.36, 25.000], ["M9", 231.36, 33.000], ["M9", 224.96, 17.000], ["M9", 224.96, 25.000], ["M9", 224.96, 33.000], ["M9", 218.56, 17.000], ["M9", 218.56, 25.000], ["M9", 218.56, 33.000], ["M9", 231.36, 67.000], ["M9", 231.36, 75.000], ["M9", 231.36, 83.000], ["M9", 224.96, 67.000], ["M9", 224.96, 75.000], ["M9", 224.96, 83.000], ["M9", 218.56, 67.000], ["M9", 218.56, 75.000], ["M9", 218.56, 83.000], ["M9", 231.36, 117.000], ["M9", 231.36, 125.000], ["M9", 231.36, 133.000], ["M9", 224.96, 117.000], ["M9", 224.96, 125.000], ["M9", 224.96, 133.000], ["M9", 218.56, 117.000], ["M9", 218.56, 125.000], ["M9", 218.56, 133.000], ["M9", 282.56, 17.000], ["M9", 282.56, 25.000], ["M9", 282.56, 33.000], ["M9", 276.16, 17.000], ["M9", 276.16, 25.000], ["M9", 276.16, 33.000], ["M9", 269.76, 17.000], ["M9", 269.76, 25.000], ["M9", 269.76, 33.000], ["M9", 282.56, 67.000], ["M9", 282.56, 75.000], ["M9", 282.56, 83.000], ["M9", 276.16, 67.000], ["M9", 276.16, 75.000], ["M9", 276.16, 83.000], ["M9", 269.76, 67.000], ["M9", 269.76, 75.000], ["M9", 269.76, 83.000], ["M9", 282.56, 117.000], ["M9", 282.56, 125.000], ["M9", 282.56, 133.000], ["M9", 276.16, 117.000], ["M9", 276.16, 125.000], ["M9", 276.16, 133.000], ["M9", 269.76, 117.000], ["M9", 269.76, 125.000], ["M9", 269.76, 133.000]]
sources.VSS = [["M9", 55.36, 42.000], ["M9", 55.36, 50.000], ["M9", 55.36, 58.000], ["M9", 48.96, 42.000], ["M9", 48.96, 50.000], ["M9", 48.96, 58.000], ["M9", 42.56, 42.000], ["M9", 42.56, 50.000], ["M9", 42.56, 58.000], ["M9", 55.36, 92.000], ["M9", 55.36, 100.000], ["M9", 55.36, 108.000], ["M9", 48.96, 92.000], ["M9", 48.96, 100.000], ["M9", 48.96, 108.000], ["M9", 42.56, 92.000], ["M9", 42.56, 100.000], ["M9", 42.56, 108.000], ["M9", 55.36, 142.000], ["M9", 55.36, 148.589], ["M9", 55.36, 148.589], ["M9", 48.96, 142.000], ["M9", 48.96, 148.589], ["M9", 48.96, 148.589], ["M9", 42.56, 142.000], ["M9", 42.56, 148.589], ["M9", 42.56, 148.589], ["M9", 106.56, 42.000], ["M9", 106.56, 50.000], ["M9", 106.56, 58.000], ["M9", 100.16, 42.000], ["M9", 100.16, 50.000], ["M9", 100.16, 58.000], ["M9", 93.76, 42.000], ["M9", 93.76, 50.000], ["M9", 93.76, 58.000], ["M9", 106.56, 92.000], ["M9", 106.56, 100.000], ["M9", 106.56, 108.000], ["M9", 100.16, 92.000], ["M9", 100.16, 100.000], ["M9", 100.16, 108.000], ["M9", 93.76, 92.000], ["M9", 93.76, 100.000], ["M9", 93.76, 108.000], ["M9", 106.56, 142.000], ["M9", 106.56, 148.589], ["M9", 106.56, 148.589], ["M9", 100.16, 142.000], ["M9", 100.16, 148.589], ["M9", 100.16, 148.589], ["M9", 93.76, 142.000], ["M9", 93.76, 148.589], ["M9", 93.76, 148.589], ["M9", 157.76, 42.000], ["M9", 157.76, 50.000], ["M9", 157.76, 58.000], ["M9", 151.36, 42.000], ["M9", 151.36, 50.000], ["M9", 151.36, 58.000], ["M9", 144.96, 42.000], ["M9", 144.96, 50.000], ["M9", 144.96, 58.000], ["M9", 157.76, 92.000], ["M9", 157.76, 100.000], ["M9", 157.76, 108.000], ["M9", 151.36, 92.000], ["M9", 151.36, 100.000], ["M9", 151.36, 108.000], ["M9", 144.96, 92.000], ["M9", 144.96, 100.000], ["M9", 144.96, 108.000], ["M9", 157.76, 142.000], ["M9", 157.76, 148.589], ["M9", 157.76, 148.589], ["M9", 151.36, 142.000], ["M9", 151.36, 148.589], ["M9", 151.36, 148.589], ["M9", 144.96, 142.000], ["M9", 144.96, 148.589], ["M9", 144.96, 148.589], ["M9", 208.96, 42.000], ["M9", 208.96, 50.000], ["M9", 208.96, 58.000], ["M9", 202.56, 42.000], ["M9", 202.56, 50.000], ["M9", 202.56, 58.000], ["M9", 196.16, 42.000], ["M9", 196.16, 50.000], ["M9", 196.16, 58.000], ["M9", 208.96, 92.000], ["M9", 208.96, 100.000], ["M9", 208.96, 108.000], ["M9", 202.56, 92.000], ["M9", 202.56, 100.000], ["M9", 202.56, 108.000], ["M9", 196.16, 92.000], ["M9", 196.16, 100.000], ["M9", 196.16, 108.000], ["M9", 208.96, 142.000], ["M9", 208.96, 148.589], ["M9", 208.96, 148.589], ["M9", 202.56, 142.000], ["M9", 202.56, 148.589], ["M9", 202.56, 148.589], ["M9", 196.16, 142.000], ["M9", 196.16, 148.589], ["M9", 196.16, 148.589], ["M9", 253.76, 42.000], ["M9", 253.76, 50.000], ["M9", 253.76, 58.000], ["M9", 247.36, 42.000], ["M9", 247.36, 50.000], ["M9", 247.36, 58.000], ["M9", 253.76, 92.000], ["M9", 253.76, 100.000], ["M9", 253.76, 108.000], ["M9", 247.36, 92.000], ["M9", 247.36, 100.000], ["M9", 247.36, 108.000], ["M9", 253.76, 142.000], ["M9", 253.76, 148.589], ["M9", 253.76, 148.589], ["M9", 247.36, 142.000], ["M9", 247.36, 148.589], ["M9", 247.36, 148.589], ["M9", 298.56, 42.000], ["M9", 298.56, 50.000], ["M9", 298.56, 58.000], ["M9", 292.16, 42.000], ["M9", 292.16, 50.000], ["M9", 292.16, 58.000], ["M9", 298.56, 92.000], ["M9", 298.56, 100.000], ["M9", 298.56, 108.000], ["M9", 292.16, 92.000], ["M9", 292.16, 100.000], ["M9", 292.16, 108.000], ["M9", 298.56, 142.000], ["M9", 298.56, 148.589], ["M9", 298.56, 148.589], ["M9", 292.16, 142.000], ["M9", 292.16, 148.589], ["M9", 292.16, 148.589]]
