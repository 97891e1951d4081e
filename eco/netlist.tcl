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
source $::env(ECO_CHANGE)
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/changes.txt w]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

# the layout's net for a reference of the change file
set tie_count 0
proc eco_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
      return $net
    }
    pin {
      set iterm [find_iterm [find_inst $name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[incr ::tie_count]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] "eco_tie_[incr ::tie_count]"]
      set net [odb::dbNet_create $::block "eco_tie_${::tie_count}_net"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      lappend ::new_cells $tie
      return $net
    }
  }
  error "eco: reference $ref"
}

# nets that lose a load; their drivers are swept when nothing else reads them
set loose_nets {}
proc cut {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::loose_nets $net
    $iterm disconnect
  }
}

# registers whose inferred kind changed take their new names
set renamed [dict create]
foreach entry $eco_renames {
  lassign $entry before after
  [find_inst $before] rename $after
  dict set renamed $before $after
  puts $report "renamed $before to $after"
}

# new cells and registers
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  lappend new_registers $inst
}
foreach entry $eco_pins {
  lassign $entry name pin ref
  [find_iterm [find_inst $name] $pin] connect [eco_net $ref]
}

# endpoints take the patched cones
foreach entry $eco_ends {
  lassign $entry kind target pin ref
  set net [eco_net $ref]
  if {$kind eq "pin"} {
    set iterm [find_iterm [find_inst $target] $pin]
    cut $iterm
    $iterm connect $net
    puts $report "endpoint $target/$pin"
  } else {
    set port_net [[$block findBTerm $target] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { cut $iterm }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_port_[regsub -all {\W} $target _]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend new_cells $buffer
    puts $report "endpoint $target"
  }
}

# registers of a copied clock gate move behind it
foreach entry $eco_gated {
  lassign $entry name ref
  set clock [find_iterm [find_inst $name] CLK]
  cut $clock
  $clock connect [eco_net $ref]
  puts $report "clock $name from the copied gate [lindex $ref 1]"
}

# places of the new cells: between the cells that drive them and the
# cells that they drive, a few rounds so that chains of new cells settle
set place [dict create]
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} continue
      set other_inst [$other getInst]
      if {[dict exists $::place [$other_inst getName]]} {
        lappend points [dict get $::place [$other_inst getName]]
      } elseif {[$other_inst isPlaced]} {
        lappend points [centre $other_inst]
      }
      if {[llength $points] > 16} break
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set points [neighbours $inst]
    if {![llength $points]} continue
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set place [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  if {![dict exists $place [$inst getName]]} {
    error "eco: no place for [$inst getName], which connects to nothing placed"
  }
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# the nearest of the named instances
proc nearest {inst names} {
  lassign [centre $inst] x y
  set best {}
  foreach name $names {
    set other [$::block findInst $name]
    if {$other eq "NULL"} continue
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $other] }
  }
  if {$best eq {}} { error "eco: none of [llength $names] registers for [$inst getName] is in the layout" }
  return [lindex $best 1]
}

# Copied clock gates drive their registers without the tree's leaf
# buffers. Each stands at the middle of its registers; one whose
# registers spread over more than ECO_GATE_SPAN_UM, or number more than
# ECO_GATE_FANOUT, is split into copies, one for each group of them
# (route-11: 95 ps of clock slew behind a gate 100 um from its farthest
# register). A copy takes its clock from the clock net of the nearest
# layout gate on its free-running tree, and its test enable from that
# gate's, which the release's scan stitching took from scan_en.
proc sink_groups {pins span fanout} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $fanout && max($dx, $dy) <= $span} { return [list $pins] }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span $fanout] \
    [sink_groups [lrange $sorted $half end] $span $fanout]
}
# the gate's size by the registers that it drives
proc gate_master {vt count} {
  foreach {limit size} {4 x1 10 x2 20 x3 32 x4DC} {
    if {$count <= $limit} { return [$::db findMaster ICG${size}_ASAP7_75t_$vt] }
  }
  return [$::db findMaster ICGx5p33DC_ASAP7_75t_$vt]
}
set gate_span [expr {$::env(ECO_GATE_SPAN_UM) * $dbu}]
set gate_copies 0
foreach entry $eco_gates {
  lassign $entry name leaves
  set inst [find_inst $name]
  set vt [lindex [split [[$inst getMaster] getName] _] end]
  set pins {}
  foreach iterm [[[find_iterm $inst GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [list $iterm {*}[centre [$iterm getInst]]] }
  }
  if {![llength $pins]} { error "eco: the copied gate $name drives no register" }
  set copy 0
  foreach group [sink_groups $pins $gate_span $::env(ECO_GATE_FANOUT)] {
    if {$copy == 0} {
      set gate $inst
      $gate swapMaster [gate_master $vt [llength $group]]
    } else {
      set gate [odb::dbInst_create $block [gate_master $vt [llength $group]] "${name}_$copy"]
      [find_iterm $gate ENA] connect [[find_iterm $inst ENA] getNet]
      set net [odb::dbNet_create $block "${name}_${copy}_gclk"]
      [find_iterm $gate GCLK] connect $net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend new_cells $gate
      incr gate_copies
    }
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      incr sum_x [lindex $pin 1]
      incr sum_y [lindex $pin 2]
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    set leaf [nearest $gate $leaves]
    [find_iterm $gate CLK] connect [[find_iterm $leaf CLK] getNet]
    set enable [find_iterm $gate SE]
    $enable disconnect
    $enable connect [[find_iterm $leaf SE] getNet]
    puts $report "gate [$gate getName] [[$gate getMaster] getName] for [llength $group] registers, clocked from the leaf of [$leaf getName]"
    incr copy
  }
}
puts "eco: [llength $eco_gates] copied clock gates, $gate_copies more copies for groups of their registers"

# clocks: the leaf of the nearest register with the same clock gate enable
foreach entry $eco_clocks {
  lassign $entry name siblings
  set inst [find_inst $name]
  set sibling [nearest $inst $siblings]
  set clock [find_iterm $inst CLK]
  cut $clock
  $clock connect [[find_iterm $sibling CLK] getNet]
  puts $report "clock $name from the leaf of [$sibling getName]"
}

# scan chains, as the release stitched them
set chains {}
set chain_flops {}
set handle [open $::env(SCAN_CHAINS_IN)]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\S+) \S+ (\S+) (\S+)} $line -> index scan_in scan_out]} {
    dict set chains $index [dict create scan_in $scan_in scan_out $scan_out]
  } elseif {[string trim $line] ne ""} {
    set name [string trim $line]
    if {[dict exists $renamed $name]} { set name [dict get $renamed $name] }
    dict lappend chain_flops $index $name
  }
}
close $handle
dict for {index flops} $chain_flops {
  dict set chains $index flops $flops
}
set chain_of [dict create]
dict for {index chain} $chains {
  foreach name [dict get $chain flops] { dict set chain_of $name $index }
}

# the pin that takes a chain flop's output: the next flop's SI, or the
# scan_out buffer after the last
proc next_scan_pin {index position} {
  set flops [dict get $::chains $index flops]
  if {$position + 1 < [llength $flops]} {
    return [find_iterm [find_inst [lindex $flops [expr {$position + 1}]]] SI]
  }
  return [find_iterm [find_inst scan_out_buffer_$index] A]
}

# new registers join the chain of their nearest flop, after it, and take
# its scan enable
foreach inst $new_registers {
  set neighbour [nearest $inst [dict keys $chain_of]]
  set index [dict get $chain_of [$neighbour getName]]
  set flops [dict get $chains $index flops]
  set position [lsearch -exact $flops [$neighbour getName]]
  set next [next_scan_pin $index $position]
  [find_iterm $inst SE] connect [[find_iterm $neighbour SE] getNet]
  [find_iterm $inst SI] connect [[find_iterm $neighbour QN] getNet]
  set qn [find_iterm $inst QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
  }
  cut $next
  $next connect [$qn getNet]
  dict set chains $index flops [linsert $flops [expr {$position + 1}] [$inst getName]]
  dict set chain_of [$inst getName] $index
  puts $report "scan [$inst getName] into chain $index after [$neighbour getName]"
}

# removed registers leave their chain: the next pin takes their SI
set removed_names {}
foreach name $eco_removed {
  set inst [find_inst $name]
  set index [dict get $chain_of $name]
  set flops [dict get $chains $index flops]
  set position [lsearch -exact $flops $name]
  set next [next_scan_pin $index $position]
  set scan_net [[find_iterm $inst SI] getNet]
  set output_net [[find_iterm $inst QN] getNet]
  cut $next
  $next connect $scan_net
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { cut $iterm }
  }
  odb::dbInst_destroy $inst
  # logic that the ECO keeps and that still reads the register takes a
  # tie low, as eco/netlist_diff.py ties it in the netlist it proves
  set loads {}
  if {$output_net ne "NULL"} {
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
  }
  if {[llength $loads]} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "eco_tie_[incr tie_count]"]
    set tie_net [odb::dbNet_create $block "eco_tie_${tie_count}_net"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tie_net
      puts $report "tied low [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which read $name"
    }
    lassign [centre [[lindex $loads 0] getInst]] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend new_cells $tie
  }
  dict set chains $index flops [lreplace $flops $position $position]
  lappend removed_names $name
  puts $report "removed $name from chain $index"
}

# sweep: cells whose outputs nobody reads go, then the cells behind them
proc reads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set queue $loose_nets
set swept 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [reads $net]} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {}} {
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} continue
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reads [$iterm getNet]]} { set dead 0 }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed_names [$driver getName]
  odb::dbInst_destroy $driver
  incr swept
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  lappend queue {*}$inputs
}
puts "eco: [llength $new_cells] cells added, $swept cells swept, [llength $eco_removed] registers removed"

# input ports whose nets reach beyond the limit get a buffer at the pin
set core [$block getCoreArea]
set limit [expr {$::env(PORT_NET_LIMIT_UM) * $dbu}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {$name in $::env(PORT_NET_KEEP)} continue
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$far <= $limit} continue
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $dbu)}]
  set buffer_name "eco_port_buffer_[regsub -all {\W} $name _]"
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $name] -buffer_name $buffer_name \
    -net_name ${buffer_name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts $report "port $name buffered at its pin ([format %.1f [expr {double($far) / $dbu}]] um to its farthest cell)"
}

set moving [dict create]
foreach inst $new_cells { dict set moving [$inst getName] 1 }

# New cells that would crowd a full stretch of rows go to the nearest
# bin that has room for them, at the point of that bin nearest to their
# wanted place; legalization then moves them only within their bin.
# ECO_BIN_FILL 0 leaves them at their wanted places.
if {$::env(ECO_BIN_FILL) > 0} {
  set bin_rows 8
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin_size [expr {$bin_rows * $row_height}]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set bins_x [expr {([$core xMax] - $core_x + $bin_size - 1) / $bin_size}]
  set bins_y [expr {([$core yMax] - $core_y + $bin_size - 1) / $bin_size}]
  set bin_fill $::env(ECO_BIN_FILL)
  # cells with placement padding take their padded width
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set padded [dict create]
  foreach name $padded_masters { dict set padded $name [expr {2 * $::env(PAD_SITES) * $site_width}] }
  proc padded_area {inst box} {
    set width [$box dx]
    set name [[$inst getMaster] getName]
    if {[dict exists $::padded $name]} { incr width [dict get $::padded $name] }
    expr {double($width) * [$box dy]}
  }
  array set used {}
  proc bin_of {x y} {
    set i [expr {min(max(($x - $::core_x) / $::bin_size, 0), $::bins_x - 1)}]
    set j [expr {min(max(($y - $::core_y) / $::bin_size, 0), $::bins_y - 1)}]
    list $i $j
  }
  # the free area of each bin: its part of the core less the cells that
  # stay, a cell counted in the bins that it covers
  for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
      set x0 [expr {$core_x + $i * $bin_size}]
      set y0 [expr {$core_y + $j * $bin_size}]
      set w [expr {min($x0 + $bin_size, [$core xMax]) - $x0}]
      set h [expr {min($y0 + $bin_size, [$core yMax]) - $y0}]
      set used($i,$j) [expr {-double($w) * $h * $bin_fill}]
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box dx] <= $bin_size && [$box dy] <= $row_height} {
      lassign [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] i j
      set used($i,$j) [expr {$used($i,$j) + [padded_area $inst $box]}]
      continue
    }
    lassign [bin_of [$box xMin] [$box yMin]] i0 j0
    lassign [bin_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] i1 j1
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set x0 [expr {$core_x + $i * $bin_size}]
        set y0 [expr {$core_y + $j * $bin_size}]
        set w [expr {min($x0 + $bin_size, [$box xMax]) - max($x0, [$box xMin])}]
        set h [expr {min($y0 + $bin_size, [$box yMax]) - max($y0, [$box yMin])}]
        if {$w > 0 && $h > 0} { set used($i,$j) [expr {$used($i,$j) + double($w) * $h}] }
      }
    }
  }
  set spread 0
  set spread_far 0
  foreach inst $new_cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set area [padded_area $inst $box]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [bin_of $cx $cy] i j
    set found {}
    for {set ring 0} {$ring < 12 && $found eq {}} {incr ring} {
      set best {}
      for {set di -$ring} {$di <= $ring} {incr di} {
        for {set dj -$ring} {$dj <= $ring} {incr dj} {
          if {max(abs($di), abs($dj)) != $ring} continue
          set bi [expr {$i + $di}]
          set bj [expr {$j + $dj}]
          if {$bi < 0 || $bj < 0 || $bi >= $bins_x || $bj >= $bins_y} continue
          if {$used($bi,$bj) + $area > 0} continue
          set distance [expr {abs($di) + abs($dj)}]
          if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $bi $bj] }
        }
      }
      if {$best ne {}} { set found [lrange $best 1 2] }
    }
    if {$found eq {}} { lassign [list $i $j] bi bj } else { lassign $found bi bj }
    set used($bi,$bj) [expr {$used($bi,$bj) + $area}]
    if {$bi == $i && $bj == $j} continue
    set x0 [expr {$core_x + $bi * $bin_size}]
    set y0 [expr {$core_y + $bj * $bin_size}]
    set nx [expr {min(max($cx, $x0 + [$box dx]), $x0 + $bin_size - [$box dx])}]
    set ny [expr {min(max($cy, $y0 + $row_height), $y0 + $bin_size - $row_height)}]
    $inst setLocation [expr {$nx - [$box dx] / 2}] [expr {$ny - [$box dy] / 2}]
    incr spread
    if {max(abs($bi - $i), abs($bj - $j)) > 1} { incr spread_far }
  }
  puts "eco: $spread new cells moved to a bin with room ($spread_far beyond the next bin), bins of $bin_rows rows, filled to $bin_fill"
}

# only the new cells move into legal places
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]] &&
      ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed lose their wires, so that the router takes
# them again from the new global routes.
set touched [dict create]
foreach net $loose_nets {
  if {![catch {$net getName}]} { dict set touched [$net getName] $net }
}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [dict exists $moving [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted of them lose their wires"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# timing at the new placement, on the global routes
estimate_parasitics -global_routing
report_corners eco_netlist $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/paths_fast_hold.txt

# the chain description for the shift test
set handle [open $out/scan_chains.txt w]
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  puts $handle "chain $index [llength $flops] [dict get $chain scan_in] [dict get $chain scan_out]"
  foreach name $flops { puts $handle "  $name" }
}
close $handle

foreach name $removed_names { puts $report "cell removed $name" }
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [dict exists $moving [$inst getName]]} {
    puts $report "cell added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report

write_db $out/cps.odb
write_def $out/cps.def
