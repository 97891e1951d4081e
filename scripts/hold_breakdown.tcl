# Hold buffers and hold slack of a layout, by path class, for one mode and
# one corner a session. STAGE_IN holds cps.odb, SDC names the mode's
# constraints, CORNER is slow, fast or typical, OUT_DIR takes the tables.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set codes {slow SS fast FF typical TT}
set code [dict get $codes $corner]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 15}]
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
foreach vt {LVT RVT SLVT} {
  foreach file {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${vt}_${code}_nldm] $file]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set mode [string map {cps_ {}} [file rootname [file tail $::env(SDC)]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
proc time_layout {{wires_intact 1}} {
  if {$::routed && $wires_intact} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}

# cell counts and area
proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set kinds {hold rebuffer clock other}
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
set hold_insts {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(TAP|FILLER|DECAP)} $master_name]} continue
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    set kind hold
    lappend hold_insts $inst
  } elseif {[regexp {^rebuffer} $name]} {
    set kind rebuffer
  } elseif {[regexp {^clk(buf|net|load)|_sinks$} $name]} {
    set kind clock
  } else {
    set kind other
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [area_um2 $inst]}]
}
set cell_total 0
set area_total 0.0
foreach kind $kinds {
  incr cell_total [dict get $count $kind]
  set area_total [expr {$area_total + [dict get $area $kind]}]
}
puts [format "breakdown: %s cells %d, standard-cell area %.1f um2" [file tail $::env(STAGE_IN)] $cell_total $area_total]
foreach kind $kinds {
  puts [format "breakdown: %-9s %6d cells %8.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}

# each hold buffer goes to the first pin past its chain
proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}
set buffer_end {}
foreach inst $hold_insts {
  set chain [list $inst]
  set ends {}
  while {[llength $chain]} {
    set current [lindex $chain 0]
    set chain [lrange $chain 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_hold [$load getInst]]} {
          lappend chain [$load getInst]
        } else {
          lappend ends [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends [$bterm getName]
      }
    }
  }
  if {[llength $ends]} {
    dict set buffer_end [$inst getName] [lindex [lsort $ends] 0]
  }
}

# the clock gate, or the port, at the head of a clock pin's branch
proc branch_head {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return root
}
proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# path class of a hold check, from its two ends
proc split_pin {name} {
  set cut [string last / $name]
  if {$cut < 0} { return [list "" $name] }
  list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]
}
proc path_class {start_name end_name} {
  lassign [split_pin $start_name] start_inst_name start_pin
  lassign [split_pin $end_name] end_inst_name end_pin
  if {$start_inst_name eq ""} { return port_input }
  if {$end_inst_name eq ""} { return port_output }
  set end_inst [$::block findInst $end_inst_name]
  set start_inst [$::block findInst $start_inst_name]
  if {[$end_inst isBlock] || [$start_inst isBlock]} { return sram }
  set start_clock [clock_iterm $start_inst]
  set end_clock [clock_iterm $end_inst]
  if {$start_clock eq "NULL" || $end_clock eq "NULL"} { return other }
  if {[$start_clock getNet] eq [$end_clock getNet]} {
    set relation same_leaf
  } elseif {[branch_head $start_clock] eq [branch_head $end_clock]} {
    set relation same_gate
  } else {
    set relation across_gates
  }
  if {$end_pin eq "SI"} { return scan_$relation }
  return $relation
}
set classes {same_leaf same_gate across_gates scan_same_leaf scan_same_gate scan_across_gates sram port_input port_output other}

# clock arrival at an instance's clock pin, in ps
proc clock_arrival {inst_name min_max} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { return "" }
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} { return "" }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_${min_max}_rise
}

# failing hold checks by class: count, the delay missing to the margin,
# and the mean clock skew against them
proc hold_table {label file} {
  set paths [find_timing_paths -path_delay min -slack_max $::margin \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach class $::classes {
    dict set ends $class 0
    dict set missed $class 0
    dict set short $class 0.0
    dict set skew $class 0.0
    dict set skew_count $class 0
  }
  set end_class {}
  foreach path_end $paths {
    set slack [expr {[$path_end slack] * 1e12}]
    set start_name [get_full_name [get_property $path_end startpoint]]
    set end_name [get_full_name [get_property $path_end endpoint]]
    set class [path_class $start_name $end_name]
    dict set end_class $end_name $class
    dict incr ends $class
    if {$slack < 0} { dict incr missed $class }
    dict set short $class [expr {[dict get $short $class] + $::margin - $slack}]
    set launch [clock_arrival [lindex [split_pin $start_name] 0] min]
    set capture [clock_arrival [lindex [split_pin $end_name] 0] max]
    if {$launch ne "" && $capture ne ""} {
      dict set skew $class [expr {[dict get $skew $class] + $capture - $launch}]
      dict incr skew_count $class
    }
  }
  set handle [open $file a]
  foreach class $::classes {
    set mean_skew [expr {[dict get $skew_count $class] ? [dict get $skew $class] / [dict get $skew_count $class] : 0}]
    set line [format "hold %s %s %s %-17s under %2d ps %6d, under 0 %6d, missing %9.1f ps, mean skew %6.1f ps" \
      $label $::mode $::corner $class $::margin [dict get $ends $class] [dict get $missed $class] \
      [dict get $short $class] $mean_skew]
    puts $line
    puts $handle $line
  }
  close $handle
  return $end_class
}

# latency spread of the register and SRAM clock pins, by clock
proc latency_table {file} {
  set handle [open $file a]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach group {ungated gated sram} {
      dict set low $group inf
      dict set high $group -inf
      dict set pins $group 0
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst_name [lindex [split_pin [get_full_name $pin]] 0]
      set inst [$::block findInst $inst_name]
      if {[$inst isBlock]} {
        set group sram
      } elseif {[branch_head [clock_iterm $inst]] eq "root"} {
        set group ungated
      } else {
        set group gated
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} continue
      dict incr pins $group
      if {$early < [dict get $low $group]} { dict set low $group $early }
      if {$late > [dict get $high $group]} { dict set high $group $late }
    }
    foreach group {ungated gated sram} {
      if {![dict get $pins $group]} continue
      set line [format "latency %s %s %-7s %-7s %5d pins, %.1f to %.1f ps" $::mode $::corner $clock_name $group \
        [dict get $pins $group] [dict get $low $group] [dict get $high $group]]
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

set table $::env(OUT_DIR)/$mode-$corner.txt
file delete $table
set handle [open $table w]
foreach kind $kinds {
  puts $handle [format "cells %s %-9s %6d %8.1f um2" [file tail $::env(STAGE_IN)] $kind [dict get $count $kind] [dict get $area $kind]]
}
close $handle

# as built
time_layout
latency_table $table
foreach hold_or_setup {-setup -hold} {
  with_output_to_variable skew_report { report_clock_skew $hold_or_setup -digits 1 }
  set handle [open $table a]
  puts $handle "skew $mode $corner $hold_or_setup\n$skew_report"
  close $handle
}
set handle [open $table a]
puts $handle [format "slack %s %s as built: setup %.1f ps, hold %.1f ps" $mode $corner \
  [worst_slack -max] [worst_slack -min]]
close $handle
hold_table built $table

# hold buffers by the class of the check they serve, then the checks with
# the hold buffers taken out
if {[llength $hold_insts]} {
  # the wires of a routed layout are open once the buffers go, so the
  # checks without them are timed on placement estimates
  remove_buffers {*}[lmap inst $hold_insts {$inst getName}]
  time_layout 0
  set bare_class [hold_table bare $table]
  foreach class $classes { dict set served $class 0 }
  dict set served unknown 0
  dict for {buffer end_name} $buffer_end {
    if {[dict exists $bare_class $end_name]} {
      dict incr served [dict get $bare_class $end_name]
    } else {
      dict incr served unknown
    }
  }
  set handle [open $table a]
  dict for {class buffers} $served {
    set line [format "buffers %s %s %-17s %6d hold buffers" $mode $corner $class $buffers]
    puts $line
    puts $handle $line
  }
  close $handle
}
