# figures of a placed database for judging a floorplan: wire length,
# cell fill by region, worst setup by path class and the ready select
# trees, at the slow corner on placement estimates with ideal clocks
read_db $::env(STAGE_IN)/cps.odb
source flow/libraries.tcl
source flow/read_constraints.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# half-perimeter wire length of the signal nets
set hpwl 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set hpwl [expr {$hpwl + [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
}
puts [format "figures: hpwl %.0f um" $hpwl]

# Regions: the band under the macro row (below each keep-out and the gaps
# between them), the span over each macro pair or the caches up to the
# north edge, and the whole free core. Fill is standard-cell area over the
# region's free area, taps excluded.
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
set keepouts [lsort -integer -index 1 $keepouts]
set band {}
set previous {}
foreach keepout $keepouts {
  lassign $keepout - x1 y1 x2 y2
  if {[llength $previous]} {
    lassign $previous - - py1 px2
    if {$x1 > $px2} { lappend band [list $px2 [$core yMin] $x1 [expr {min($py1, $y1)}]] }
  } elseif {$x1 > [$core xMin]} {
    lappend band [list [$core xMin] [$core yMin] $x1 $y1]
  }
  lappend band [list $x1 [$core yMin] $x2 $y1]
  set previous [list - - $y1 $x2]
}
if {[lindex $previous 3] < [$core xMax]} {
  lappend band [list [lindex $previous 3] [$core yMin] [$core xMax] [lindex $previous 2]]
}
proc over {pattern} {
  set low {}
  set high {}
  set top {}
  foreach keepout $::keepouts {
    if {[string match $pattern [lindex $keepout 0]]} {
      lappend low [lindex $keepout 1]
      lappend high [lindex $keepout 3]
      lappend top [lindex $keepout 4]
    }
  }
  return [list [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$top] [tcl::mathfunc::max {*}$high] \
    [[$::block getCoreArea] yMax]]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$w <= 0 || $h <= 0} { return 0.0 }
  return [expr {double($w) * $h}]
}
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set regions [list core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] band $band \
  "over store pair" [over *store*] "over caches" [over *u_tec*] "over load pair" [over *load*]]
foreach {name boxes} $regions {
  set free 0.0
  set cells 0.0
  foreach box $boxes {
    set free [expr {$free + [overlap $box $box]}]
    foreach keepout $keepouts { set free [expr {$free - [overlap $box [lrange $keepout 1 4]]}] }
    foreach cell $cell_boxes { set cells [expr {$cells + [overlap $box $cell]}] }
  }
  if {$free <= 0} {
    puts [format "figures: fill %-16s none" $name]
    continue
  }
  puts [format "figures: fill %-16s %5.1f%% of %8.1f um2 free" $name [expr {100.0 * $cells / $free}] [expr {$free / $dbu / $dbu}]]
}

# worst setup slack by class, and from the two ready inputs
set macro_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set classes [list \
  all {list} \
  "input to register" {list -from [all_inputs]} \
  "register to output" {list -to [all_outputs]} \
  "from SRAMs" {list -from $macro_cells} \
  "into SRAMs" {list -to $macro_cells} \
  "m_axi_rvalid" {list -from [get_ports m_axi_rvalid]} \
  "m_axi_wready" {list -from [get_ports m_axi_wready]}]
foreach {name selection} $classes {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}[eval $selection]]
  if {![llength $paths]} { error "figures: no path for $name" }
  set path [lindex $paths 0]
  puts [format "figures: setup %-18s %7.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
