# gatesyn tools/synth.tcl json=design.json out=DIR sdc=FILE lanes=N threads=N platform=DIR
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set arg($key) $value
}
foreach key {json out sdc lanes threads platform} {
  if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
set out $arg(out)
file mkdir $out

# design description
set handle [open $arg(json)]
set design [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
regexp {"macros"\s*:\s*\[([^\]]*)\]} $design -> macro_list
set root [file dirname [file normalize $arg(json)]]
set sources {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources [file join $root $name]
}
set macros {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $macro_list] {
  lappend macros $name
}

set_thread_count $arg(threads)

# slow corner libraries: LVT first, so flops and clock cells come from it
set lib_dir $arg(platform)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_lef $arg(platform)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $arg(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $arg(platform)/lef/$macro.lef
}
flow_source $arg(platform)/setRC.tcl

# cells
# Every flop must have a scan twin (SDFH*) for the swap after the
# floorplan: DFFHQx4 has none, negative-edge, asynchronous and latch cells
# are not wanted, and scan cells themselves come in only at the swap.
# Flops stay in LVT like the clock tree; the small xp cells are left out
# for pin access.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICG*_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_layout_estimate -figures {leak_price 0.1}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers as written, for the equivalence check and the RTL check
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16
# Registers whose load enable an input port drives keep a hold multiplexer
# and get no inferred gate. Behind such a gate the port would gate their
# clock, and the timer's path search from such a port did not end when one
# of them was the reference pin of the port budgets (route-17's sign-off).
# All but the page input's and the command input's registers sit behind
# clock gates of the RTL, which are enabled from registers alone.
set_clock_gating -except {
  u_axi_master/r_data_q*
  u_axi_master/u_ar_buffer/out_data*
  u_axi_master/u_aw_buffer/out_data*
  u_axi_master/u_w_buffer/out_data*
  u_cmd/head_cmd*
  u_cmd/rsp_front_data*
  u_cmd/spare_cmd*
  u_compressor/skid_data_q*
  u_compressor/in_data_q*
  u_decompressor/u_pgo_buffer/out_data*
}

read_slang -top $top -G LANES=$arg(lanes) {*}$sources
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/cps.v
