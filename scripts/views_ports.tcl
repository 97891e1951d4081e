set side $::env(SIDE)
set views $::env(VIEWS)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# the final database, or a timing view in a wrapper
if {$side eq "block"} {
  read_db $views/cps.odb
  source flow/libraries_corner.tcl
  read_spef $views/cps_$corner.spef
} else {
  read_liberty $::env(LIBERTY)
  source flow/libraries_corner.tcl

  set cell [sta::find_liberty_cell cps]
  set ports [$cell liberty_port_iterator]
  set names {}
  set ranges {}
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    set name [$port name]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      if {![dict exists $ranges $base]} {
        lappend names $base
        dict set ranges $base [list $direction $index $index]
      }
      lassign [dict get $ranges $base] direction high low
      dict set ranges $base [list $direction [expr {max($high, $index)}] [expr {min($low, $index)}]]
    } else {
      lappend names $name
      dict set ranges $name [list $direction]
    }
  }
  set wrapper [file join $::env(OUT_DIR) cps_context.v]
  set file [open $wrapper w]
  puts $file "module cps_context ([join $names {, }]);"
  foreach name $names {
    lassign [dict get $ranges $name] direction high low
    puts $file [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
  }
  puts $file "  cps slice ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design cps_context
}

# the hand-off constraints whole, or their clocks, modes and derates with
# every port timed from the clock at points of the view's tables
if {$::env(CONTEXT) eq "handoff"} {
  read_sdc $::env(SDC)
} else {
  set file [open $::env(SDC)]
  set text [read $file]
  close $file
  set clocks {}
  set held {}
  foreach line [split $text \n] {
    set command [lindex [split $line] 0]
    if {$command eq "create_clock"} {
      regexp {\-name (\S+)} $line -> clock
      regexp {\[get_ports \{(\S+)\}\]} $line -> clock_port
      lappend clocks $clock $clock_port
    }
    if {$command eq "set_case_analysis"} {
      regexp {\[get_ports \{(\S+)\}\]} $line -> port
      lappend held $port
    }
    set keep [expr {$command eq "create_clock" ||
      ($command eq "set_false_path" && [string match "* -hold *" $line])}]
    if {$side eq "block" && $command in {create_generated_clock set_propagated_clock set_case_analysis set_timing_derate}} {
      set keep 1
    }
    # A view carries the slice's derates in its checks but not in its
    # arcs, so the arcs take the global derates here, as at the top level.
    if {$side eq "view" && $command eq "set_timing_derate" && ![string match {*get_lib_cells*} $line]} {
      set line "$line -cell_delay"
      set keep 1
    }
    if {$keep} { eval $line }
  }

  lassign $clocks clock clock_port
  set_propagated_clock [all_clocks]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni [concat $clock_port $held]} { lappend inputs $port }
  }
  set_input_transition 20 $inputs
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set_load 46.08 [all_outputs]
}

set file [open $::env(OUT) w]
foreach port [get_ports *] {
  puts $file "[get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $file
puts "views_ports: $side, $::env(CONTEXT) context, [llength [get_ports *]] ports"
