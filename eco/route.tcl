set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# the nets without wires, from their global routes; the rest stays.
# The clock nets above the leaf level come first and give way last, and,
# without timing, those that lost their wires keep to their guides'
# layers: with timing, route-11 left one of them 0.192 um on M5, which
# the clock-layer rule forbids (the next re-implementation's flow routes
# them so, route-10). Listing only those without wires still let the
# router move two routed ones onto M4 and M5 jogs to make way.
source flow/clock_nets.tcl
set first_nets [lmap net [clock_upper_nets clk] {$net getName}]
set unrouted 0
foreach name $first_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} { incr unrouted }
}
puts "eco: [llength $first_nets] clock nets above the leaf level go first, $unrouted of them without wires"
set fixed {}
foreach name $first_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    $net setWireType FIXED
    lappend fixed $net
  }
}
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -no_timing -first_nets $first_nets -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
foreach net $fixed { $net setWireType ROUTED }
check_wiring

set violations 0
if {[file exists $out/drc.rpt]} {
  set drc [open $out/drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match violation* $line]} { incr violations }
  }
  close $drc
}
puts "eco: $violations routing violations left"

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners eco_route $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/paths_fast_hold.txt
report_design_area

write_db $out/cps.odb
write_def $out/cps.def
