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

# A route with overflow stops the stage here; the cause is mended in
# placement, not passed on to the detailed router.
global_route -congestion_report_file $out/congestion.rpt

# setup on the routes, then the routes of the changed nets; hold waits
# for the extracted wires of the ECO stage
estimate_parasitics -global_routing
report_corners global_route_before_repair $out/timing_before_repair.txt
global_route -start_incremental
repair_electrical
repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt
check_placement

# The kit's technology file carries no antenna rules, so the check is
# expected to find nothing and there is no diode to repair with.
set antenna_count [check_antennas -report_file $out/antennas.txt]
puts "global_route: $antenna_count antenna violations"
if {$antenna_count} {
  error "global_route: antenna violations and no diode cell in the kit"
}

estimate_parasitics -global_routing
report_corners global_route $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/paths_fast_hold.txt
report_design_area

write_db $out/cps.odb
write_def $out/cps.def
