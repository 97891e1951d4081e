set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/padding.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

# trunks and branches keep to the clock layers; the router's clock range
# alone lets them drop to lower layers
source flow/clock_nets.tcl
set_net_routing -layers $::env(CLOCK_LAYERS) [lmap net [clock_upper_nets clk] {$net getName}]

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_corners eco_before $out/timing_before.txt

# The tree builder aims at the clock-path slew limit only at register pins.
# Where any clock pin is over it, less SLEW_MARGIN percent, the net's
# driver takes the next larger size: a buffer up to BUFx16f, a clock gate
# up to ICGx5 and, for slew alone, then ICGx8DC. The SRAM wrappers' gates
# come as ICGx1 in RVT and go on to the LVT sizes.
set ::clock_slew_ps [expr {[clock_slew_limit $::env(SDC)] * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set ::clock_sizes {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx8DC_ASAP7_75t_L
}
proc upsize_slow_clock_drivers {} {
  set drivers {}
  foreach db_net [sta::find_all_clk_nets] {
    set pins [get_pins -of_objects [get_nets [$db_net getName]]]
    set slow 0
    foreach pin $pins {
      if {[get_property $pin slew_max] > $::clock_slew_ps} { set slow 1 }
    }
    if {!$slow} continue
    foreach pin $pins {
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set index [lsearch $::clock_sizes $master]
    set next [lindex $::clock_sizes [expr {$index + 1}]]
    if {$index >= 0 && [string range $next 0 2] eq [string range $master 0 2]} {
      replace_cell $cell $next
      puts "eco: $name from $master to $next for its clock pins' slew"
    } else {
      puts "eco: $name ($master) drives clock pins over $::clock_slew_ps ps and is left as it is"
    }
  }
}

# A round mends the timer's limits on slew and capacitance at the
# extracted wires, then setup and hold, and routes the touched nets again.
proc eco_round {out rules} {
  global_route -start_incremental
  upsize_slow_clock_drivers
  repair_electrical
  repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
  detailed_placement
  check_placement
  global_route -end_incremental
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  check_wiring
  extract_parasitics -for_timing -ext_model_file $rules
}

# slew misses with the scan inputs free, as sign-off counts them
proc slew_violations {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  with_output_to_variable report { report_check_types -max_slew -violators }
  source flow/read_constraints.tcl
  return [regexp -all VIOLATED $report]
}

# Rerouting can leave a few new slew misses on long nets, so a second
# round follows where the first leaves any.
eco_round $out $rules
set slew_count [slew_violations]
puts "eco: $slew_count slew violations after the first round"
if {$slew_count} {
  eco_round $out $rules
  set slew_count [slew_violations]
  puts "eco: $slew_count slew violations after the second round"
}
# A miss left after both rounds would fail sign-off's electrical check, so
# the stage stops here (a trial layout, route-8, left one on the scan
# enable's buffer tree and went on).
if {$slew_count} {
  error "eco: $slew_count slew violations left after two rounds"
}

reroute_clock_nets_off_layers eco $out
check_wiring
extract_parasitics -for_timing -ext_model_file $rules

set violations 0
if {[file exists $out/drc.rpt]} {
  set drc [open $out/drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match violation* $line]} { incr violations }
  }
  close $drc
}
puts "eco: $violations routing violations left"
report_corners eco $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/paths_fast_hold.txt

write_db $out/cps.odb
write_def $out/cps.def
