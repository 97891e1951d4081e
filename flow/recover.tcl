set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/padding.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

source flow/clock_nets.tcl
set_net_routing -layers $::env(CLOCK_LAYERS) [lmap net [clock_upper_nets clk] {$net getName}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find as they are read; read before the extraction
# they took one that read 10 ps worse at SS on route-20.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
proc time_routed {} {
  extract_parasitics -for_timing -ext_model_file $::rules
  source flow/read_constraints.tcl
}
time_routed
report_corners recover_before $out/timing_before.txt

# cells by name before any change, for the tally at the end
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} continue
    if {[regexp {^(TAP|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set masters_before [cell_masters]

# data endpoints behind a net, through every combinational cell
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

# earliest rise and fall arrival at a pin in one corner, in ps
proc early_arrivals {pin corner} {
  with_output_to_variable report { report_arrival -scene $corner -digits 3 $pin }
  set rise inf
  set fall inf
  foreach {- r_min f_min} [regexp -all -inline {r ([-0-9.]+|---):\S+ f ([-0-9.]+|---):} $report] {
    if {$r_min ne "---"} { set rise [expr {min($rise, $r_min)}] }
    if {$f_min ne "---"} { set fall [expr {min($fall, $f_min)}] }
  }
  list $rise $fall
}

# the routes of the changed nets, then timing on their extracted wires
proc eco_route {out} {
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  check_wiring
  time_routed
}

# Downsizing spends the setup slack above SETUP_MARGIN at the slow corner.
# With threshold swaps in the same call the repair took back every change
# on one layout (int-2, 50 ps in hand); the swaps free no area. The repair
# is all or nothing, and a smaller share changes as many cells: where it
# ends under its margin it takes every change back (rec-2, 38 ps in hand,
# 14.2 ps after 5,325 cells), so it is run again aiming further past
# SETUP_MARGIN. The cells that it changes lose their wires until the route,
# so hold is repaired after it, on extracted wires.
proc cell_area {} {
  set area 0.0
  dict for {name master} [cell_masters] { set area [expr {$area + [master_area $master]}] }
  return $area
}
global_route -start_incremental
set area_before [cell_area]
foreach headroom {0 5 10} {
  set margin [expr {$::env(SETUP_MARGIN) + $headroom}]
  repair_timing -recover_power 100 -setup_margin $margin -skip_vt_swap
  set saved [expr {$area_before - [cell_area]}]
  puts "recover: downsizing to a $margin ps margin saved [format %.1f $saved] um2"
  if {$saved > 0.0} break
}
eco_route $out
report_corners recover_downsized $out/timing_downsized.txt

# Hold buffers come out against the routed timing at both corners. Taking
# a buffer out can advance the paths through it by no more than the delay
# from its net's driver to its loads, wires included, so each endpoint
# behind it keeps a budget, its hold slack above HOLD_MARGIN, from which
# every buffer taken out ahead of it is paid. The bound leaves out the
# slew of the merged nets and the router's moves, which took up to 5.8 ps
# more at FF on route-20 (413 of 8,282 endpoint checks), so the routed
# timing afterwards decides and its misses are repaired.
set corners {fast slow}
set hold_budget {}
foreach corner $corners {
  foreach path_end [find_timing_paths -corner $corner -path_delay min -slack_max 1000 \
      -group_path_count 10000000 -endpoint_path_count 1] {
    set end_name [get_full_name [get_property $path_end endpoint]]
    dict set hold_budget $end_name $corner [expr {[$path_end slack] * 1e12 - $::env(HOLD_MARGIN)}]
  }
}

set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} continue
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [pin_name $iterm] }
  }
  foreach bterm [$input_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
  }
  if {$driver eq ""} continue
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_name $iterm] }
  }
  set advance {}
  set known 1
  foreach corner $corners {
    lassign [early_arrivals $driver $corner] driver_rise driver_fall
    set most 0.0
    foreach load $loads {
      lassign [early_arrivals $load $corner] load_rise load_fall
      foreach {from to} [list $driver_rise $load_rise $driver_fall $load_fall] {
        if {$from eq "inf" || $to eq "inf"} { set known 0; continue }
        set most [expr {max($most, $to - $from)}]
      }
    }
    dict set advance $corner $most
  }
  if {!$known} continue
  lappend candidates [list [$inst getName] [dict get $advance fast] $advance [net_endpoints $output_net]]
}

set removed {}
set spent {}
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate name - advance ends
  set fits 1
  foreach end_name $ends {
    if {![dict exists $hold_budget $end_name]} continue
    dict for {corner left} [dict get $hold_budget $end_name] {
      if {$left < [dict get $advance $corner]} { set fits 0 }
    }
  }
  if {!$fits} continue
  foreach end_name $ends {
    if {![dict exists $hold_budget $end_name]} continue
    dict for {corner left} [dict get $hold_budget $end_name] {
      dict set hold_budget $end_name $corner [expr {$left - [dict get $advance $corner]}]
    }
    dict set spent $end_name 1
  }
  lappend removed $name
}
puts "recover: [llength $removed] of [llength $candidates] hold buffers fit their endpoints' budgets at both corners"

global_route -start_incremental
if {[llength $removed]} {
  remove_buffers {*}$removed
}
eco_route $out
report_corners recover_unbuffered $out/timing_unbuffered.txt

# the bound against the routed timing, endpoint by endpoint
set checked 0
set short_ends 0
set worst_short 0.0
set bound_file [open $out/bound_misses.txt w]
dict for {end_name left} $hold_budget {
  if {![dict exists $spent $end_name]} continue
  foreach corner $corners {
    if {![dict exists $left $corner]} continue
    set end_pin [expr {[string first / $end_name] < 0 ? [get_ports $end_name] : [get_pins $end_name]}]
    set paths [find_timing_paths -corner $corner -path_delay min -to $end_pin -group_path_count 1]
    if {![llength $paths]} continue
    incr checked
    set actual [expr {[[lindex $paths 0] slack] * 1e12 - $::env(HOLD_MARGIN)}]
    if {$actual < [dict get $left $corner] - 0.05} {
      incr short_ends
      set worst_short [expr {max($worst_short, [dict get $left $corner] - $actual)}]
      puts $bound_file [format "%s %s %.2f %.2f" $end_name $corner [dict get $left $corner] $actual]
    }
  }
}
close $bound_file
puts [format "recover: %d endpoint checks behind removed buffers, %d below the bound, by up to %.2f ps" \
  $checked $short_ends $worst_short]

# slew misses with the scan inputs free, as sign-off counts them
proc slew_violations {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  source flow/read_constraints.tcl
  return [regexp -all VIOLATED $report]
}

# a last round where the extracted wires leave setup, hold or slew short
set short [slew_violations]
foreach corner {slow fast} {
  if {[worst_slack -min -corner $corner] < $::env(HOLD_MARGIN)} { incr short }
}
if {[worst_slack -max -corner slow] < 0} { incr short }
if {$short} {
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
  eco_route $out
}

reroute_clock_nets_off_layers recover $out
check_wiring

# The router's extractor gives port-input nets more capacitance than the
# open extractor that sign-off uses, and hold there read 2.8 ps better
# (pgi_data[112] on the recovery trial, +6.8 against +4.0 ps at FF). The
# last check is made on the open extractor's parasitics, and its misses
# are repaired and routed.
proc time_open {out} {
  write_def $out/check.def
  exec env DEF=$out/check.def SPEF=$out/check.spef openroad -no_splash -threads $::env(THREADS) -exit \
    flow/extract_spef.tcl > $out/check_spef.log 2>@1
  file delete $out/check.def
  read_spef $out/check.spef
  source flow/read_constraints.tcl
}
time_open $out
report_corners recover_open $out/timing_open.txt
set hold_open [expr {$::env(HOLD_MARGIN) + $::env(HOLD_TIMER_GAP)}]
if {[worst_slack -min -corner fast] < $hold_open || [worst_slack -min -corner slow] < $hold_open} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_open -hold_missed_only
  eco_route $out
  reroute_clock_nets_off_layers recover $out
  check_wiring
  time_open $out
}
set slew_count [slew_violations]
puts "recover: $slew_count slew and capacitance violations"
if {$slew_count} {
  error "recover: $slew_count slew and capacitance violations left"
}

# cells taken out, resized and swapped, and the area they free
set masters_after [cell_masters]
set removed_count 0
set removed_area 0.0
set added_count 0
set added_area 0.0
set resized 0
set resized_area 0.0
set swapped 0
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    incr removed_count
    set removed_area [expr {$removed_area + [master_area $master]}]
    continue
  }
  set now [dict get $masters_after $name]
  if {$now eq $master} continue
  set change [expr {[master_area $now] - [master_area $master]}]
  if {$change != 0} {
    incr resized
    set resized_area [expr {$resized_area + $change}]
  } else {
    incr swapped
  }
}
dict for {name master} $masters_after {
  if {[dict exists $masters_before $name]} continue
  incr added_count
  set added_area [expr {$added_area + [master_area $master]}]
}
set tally [open $out/recovered.txt w]
foreach line [list \
    [format "recover: %d cells removed, %.1f um2" $removed_count $removed_area] \
    [format "recover: %d cells added, %.1f um2" $added_count $added_area] \
    [format "recover: %d cells resized, %+.1f um2" $resized $resized_area] \
    [format "recover: %d cells swapped to another threshold" $swapped] \
    [format "recover: standard-cell area %+.1f um2" [expr {$added_area + $resized_area - $removed_area}]]] {
  puts $line
  puts $tally $line
}
close $tally

set violations 0
if {[file exists $out/drc.rpt]} {
  set drc [open $out/drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match violation* $line]} { incr violations }
  }
  close $drc
}
puts "recover: $violations routing violations left"
report_corners recover $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/paths_fast_hold.txt
report_design_area

write_db $out/cps.odb
write_def $out/cps.def
