set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/clock_nets.tcl

# touching the stop file ends the route early, with violations left
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -droute_stop_file $out/stop -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

reroute_clock_nets_off_layers detail_route $out
check_wiring

# violations left by the router, one report entry each
set violations 0
if {[file exists $out/drc.rpt]} {
  set drc [open $out/drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match violation* $line]} { incr violations }
  }
  close $drc
}
puts "detail_route: $violations violations left"

# timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners detail_route $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/paths_fast_hold.txt
report_design_area

write_db $out/cps.odb
write_def $out/cps.def
