set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/libraries.tcl
source flow/read_constraints.tcl
source flow/padding.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]

# macros grown by their halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# One group stands at the centre of each tile of the grid. A centre under
# a macro or its halo moves to the nearest side, top or bottom of that
# keep-out, far enough out for the whole group; the bottom is open only
# where the macro stands on a band that holds the group.
set clearance [expr {round(3.0 * $dbu)}]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
      set moves [list [list [expr {$x1 - $clearance}] $y] [list [expr {$x2 + $clearance}] $y] \
        [list $x [expr {$y2 + $clearance}]] [list $x [expr {$y1 - $clearance}]]]
      set best {}
      foreach move $moves {
        lassign $move mx my
        if {$mx < [$core xMin] || $mx > [$core xMax] || $my > [$core yMax] || $my < [$core yMin] + $clearance} continue
        set cost [expr {abs($mx - $x) + abs($my - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $mx $my]
        }
      }
      lassign $best cost x y
    }
    set taken 0
    foreach site $sites {
      if {abs([lindex $site 2] - $x) + abs([lindex $site 3] - $y) < 5 * $dbu} { set taken 1 }
    }
    if {!$taken} {
      lappend sites [list $column $row $x $y]
    }
  }
}

# the group's cells: kind, master and count; the tie cell drives every input
set tie_kind {}
set kinds {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  if {[string match TIE* $name]} {
    set tie_kind [list $kind $master]
  } else {
    lappend kinds [list $kind $master $count]
  }
}
if {![llength $tie_kind]} {
  error "spares: SPARE_CELLS names no tie cell"
}

proc clocked {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set spares {}
foreach site $sites {
  lassign $site column row x y
  set prefix spare_${column}_${row}
  lassign $tie_kind kind master
  set tie [odb::dbInst_create $block $master ${prefix}_${kind}0]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }
  set group [list $tie]
  foreach entry $kinds {
    lassign $entry kind master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend group $inst
    }
  }
  foreach inst $group {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend spares {*}$group
}
global_connect

# Only the spares move in legalization: the placed design is held FIRM for
# it and set free again after, so its repaired timing stays as it was.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Spares are fixed for the rest of the flow. Gates and ties are also
# dont_touch, against resizing and removal by repair; a flip-flop is not,
# since the tree builder must connect its clock pin.
set area 0.0
set far 0
foreach inst $spares {
  $inst setPlacementStatus FIRM
  set master [$inst getMaster]
  if {![clocked $master]} {
    $inst setDoNotTouch 1
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set report [open $out/spares.txt w]
puts $report [format "%d groups on a grid of %d x %d, pitch %.2f x %.2f um, %d cells, %.2f um2" \
  [llength $sites] $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $spares] $area]
puts $report "group        centre (um)            cells"
foreach site $sites {
  lassign $site column row x y
  set members [lsearch -all -inline -glob [lmap inst $spares {$inst getName}] spare_${column}_${row}_*]
  puts $report [format "spare_%d_%d %8.2f %8.2f   %d" $column $row [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [llength $members]]
}
close $report
puts "spares: [llength $sites] groups, [llength $spares] cells, [format %.2f $area] um2"
report_design_area

write_db $out/cps.odb
write_def $out/cps.def
