set out $::env(STAGE_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, a fast view takes the slow
# corner's delays on its clock paths and hides hold misses at the top.
read_db $::env(STAGE_IN)/cps.odb
source flow/libraries_corner.tcl
set ::clock_tree_built 1
set ::views_mode $mode
source flow/read_constraints.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$mode eq "func"} {
  write_spef $out/cps_$corner.spef
}

if {$mode eq "func"} {
  set name cps_$corner
  set note "functional mode, [string toupper $corner] corner"
} else {
  set name cps_scan_shift_$corner
  set note "scan shift mode (scan_en and scan_mode at 1, clk at 100 MHz), [string toupper $corner] corner"
}

proc record_slack {label file} {
  set report [open $file a]
  puts $report [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  close $report
}
record_slack "views $mode $corner" $out/logs/timing_${mode}_$corner.txt

# timing view, with the note of the SRAMs' typical-only timing
write_timing_model -library_name $name $out/$name.lib

set file [open $out/$name.lib]
set text [read $file]
close $file
set note "$note; SRAMs timed from typical-only views with a 10% derate, so figures that rest on them are estimates"
if {[string first {comment : "";} $text] < 0} {
  error "views: no comment line in $name.lib to take the note"
}
set file [open $out/$name.lib w]
puts -nonewline $file [string map [list {comment : "";} "comment : \"$note\";"] $text]
close $file

# hand-off constraints: the mode's own, with the clock port's driver back
# on and the port budgets resolved at this corner
set_driving_cell {*}$::views_clock_driver [get_ports clk]
record_slack "hand-off $mode $corner" $out/logs/timing_${mode}_$corner.txt

set ports [open $out/logs/ports_${mode}_$corner.txt w]
foreach port [get_ports *] {
  puts $ports "[get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $ports

write_sdc -digits 6 $out/logs/written_${mode}_$corner.sdc
source scripts/handoff_sdc.tcl
if {$mode eq "func"} {
  set handoff cps_func_$corner.sdc
} else {
  set handoff cps_scan_shift_$corner.sdc
}
write_handoff_sdc $out/logs/written_${mode}_$corner.sdc $out/$handoff $out/logs/references_${mode}_$corner.txt \
  constraints/cps_$mode.sdc [lindex [split $note ";"] 0]
