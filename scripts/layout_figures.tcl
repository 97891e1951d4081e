# openroad -exit scripts/layout_figures.tcl, with DEF, NETLIST (the synthesized one) and the flow's settings in the environment
source scripts/read_layout.tcl

set failures 0
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

proc area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# utilization as the floorplan defines it: cells and macros of the
# synthesized netlist, before scan, over the core
set netlist_area 0.0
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
  incr netlist_cells
}
close $handle
if {!$netlist_cells} {
  error "layout_figures: no cell of $::env(NETLIST) is in the libraries"
}
if {[dict size $unknown]} {
  error "layout_figures: $::env(NETLIST) names masters that no LEF holds: [dict keys $unknown]"
}
# The starting utilization fixed the outline at RTL freeze, so it is
# judged on the frozen netlist's area; the current netlist's share is
# printed beside it.
set utilization [expr {100.0 * $::env(FREEZE_NETLIST_AREA) / $core_area}]
set utilization_ok [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)}]
if {!$utilization_ok} { incr failures }
puts [format "figures: starting utilization %.2f%% (the frozen netlist's %.1f um2 over a core of %.1f um2), target %s%% within %s, %s" \
  $utilization $::env(FREEZE_NETLIST_AREA) $core_area $::env(CORE_UTILIZATION) $::env(UTILIZATION_TOLERANCE) \
  [expr {$utilization_ok ? "met" : "missed"}]]
puts [format "figures: netlist utilization %.2f%% (%d cells and macros of the synthesized netlist, %.1f um2)" \
  [expr {100.0 * $netlist_area / $core_area}] $netlist_cells $netlist_area]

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
