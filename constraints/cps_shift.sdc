# scan shift mode at 100 MHz, times in ps and loads in fF

# clk
create_clock -name clk -period 10000 [get_ports clk]

# scan_mode holds the register clock gate open, so clk_reg is clk itself.
# The generated clock stays on the gate's output pin because the timer
# passes no rising edge through a gate whose test enable is held at 1.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 1 \
  [get_pins u_clock_reset/u_reg_gate/u_icg/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock pin slew: sign-off's 60 ps at the typical corner, scaled to the slow one
set_max_transition 75 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# modes
# scan_en high: every scan flop takes its scan input, so the chains shift
set_case_analysis 1 [get_ports scan_en]
# scan_mode high: the register clock gate stays open for the shift
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation; the SRAMs have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# every port on clk but the register slave; the clock and the scan
# controls carry no delay, and the resets have their own below
set core_clock [at_mean_arrival clk]
set excluded_ports [get_ports {clk core_rst_n reg_rst_n scan_en scan_mode}]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
  s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set core_inputs [all_inputs]
foreach port [concat $excluded_ports $axil_inputs] {
  set core_inputs [delete_from_list $core_inputs $port]
}
set core_outputs [all_outputs]
foreach port $axil_outputs {
  set core_outputs [delete_from_list $core_outputs $port]
}

# scan data, north, south and west ports
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-Lite slave on clk_reg
set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max 4000 $axil_inputs
set_input_delay {*}$register_clock -min 0 $axil_inputs
set_output_delay {*}$register_clock -max 4000 $axil_outputs
set_output_delay {*}$register_clock -min 0 $axil_outputs

# resets, which start the bound below at the pin
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_clock 0 $reset_inputs
# The resets are asynchronous inputs into two-stage synchronizers, so no
# clock edge applies. The bound of the functional mode is kept so that the
# same wires are judged alike in both modes.
set grade 1ghz
if {[info exists ::env(CPS_GRADE)]} { set grade $::env(CPS_GRADE) }
set reset_bound [dict get {850mhz 1176 1ghz 1000} $grade]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
# A hold check against an asynchronous edge means nothing; the
# synchronizers resolve it.
set_false_path -hold -from $reset_inputs
