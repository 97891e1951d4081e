# functional mode, times in ps and loads in fF

# Period and port budgets of each speed grade. The 1 GHz grade is the
# default; CPS_GRADE=850mhz gives release 1.x's figures.
set grade 1ghz
if {[info exists ::env(CPS_GRADE)]} { set grade $::env(CPS_GRADE) }
set budget [dict get {
  850mhz {period 1176 north 470 axi 590 axil 1060}
  1ghz {period 1000 north 400 axi 500 axil 900}
} $grade]

# clk
create_clock -name clk -period [dict get $budget period] [get_ports clk]

# clk_reg leaves the register clock gate on every other pulse of clk. The
# generated clock sits on the gate's output pin so that the timer follows
# the gate and not the toggle register that enables it.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_reset/u_reg_gate/u_icg/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock pin slew: sign-off's 60 ps at the typical corner, scaled to the slow one
set_max_transition 75 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# modes
# scan_en low: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# scan_mode low: the register clock gate follows its toggle enable
set_case_analysis 0 [get_ports scan_mode]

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

# north edge: commands, responses and page streams
set north_inputs [get_ports {cmd_valid cmd_data[*] rsp_ready pgi_valid pgi_data[*] pgi_last pgo_ready}]
set north_outputs [get_ports {cmd_ready rsp_valid rsp_data[*] pgi_ready pgo_valid pgo_data[*] pgo_last}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max [dict get $budget north] $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max [dict get $budget north] $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# south edge: AXI4 master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]
  m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*]
  m_axi_awburst[*] m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready
  m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*]
  m_axi_rready}]
set_input_delay {*}$core_clock -max [dict get $budget axi] $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max [dict get $budget axi] $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# west edge: register phase and scan data, on clk
set west_core_inputs [get_ports {scan_in[*]}]
set west_core_outputs [get_ports {reg_clk_phase scan_out[*]}]
set_input_delay {*}$core_clock -max [dict get $budget north] $west_core_inputs
set_input_delay {*}$core_clock -min 0 $west_core_inputs
set_output_delay {*}$core_clock -max [dict get $budget north] $west_core_outputs
set_output_delay {*}$core_clock -min 0 $west_core_outputs

# west edge: AXI4-Lite slave on clk_reg
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
  s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
  s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max [dict get $budget axil] $axil_inputs
set_input_delay {*}$register_clock -min 0 $axil_inputs
set_output_delay {*}$register_clock -max [dict get $budget axil] $axil_outputs
set_output_delay {*}$register_clock -min 0 $axil_outputs

# resets, which start the bound below at the pin
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_clock 0 $reset_inputs
# The resets are asserted asynchronously and released through two-stage
# synchronizers, so no clock edge applies. The bound keeps the wire from
# each pin to its synchronizer within one core period.
set_max_delay [dict get $budget period] -ignore_clock_latency -from $reset_inputs
# A hold check against an asynchronous edge means nothing; the
# synchronizers resolve it.
set_false_path -hold -from $reset_inputs
