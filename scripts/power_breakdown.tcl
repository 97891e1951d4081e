# Per-instance power of a routed layout at TT, twice: once with the
# workload's activity that a sign-off run took, once with every net outside
# the clock network held still. LAYOUT is cps.odb or cps.def, SIGNOFF_RUN
# the sign-off run's folder, OUT the table written.
set platform $::env(PLATFORM_DIR)
set run $::env(SIGNOFF_RUN)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# models and layout as the run had them
foreach vt {RVT LVT SLVT} {
  foreach file {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SEQ_@_220123.lib SIMPLE_@_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ ${vt}_TT_nldm] $file]
  }
}
foreach lib [lsort [glob $run/power/macro*.lib]] {
  read_liberty $lib
}
if {[file extension $::env(LAYOUT)] eq ".def"} {
  set ::env(DEF) $::env(LAYOUT)
  source [file dirname [info script]]/read_layout.tcl
} else {
  read_db $::env(LAYOUT)
}
set spef $run/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# the run's activity file keeps its table in this namespace
namespace eval ::so {}
source $run/activity/activity.tcl

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# clock network, as the run grouped it
set clock_cells {}
set log [open $run/power/clocks.log]
while {[gets $log line] >= 0} {
  if {[lindex $line 0] eq "GROUP" && [lindex $line 1] eq "clock"} {
    dict set clock_cells [lindex $line 2] 1
  }
}
close $log
set clock_nets {clk 1}
set insts [sta::network_leaf_instances]
foreach inst $insts {
  if {![dict exists $clock_cells [plain $inst]]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "output" || [$pin net] eq "NULL"} continue
    dict set clock_nets [get_full_name [$pin net]] 1
  }
}
puts "clock cells [dict size $clock_cells], clock nets [dict size $clock_nets]"

# workload
foreach inst $insts {
  dict set workload $inst [sta::instance_power $inst [sta::cmd_scene]]
}
puts "workload pass done"

# clock only: densities off the clock network go to zero, duties stay, so
# that the state conditions of the tables weigh as before; the duties come
# from the run's table, since reading one back from the timer propagates
# the activity of the whole design again
proc duty {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![info exists ::so::activity($name)]} {
    incr ::missing
    return 0.5
  }
  lindex $::so::activity($name) 1
}
set held 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net eq "NULL" || [dict exists $clock_nets [get_full_name $net]]} continue
  sta::set_power_pin_activity $pin 0 [duty $pin]
  incr held
}
foreach port [get_ports *] {
  if {[get_full_name $port] eq "clk" || [get_property $port direction] ne "input"} continue
  sta::set_power_input_port_activity $port 0 [duty $port]
}
puts "pins held still $held, without a duty in the run $missing"

set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w"
foreach inst $insts {
  set cell [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  lassign [dict get $workload $inst] internal switching leakage
  lassign [sta::instance_power $inst [sta::cmd_scene]] clock_internal clock_switching
  puts $table [join [list [plain $inst] $cell $internal $switching $leakage $clock_internal $clock_switching] \t]
}
close $table
puts "power breakdown table written"
