# compressed page store slice, flat block
kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-instance estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# asynchronous reset inputs into their synchronizers
max_delay_ns = 1.176

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

# clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4 master, south edge
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite, west edge, on clk_reg
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.06]
output_ns = [0.0, 1.06]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# north edge (command, response, page streams) and every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# macro power estimates at 850 MHz; the models carry none
[power.macro_mw]
fakeram7_64x256 = 6.0
fakeram_256x128 = 5.0
fakeram7_256x256 = 8.0
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0

# one page each way in 128 cycles at 8 lanes, measured by the sustained workload
[[goal]]
figure = "bench_store_page_cycles"
max = 128

[[goal]]
figure = "bench_load_page_cycles"
max = 128

# translation hit to first sector read address
[[goal]]
figure = "bench_hit_cycles"
max = 6

# outline fixed at RTL freeze: 52% starting utilization of the frozen
# netlist (standard cells and SRAMs before scan) in a 4:1 core
[[goal]]
figure = "die_area_um2"
min = 46090
max = 46093
