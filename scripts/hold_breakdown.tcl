# Hold buffers and hold slack of a routed layout, by path class, for one
# mode and one corner a session. STAGE_IN holds cps.odb, SDC names the
# mode's constraints, CORNER is slow, fast or typical, OUT_DIR takes the
# tables, and SPEF, when set, gives the parasitics in place of the
# router's extraction.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set codes {slow SS fast FF typical TT}
set code [dict get $codes $corner]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 7}]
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
source $platform/setRC.tcl
set mode [string map {cps_ {}} [file rootname [file tail $::env(SDC)]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The report times the routed wires only: an estimate at FF read 26 ps
# worse than sign-off on route-20 and left most buffers without a class.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "hold_breakdown: [file tail $::env(STAGE_IN)] has no routed wires"
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find as they are read, so they follow the wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# cell counts and area
proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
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
  if {[is_hold $inst]} {
    set kind hold
    lappend hold_insts $inst
  } elseif {[regexp {^rebuffer} $name]} {
    set kind rebuffer
  } elseif {[regexp {^clk(buf|net|load)|_sinks$|_clock$} $name]} {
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

# endpoints of a net: data pins of registers, clock gates and SRAMs, and
# output ports, through every combinational cell
proc is_endpoint_inst {inst} {
  if {[$inst isBlock]} { return 1 }
  foreach name {CLK clk} {
    if {[$inst findITerm $name] ne "NULL"} { return 1 }
  }
  return 0
}
proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc net_endpoints {net} {
  set key [$net getId]
  if {[info exists ::net_ends($key)]} { return $::net_ends($key) }
  set ::net_ends($key) {}
  set ends {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_endpoint_inst $inst]} {
      lappend ends [pin_name $load]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend ends {*}[net_endpoints [$output getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [$bterm getName] }
  }
  set ::net_ends($key) [lsort -unique $ends]
  return $::net_ends($key)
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
  if {$end_inst_name eq ""} { return port_output }
  set end_inst [$::block findInst $end_inst_name]
  if {[$end_inst isBlock]} { return sram_input }
  if {$start_inst_name eq ""} { return port_input }
  set start_inst [$::block findInst $start_inst_name]
  if {[$start_inst isBlock]} { return sram_output }
  if {[string match ICG* [[$end_inst getMaster] getName]]} { return gate_enable }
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
set classes {port_input sram_input sram_output scan_same_leaf scan_same_gate scan_across_gates
  same_leaf same_gate across_gates gate_enable port_output other unchecked}

# clock arrival at an instance's clock pin, in ps
proc clock_arrival {inst_name min_max} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { return "" }
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} { return "" }
  set pin [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
  get_property $pin arrival_${min_max}_rise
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
set handle [open $table w]
foreach kind $kinds {
  puts $handle [format "cells %s %-9s %6d %8.1f um2" [file tail $::env(STAGE_IN)] $kind [dict get $count $kind] [dict get $area $kind]]
}
close $handle

latency_table $table
foreach hold_or_setup {-setup -hold} {
  with_output_to_variable skew_report { report_clock_skew $hold_or_setup -digits 1 }
  set handle [open $table a]
  puts $handle "skew $mode $corner $hold_or_setup\n$skew_report"
  close $handle
}
set line [format "slack %s %s: setup %.3f ps, hold %.3f ps" $mode $corner [worst_slack -max] [worst_slack -min]]
puts $line
set handle [open $table a]
puts $handle $line
close $handle

# the worst hold check of every endpoint within 1 ns, with its class
set end_check {}
foreach path_end [find_timing_paths -path_delay min -slack_max 1000 -group_path_count 10000000 -endpoint_path_count 1] {
  set end_name [get_full_name [get_property $path_end endpoint]]
  set start_name [get_full_name [get_property $path_end startpoint]]
  set slack [expr {[$path_end slack] * 1e12}]
  set class [path_class $start_name $end_name]
  set skew ""
  set launch [clock_arrival [lindex [split_pin $start_name] 0] min]
  set capture [clock_arrival [lindex [split_pin $end_name] 0] max]
  if {$launch ne "" && $capture ne ""} { set skew [expr {$capture - $launch}] }
  dict set end_check $end_name [list $slack $class $skew]
}

# hold checks under the margin by class: count, under 0, the delay missing
# to the margin, and the mean clock skew
foreach class $classes {
  foreach field {ends missed short skew skew_count} { dict set checks $class $field 0 }
}
dict for {end_name check} $end_check {
  lassign $check slack class end_skew
  if {$slack >= $margin} continue
  dict with checks $class {
    incr ends
    if {$slack < 0} { incr missed }
    set short [expr {$short + $margin - $slack}]
    if {$end_skew ne ""} {
      set skew [expr {$skew + $end_skew}]
      incr skew_count
    }
  }
}

# Each hold buffer serves the checks that its chain reaches through the
# logic behind it; it takes the class of the worst of them, and a buffer
# whose endpoints have no hold check within 1 ns is unchecked.
foreach class $classes {
  foreach field {buffers area endpoints worst} { dict set served $class $field 0 }
  dict set served $class worst inf
}
set buffer_file [open $::env(OUT_DIR)/hold_buffers-$mode-$corner.txt w]
set served_ends {}
foreach inst $hold_insts {
  set net [[$inst findITerm Y] getNet]
  set ends [expr {$net eq "NULL" ? {} : [net_endpoints $net]}]
  set worst inf
  set worst_end ""
  foreach end_name $ends {
    if {![dict exists $end_check $end_name]} continue
    set slack [lindex [dict get $end_check $end_name] 0]
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end_name
    }
  }
  set class [expr {$worst_end eq "" ? "unchecked" : [lindex [dict get $end_check $worst_end] 1]}]
  dict set served $class buffers [expr {[dict get $served $class buffers] + 1}]
  dict set served $class area [expr {[dict get $served $class area] + [area_um2 $inst]}]
  dict set served $class worst [expr {min([dict get $served $class worst], $worst)}]
  if {$worst_end ne ""} { dict set served_ends $class $worst_end 1 }
  puts $buffer_file [format "%s %s %s %d %s %s" [$inst getName] [[$inst getMaster] getName] $class [llength $ends] \
    [expr {$worst_end eq "" ? "-" : $worst_end}] [expr {$worst eq "inf" ? "-" : [format %.1f $worst]}]]
}
close $buffer_file

set handle [open $table a]
foreach class $classes {
  dict with checks $class {
    set mean_skew [expr {$skew_count ? $skew / $skew_count : 0}]
    set line [format "hold %s %s %-17s under %2d ps %6d, under 0 %6d, missing %9.1f ps, mean skew %6.1f ps" \
      $mode $corner $class $margin $ends $missed $short $mean_skew]
  }
  puts $line
  puts $handle $line
}
set total 0
set total_area 0.0
foreach class $classes {
  lassign [dict values [dict get $served $class]] buffers class_area - worst
  set end_count [expr {[dict exists $served_ends $class] ? [dict size [dict get $served_ends $class]] : 0}]
  set line [format "buffers %s %s %-17s %6d hold buffers %7.1f um2, %5d endpoints, worst %s ps" \
    $mode $corner $class $buffers $class_area $end_count [expr {$worst eq "inf" ? "-" : [format %.1f $worst]}]]
  incr total $buffers
  set total_area [expr {$total_area + $class_area}]
  puts $line
  puts $handle $line
}
set line [format "buffers %s %s %-17s %6d hold buffers %7.1f um2" $mode $corner total $total $total_area]
puts $line
puts $handle $line
close $handle
