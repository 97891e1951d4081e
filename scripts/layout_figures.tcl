# openroad -exit scripts/layout_figures.tcl, with DEF, NETLIST (the synthesized one) and the flow's settings in the environment
source scripts/read_layout.tcl

set failures 0
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

proc area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# fill as the floorplan defines it: cells and SRAMs of the synthesized
# netlist, before scan, over the core
set netlist_area 0.0
set netlist_macro_area 0.0
set netlist_cells 0
set unknown {}
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell]} continue
  if {$cell in {module input output inout wire assign}} continue
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    dict incr unknown $cell
    continue
  }
  set netlist_area [expr {$netlist_area + [area $master]}]
  if {[$master getType] eq "BLOCK"} {
    set netlist_macro_area [expr {$netlist_macro_area + [area $master]}]
  }
  incr netlist_cells
}
close $handle
if {!$netlist_cells} {
  error "layout_figures: no cell of $::env(NETLIST) is in the libraries"
}
if {[dict size $unknown]} {
  error "layout_figures: $::env(NETLIST) names masters that no LEF holds: [dict keys $unknown]"
}

# The outline is the release's, sized at its freeze, so the frozen
# netlist's area must still give the target on this core.
set freeze_fill [expr {100.0 * $::env(FREEZE_NETLIST_AREA) / $core_area}]
set outline_ok [expr {abs($freeze_fill - $::env(CORE_UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)}]
if {!$outline_ok} { incr failures }
puts [format "figures: outline %.2f x %.2f um core of %.1f um2, the release freeze's %.1f um2 fill %.2f%%, target %s%% within %s, %s" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area $::env(FREEZE_NETLIST_AREA) \
  $freeze_fill $::env(CORE_UTILIZATION) $::env(UTILIZATION_TOLERANCE) [expr {$outline_ok ? "met" : "missed"}]]

# The netlist's own fill of that outline is recorded, not held to the
# target. Its bound is the fill at which the cells beside the SRAMs would
# take PLACE_DENSITY of the rows, the density global placement spreads
# them to; past it the placer has to raise its density over the setting.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set fill [expr {100.0 * $netlist_area / $core_area}]
set fill_bound [expr {100.0 * ($netlist_macro_area + $::env(PLACE_DENSITY) * $row_area) / $core_area}]
set fill_ok [expr {$fill <= $fill_bound}]
if {!$fill_ok} { incr failures }
puts [format "figures: starting fill %.2f%% of the release outline (%d cells and SRAMs of the synthesized netlist before scan, %.1f um2), beside the release freeze's %s%% of %.1f um2, bound %.2f%%, %s" \
  $fill $netlist_cells $netlist_area $::env(CORE_UTILIZATION) $::env(FREEZE_NETLIST_AREA) $fill_bound \
  [expr {$fill_ok ? "met" : "missed"}]]
puts [format "figures: fill bound from the SRAMs' %.1f um2 and cells at density %s of the %.1f um2 of rows (the netlist's cells take %.2f%% of the rows)" \
  $netlist_macro_area $::env(PLACE_DENSITY) $row_area [expr {100.0 * ($netlist_area - $netlist_macro_area) / $row_area}]]

# the layout's own share, every placed instance counted
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area [$inst getMaster]]}]
}
puts [format "figures: placed utilization %.2f%% (every instance, taps, fill and buffers too)" \
  [expr {100.0 * $placed_area / $core_area}]]

# threshold mix over the logic cells, physical cells aside
set logic_cells 0
set by_threshold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    error "layout_figures: [$master getName] has no threshold in its name"
  }
  incr logic_cells
  dict incr by_threshold $threshold
}
if {!$logic_cells} {
  error "layout_figures: the layout holds no logic cell"
}
set share {}
foreach threshold {L R SL} {
  dict set share $threshold [expr {[dict exists $by_threshold $threshold] ? 100.0 * [dict get $by_threshold $threshold] / $logic_cells : 0.0}]
}
set slvt_ok [expr {[dict get $share SL] <= $::env(SLVT_MAX_PCT)}]
if {!$slvt_ok} { incr failures }
puts [format "figures: SLVT %.2f%% of %d logic cells (LVT %.2f%%, RVT %.2f%%), limit %s%%, %s" \
  [dict get $share SL] $logic_cells [dict get $share L] [dict get $share R] $::env(SLVT_MAX_PCT) \
  [expr {$slvt_ok ? "met" : "missed"}]]

if {$failures} {
  puts "FIGURES FAIL: $failures figures missed"
  exit 1
}
puts "FIGURES PASS"
