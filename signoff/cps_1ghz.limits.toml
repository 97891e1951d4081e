# compressed page store slice, 1 GHz grade, flat block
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
max_delay_ns = 1.0

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

# clocks, scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets keep the neighbors' share of the period: 50%, 45%, 40%
# AXI4 master, south edge
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite, west edge, on clk_reg
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# north edge (command, response, page streams) and every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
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

# macro power estimates of the 850 MHz grade scaled to 1 GHz; the models
# carry none
[power.macro_mw]
fakeram7_64x256 = 7.06
fakeram_256x128 = 5.88
fakeram7_256x256 = 9.41
fakeram_256x64 = 3.53
fakeram7_256x32 = 2.35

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

# the outline of release 1.x, kept so that the chip takes either grade
[[goal]]
figure = "die_area_um2"
min = 46090
max = 46093

# eight-sector pages, the bound that the AXI4 port's beats set
[[goal]]
figure = "bench_full_page_cycles"
max = 136

# release 2.1, power and area recovery: release 2.0 drew 107.0 mW at TT in
# the workload and placed 15,947 um2 of standard cells; spare cells count
[[goal]]
figure = "power_mw"
max = 94.0

[[goal]]
figure = "cell_area_um2"
max = 15600
