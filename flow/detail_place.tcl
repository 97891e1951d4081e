set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/libraries.tcl
source flow/read_constraints.tcl
source flow/padding.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7

# electrical repair, legal sites, then setup repair on ideal clocks
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# slow corner after placement
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set report [open $out/timing.txt w]
puts $report "slow corner after placement, ideal clocks, period [format %.0f $period] ps"
puts $report "wns [format %.1f $wns] ps"
puts $report "tns [format %.1f $tns] ps"
puts $report ""
puts $report "worst endpoints by unit (slack, start unit, end unit, startpoint, endpoint)"
set unit_pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_unit [lindex [split $start /] 0]
  set end_unit [lindex [split $end /] 0]
  puts $report [format "%8.1f  %-16s %-16s %s -> %s" $slack $start_unit $end_unit $start $end]
  if {$slack < 0.1 * $period} {
    dict incr unit_pairs "$start_unit -> $end_unit"
  }
}
puts $report ""
puts $report "endpoints among these within a tenth of the period, by unit pair"
dict for {pair count} $unit_pairs {
  puts $report [format "%6d  %s" $count $pair]
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/paths.txt
report_design_area
puts "detail_place: wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"

write_db $out/cps.odb
write_def $out/cps.def
