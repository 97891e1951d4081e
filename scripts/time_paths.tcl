# STAGE_IN/cps.odb timed in one mode and corner with the committed
# constraints; every endpoint under SLACK_LIMIT_PS is listed with its worst
# path's start, slack and clock, and the worst paths are reported in full
set out $::env(STAGE_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
file mkdir $out

read_db $::env(STAGE_IN)/cps.odb
source flow/libraries_corner.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl

# routed wires are extracted; a placed database takes global-route or
# placement estimates
if {[[ord::get_db_block] designIsRouted] || $::env(PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set limit $::env(SLACK_LIMIT_PS)
set kind [expr {$::env(CHECK) eq "hold" ? "min" : "max"}]
set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]

set listing [open $out/endpoints_${mode}_${corner}_$::env(CHECK).txt w]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $listing [format "%.1f %s %s" [get_property $path slack] [get_full_name $start] [get_full_name $end]]
}
close $listing

puts [format "time_paths %s %s %s: %d endpoints under %s ps, worst %.1f ps" $mode $corner $::env(CHECK) \
  [llength $paths] $limit [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]]

report_checks -path_delay $kind -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input fanout} \
  -digits 1 > $out/paths_${mode}_${corner}_$::env(CHECK).txt

# ready inputs of the driven channels, which reach their output buffers
# without a register
set ready_file [open $out/ready_${mode}_${corner}_$::env(CHECK).txt w]
foreach name {m_axi_awready m_axi_wready m_axi_arready s_axil_rready s_axil_bready pgo_ready rsp_ready} {
  set path [find_timing_paths -path_delay $kind -from [get_ports $name]]
  if {[llength $path] == 0} {
    puts $ready_file "$name none"
    continue
  }
  puts $ready_file [format "%s %.1f %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $ready_file
