# openroad -exit scripts/check_placed.tcl, with DEF, NETLIST and the flow's settings in the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]

# utilization: the netlist before scan over the core, and the outline
set netlist_area 0.0
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}
close $handle
set utilization [expr {100.0 * $::env(FREEZE_NETLIST_AREA) / $core_area}]
verdict utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 0.5}] \
  "[format %.2f $utilization]% of the core from the frozen netlist, target $::env(CORE_UTILIZATION)%"
puts "INFO netlist utilization [format %.2f [expr {100.0 * $netlist_area / $core_area}]]% (the synthesized netlist before scan)"
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.02 * $::env(CORE_ASPECT)}] \
  "core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f $aspect]"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "INFO placed utilization [format %.2f [expr {100.0 * $placed_area / $core_area}]]% (cells, taps and macros)"

# macros: one row on the south edge, in order and facing as the flow says
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_macros {}
set previous_x -1
set row_ok 1
set row_detail {}
set bands $::env(MACRO_BAND)
foreach {master_name pattern orientation} $::env(MACRO_ROW) {
  set band [expr {round([lindex $bands [llength $row_macros]] * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    set row_ok 0
    lappend row_detail "[llength $found] of $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ne $orientation} { lappend problems "faces [$inst getOrient], not $orientation" }
  if {[$box yMin] != [$core yMin] + $band} { lappend problems "not on its band above the core's south edge" }
  if {([$box xMin] - [$core xMin]) % $site_width} { lappend problems "off the site grid" }
  if {[$box xMin] <= $previous_x} { lappend problems "out of the west-to-east order" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "not fixed" }
  if {[llength $problems]} {
    set row_ok 0
    lappend row_detail "[$inst getName] [join $problems {, }]"
  }
  set previous_x [$box xMax]
  lappend row_macros $inst
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { incr macro_count }
}
if {$macro_count != [llength $row_macros]} {
  set row_ok 0
  lappend row_detail "$macro_count macros, [llength $row_macros] in the row"
}
verdict macros $row_ok [expr {$row_ok ? "[llength $row_macros] macros in order, facing as set, on the grid" : [join $row_detail "; "]}]

# halos: no cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
set first_intruder {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set box [$inst getBBox]
  foreach macro $row_macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$first_intruder eq ""} { set first_intruder [$inst getName] }
    }
  }
}
set blockages [llength [$block getBlockages]]
verdict halos [expr {$intruders == 0 && $blockages >= [llength $row_macros]}] \
  "$intruders cells within $::env(MACRO_HALO) um of a macro $first_intruder, $blockages placement blockages"

# pins by edge, layer and stretch
set macro_x1 [lmap inst $row_macros {[$inst getBBox] xMin}]
set macro_x2 [lmap inst $row_macros {[$inst getBBox] xMax}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
# AXI4 channels in the gaps of the macro row, or under their macros
if {$::env(AXI_PINS) eq "gaps"} {
  set axi_spans [list [lindex $macro_x2 0] [lindex $macro_x1 1] [lindex $macro_x2 6] [lindex $macro_x1 7] \
    [lindex $macro_x2 3] [lindex $macro_x1 4]]
} else {
  set axi_spans [list [lindex $macro_x1 0] [lindex $macro_x2 1] [lindex $macro_x1 6] [lindex $macro_x2 7] \
    [lindex $macro_x1 3] [lindex $macro_x2 4]]
}
lassign $axi_spans w_low w_high r_low r_high centre_low centre_high
set pin_rules [list \
  {pgi_*} top [lindex $macro_x1 0] [lindex $macro_x2 1] \
  {pgo_*} top [lindex $macro_x1 6] [lindex $macro_x2 7] \
  {cmd_*} top [expr {$middle - 30 * $dbu}] [expr {$middle + 30 * $dbu}] \
  {rsp_*} top [expr {$middle - 30 * $dbu}] [expr {$middle + 30 * $dbu}] \
  {clk} top [expr {$middle - 2 * $dbu}] [expr {$middle + 2 * $dbu}] \
  {*_rst_n} top [expr {$middle - 2 * $dbu}] [expr {$middle + 2 * $dbu}] \
  {m_axi_w*} bottom $w_low $w_high \
  {m_axi_r*} bottom $r_low $r_high \
  {m_axi_a*} bottom $centre_low $centre_high \
  {m_axi_b*} bottom $centre_low $centre_high \
  {s_axil_*} left [$die yMin] [$die yMax] \
  {reg_clk_phase} left [$die yMin] [$die yMax] \
  {scan_*} left [$die yMin] [$die yMax]]
set misplaced 0
set pins_checked 0
set misplaced_detail {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule {}
  foreach {pattern edge low high} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $low $high]
      break
    }
  }
  incr pins_checked
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$rule eq ""} {
    incr misplaced
    lappend misplaced_detail "$name has no side"
    continue
  }
  lassign $rule edge low high
  switch $edge {
    top { set ok [expr {[$pin_box yMax] == [$die yMax] && $x >= $low && $x <= $high && $layer eq $::env(PIN_LAYER_LONG)}] }
    bottom { set ok [expr {[$pin_box yMin] == [$die yMin] && $x >= $low && $x <= $high && $layer eq $::env(PIN_LAYER_LONG)}] }
    left { set ok [expr {[$pin_box xMin] == [$die xMin] && $y >= $low && $y <= $high && $layer in $::env(PIN_LAYERS_WEST)}] }
  }
  if {!$ok} {
    incr misplaced
    if {[llength $misplaced_detail] < 5} { lappend misplaced_detail "$name ($layer at [um $x], [um $y])" }
  }
}
verdict pins [expr {$misplaced == 0}] "$misplaced of $pins_checked pins off their edge, layer or stretch [join $misplaced_detail {, }]"

# scan chains, traced from each scan_in through SI and QN to its scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_FLOP)* [[$inst getMaster] getName]]} { incr scan_flops }
}
# SI pins on a net, also behind the buffers and inverter pairs that repair
# puts in; an SI behind an odd number of inverters is not a chain's
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      if {!$inverted} { lappend found $inst }
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      if {[$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet] $flip] }
    }
  }
  return $found
}
proc drives_port {net port {inverted 0}} {
  if {!$inverted && $port in [lmap bterm [$net getBTerms] {$bterm getName}]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set output [$inst findITerm Y]
    set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
    if {[$output getNet] ne "NULL" && [drives_port [$output getNet] $port $flip]} { return 1 }
  }
  return 0
}
set lengths {}
set chain_problems {}
set traced 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} break
    set last [lindex $next 0]
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} break
  }
  set reaches_out [expr {$net ne "NULL" && [drives_port $net "scan_out\[$chain\]"]}]
  if {!$reaches_out} { lappend chain_problems "chain $chain does not reach scan_out\[$chain\]" }
  if {$last ne "" && [string match $::env(SCAN_EXCLUDE) [$last getName]]} {
    lappend chain_problems "chain $chain ends on a synchronizer first stage"
  }
  lappend lengths $length
  incr traced $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {$traced != $scan_flops} { lappend chain_problems "$traced of $scan_flops scan flops in chains" }
if {$spread > $::env(SCAN_BALANCE_PCT)} { lappend chain_problems "spread [format %.1f $spread]%" }
verdict chains [expr {[llength $chain_problems] == 0}] \
  "[llength $lengths] chains of $shortest to $longest flops [join $chain_problems {, }]"

# routing layers: signals up to the top of SIGNAL_LAYERS (M7 at most), supplies up to M9
set tech [ord::get_db_tech]
set top_signal [$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] 1]]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} { incr high_pins }
    }
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}] }
    }
  }
}
set m9 [$tech findLayer M9]
verdict layers [expr {[$top_signal getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel] && $high_pins == 0 &&
  $supply_top == [$m9 getRoutingLevel]}] \
  "signals up to [$top_signal getName], $high_pins pins above it, top supply layer M$supply_top"

# blocked M7 tracks: an obstruction over the die's height on every fourth track
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set wanted 0
for {set i 0} {$i < [llength $tracks]} {incr i $::env(BLOCKED_M7_EVERY)} {
  incr wanted
  if {![dict exists $obstructed [lindex $tracks $i]]} { incr missing }
}
verdict blocked_m7 [expr {$missing == 0 && $wanted > 0}] "$missing of $wanted blocked M7 tracks missing"

# padding: a free site beside each scan flop, clock gate and cell of five or more pins
proc padded {master} {
  set name [$master getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} { return 1 }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  expr {$signal_pins >= $::env(PAD_MIN_PINS)}
}
set rows {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set tight 0
set padded_count 0
set first_tight {}
set pad [expr {$::env(PAD_SITES) * $site_width}]
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    if {![padded [$inst getMaster]]} continue
    incr padded_count
    set left_gap [expr {$i > 0 ? $x1 - [lindex $cells [expr {$i - 1}] 1] : $pad}]
    set right_gap [expr {$i < [llength $cells] - 1 ? [lindex $cells [expr {$i + 1}] 0] - $x2 : $pad}]
    if {$left_gap < $pad || $right_gap < $pad} {
      incr tight
      if {$first_tight eq ""} { set first_tight [$inst getName] }
    }
  }
}
verdict padding [expr {$tight == 0 && $padded_count > 0}] \
  "$tight of $padded_count padded cells without $::env(PAD_SITES) free site each side $first_tight"

if {$failures} {
  puts "check_placed: $failures checks failed"
  exit 1
}
puts "check_placed: all checks passed"
