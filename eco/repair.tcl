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
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# The release's cells keep their places, also where repair legalizes
# its buffers. Repair first sizes the ECO's cells and buffers the nets
# around them with the release's cells held in size; then, where setup
# or slew still fails, it may size release cells in place and buffer
# their nets. Cells of the clock tree stay as they are throughout.
set frozen {}
set locked {}
set clock_cells {}
set release_masters [dict create]
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setDoNotTouch 1
    lappend frozen $inst
    dict set release_masters [$inst getName] [[$inst getMaster] getName]
    set clock_cell [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} { lappend clock_cells $inst }
  }
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

estimate_parasitics -global_routing
report_corners eco_repair_before $out/timing_before.txt

global_route -start_incremental
repair_electrical
repair_timing -setup -skip_last_gasp
report_corners eco_repair_new_cells $out/timing_new_cells.txt

# release cells on the paths that still fail: sizes in place, buffers
# on their nets; no cell is moved, rebuilt or taken out
foreach inst $frozen { $inst setDoNotTouch 0 }
foreach inst $clock_cells { $inst setDoNotTouch 1 }
repair_electrical
repair_timing -setup -skip_last_gasp -skip_cell_moves -skip_remap -skip_buffer_removal -skip_gate_cloning
foreach inst $frozen { $inst setDoNotTouch 1 }

# A resized release cell stays where it stands; one that grew into
# another release cell, which legalization may not move, takes its
# size back.
set rows [dict create]
foreach inst $frozen {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set resized 0
set restored 0
foreach inst $frozen {
  set start_master [dict get $release_masters [$inst getName]]
  if {[[$inst getMaster] getName] eq $start_master} continue
  set box [$inst getBBox]
  set clash 0
  foreach other [dict get $rows [$box yMin]] {
    lassign $other x_min x_max other_inst
    if {$other_inst ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} { set clash 1; break }
  }
  if {$clash || [$box xMax] > [[$block getCoreArea] xMax]} {
    $inst swapMaster [[ord::get_db] findMaster $start_master]
    incr restored
  } else {
    incr resized
  }
}
puts "eco: $resized release cells resized in place, $restored sizes taken back where they overlapped"
report_corners eco_repair_release_cells $out/timing_release_cells.txt

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach inst $frozen { $inst setDoNotTouch 0 }

# new cells take names of the ECO, so that the frozen check can tell them
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename "eco_repair_[$inst getName]"
    incr added
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# the nets of the new and moved cells are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts "eco: $added cells added by repair, [dict size $touched] nets of ECO cells"

estimate_parasitics -global_routing
report_corners eco_repair $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/paths_fast_hold.txt

write_db $out/cps.odb
write_def $out/cps.def
