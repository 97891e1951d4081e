set out $::env(STAGE_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, a fast view takes the slow
# corner's delays on its clock paths and hides hold misses at the top.
read_db $::env(STAGE_IN)/cps.odb
source flow/libraries_corner.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/cps_$corner.spef

# slack of the session, for comparison with the flow's own reports
set report [open $out/logs/timing_$corner.txt w]
puts $report [format "views %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report

write_timing_model -library_name cps_$corner $out/cps_$corner.lib

# the view's own note of the SRAMs' typical-only timing
set file [open $out/cps_$corner.lib]
set text [read $file]
close $file
set note "$corner corner; SRAMs timed from typical-only views with a 10% derate, so figures that rest on them are estimates"
if {[string first {comment : "";} $text] < 0} {
  error "views: no comment line in cps_$corner.lib to take the SRAM note"
}
set file [open $out/cps_$corner.lib w]
puts -nonewline $file [string map [list {comment : "";} "comment : \"$note\";"] $text]
close $file
