set views $::env(VIEWS)
set out $::env(OUT_DIR)
set failed 0

proc verdict {name pass detail} {
  global failed
  puts [format "check_views: %-10s %s  %s" $name [expr {$pass ? "pass" : "FAIL"}] $detail]
  if {!$pass} { set failed 1 }
}

# pins and sides of the DEF
set file [open $views/cps.def]
set def_pins {}
set m7_tracks {}
set m7_blocked {}
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} continue
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
  if {[regexp {^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;} $line -> start count step]} {
    for {set i 0} {$i < $count} {incr i} { lappend m7_tracks [expr {$start + $i * $step}] }
  }
  if {[regexp {^\s+- LAYER M7 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2] && $y1 == 0 && $y2 == $die_y} {
    lappend m7_blocked [expr {($x1 + $x2) / 2}]
  }
  if {[regexp {^\s+- (\S+) \+ NET \S+ .*\+ DIRECTION (\S+) \+ USE SIGNAL} $line -> pin direction]} {
    dict set def_pins $pin direction $direction
  } elseif {[regexp {^\s+- } $line]} {
    set pin ""
  }
  if {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    dict set def_pins $pin shape [list $layer $x1 $y1 $x2 $y2]
  }
  if {$pin ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} { error "check_views: pin $pin stands in orientation $orient" }
    lassign [dict get $def_pins $pin shape] layer x1 y1 x2 y2
    dict set def_pins $pin box [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  if {[string match "END PINS*" $line]} break
}
while {[gets $file line] >= 0} {
  if {[regexp {^\s+- LAYER M7 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2] && $y1 == 0 && $y2 == $die_y} {
    lappend m7_blocked [expr {($x1 + $x2) / 2}]
  }
  if {[string match "END BLOCKAGES*" $line]} break
}
close $file

proc side {box width height} {
  lassign $box layer x1 y1 x2 y2
  if {$y2 == $height} { return north }
  if {$y1 == 0} { return south }
  if {$x1 == 0} { return west }
  if {$x2 == $width} { return east }
  return inside
}

# the abstract, read as a library cell
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $views/cps.lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster cps]] ne "NULL"} { set master $found }
}
if {$master eq ""} { error "check_views: no cps in the abstract" }
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$lef_dbu != $dbu} { error "check_views: the LEF counts $lef_dbu units a micron, the DEF $dbu" }
set width [$master getWidth]
set height [$master getHeight]
verdict outline [expr {$width == $die_x && $height == $die_y}] "abstract [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um, DEF die [expr {$die_x / double($dbu)}] by [expr {$die_y / double($dbu)}] um"

set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] $boxes]
}

set mismatched {}
set sides {}
dict for {name record} $def_pins {
  set box [dict get $record box]
  set side [side $box $die_x $die_y]
  dict incr sides $side
  if {![dict exists $lef_pins $name]} { lappend mismatched "$name (not in the abstract)"; continue }
  lassign [dict get $lef_pins $name] direction boxes
  if {$direction ne [dict get $record direction]} { lappend mismatched "$name ($direction in the abstract)" }
  if {$boxes ne [list $box]} { lappend mismatched "$name ($boxes in the abstract, [side [lindex $boxes 0] $width $height]; $box, $side in the DEF)" }
  if {$side eq "inside"} { lappend mismatched "$name (on no edge)" }
}
dict for {name record} $lef_pins {
  if {![dict exists $def_pins $name]} { lappend mismatched "$name (not in the DEF)" }
}
verdict pins [expr {![llength $mismatched]}] "[dict size $def_pins] DEF and [dict size $lef_pins] abstract pins, [join [lmap {side count} $sides {string cat $side " " $count}] {, }][expr {[llength $mismatched] ? "; differ: [join [lrange $mismatched 0 4] {; }]" : ""}]"

# M7: the open corridors of the abstract fit a wire on every reserved
# track and on no other; at the outline the chip's own spacing applies
set m7 [[ord::get_db_tech] findLayer M7]
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set closed {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > 0 || [$box yMax] < $height} continue
  lappend closed [list [$box xMin] [$box xMax]]
}
set closed [lsort -integer -index 0 $closed]
set open {}
set x 0
foreach span [concat $closed [list [list $width $width]]] {
  lassign $span x1 x2
  if {$x1 > $x} { lappend open [list $x $x1] }
  set x [expr {max($x, $x2)}]
}
set usable {}
foreach track $m7_tracks {
  foreach span $open {
    lassign $span low high
    if {($track - $reach >= $low || $low == 0) && ($track + $reach <= $high || $high == $width)} { lappend usable $track }
  }
}
set reserved {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i $::env(BLOCKED_M7_EVERY)} { lappend reserved [lindex $m7_tracks $i] }
verdict tracks [expr {[llength $reserved] && $usable eq $reserved && [lsort -integer $m7_blocked] eq $reserved}] \
  "[llength $usable] M7 tracks open in the abstract, [llength $reserved] reserved (every $::env(BLOCKED_M7_EVERY)th of [llength $m7_tracks]), [llength $m7_blocked] blocked in the DEF"

# every port has an arc or a check in each view, but for the tied outputs
# and the mode's held inputs
set tied $::env(VIEWS_TIED)
foreach lib [lsort [glob $views/*.lib]] {
  set name [file rootname [file tail $lib]]
  read_liberty $lib
  set cell [lindex [get_lib_cells $name/cps] 0]
  set mode [expr {[string match cps_scan_shift_* $name] ? "scan_shift" : "func"}]
  set corner [lindex [split $name _] end]
  set held {}
  set file [open $views/cps_${mode}_$corner.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} { lappend held $port }
  }
  close $file

  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict set timed [[$arcs from] name] 1
    dict set timed [[$arcs to] name] 1
  }
  set missing {}
  set count 0
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[sta::liberty_port_direction $port] ni {input output}} continue
    set port_name [$port name]
    incr count
    if {![dict exists $lef_pins $port_name]} { lappend missing "$port_name (not in the abstract)"; continue }
    if {[dict exists $timed $port_name]} continue
    set excused 0
    foreach pattern [concat $tied $held] {
      if {$port_name eq $pattern || [string match "$pattern\\\[*\\\]" $port_name]} { set excused 1 }
    }
    if {!$excused} { lappend missing $port_name }
  }
  set pass [expr {![llength $missing] && $count == [dict size $lef_pins]}]
  verdict arcs $pass "$name: $count ports, [llength [$cell timing_arc_sets]] arc sets, held [join $held {, }][expr {[llength $missing] ? "; without an arc: [join [lrange $missing 0 4] {, }] ([llength $missing])" : ""}]"
}

# port slacks
proc read_slacks {path} {
  set slacks {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line name setup hold
    dict set slacks $name [list $setup $hold]
  }
  close $file
  return $slacks
}
proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

# The hand-off constraints give the source's slacks: inputs exactly, and
# outputs no better and at most the common-path credit worse, which is no
# more than the spread of the reference register's early and late clock.
foreach mode {func shift} {
  set source [read_slacks $views/logs/ports_${mode}_ss.txt]
  set handoff [read_slacks $out/handoff_$mode.txt]
  set credit 0.0
  set file [open $views/logs/references_${mode}_ss.txt]
  while {[gets $file line] >= 0} {
    lassign $line clock pin early late
    set credit [expr {max($credit, $late - $early)}]
  }
  close $file
  set worst_input 0.0
  set worst_output 0.0
  set bad {}
  dict for {name pair} $source {
    if {$name eq $::env(VIEWS_CLOCK)} continue
    foreach value $pair other [dict get $handoff $name] {
      if {![finite $value] || ![finite $other]} {
        if {[finite $value] != [finite $other]} { lappend bad "$name ($value against $other)" }
        continue
      }
      set gap [expr {$value - $other}]
      if {[dict exists $lef_pins $name] && [lindex [dict get $lef_pins $name] 0] eq "OUTPUT"} {
        set worst_output [expr {max($worst_output, $gap)}]
        if {$gap < -0.01 || $gap > $credit + 0.01} { lappend bad "$name ([format %.3f $gap] ps)" }
      } else {
        set worst_input [expr {max($worst_input, abs($gap))}]
        if {abs($gap) > 0.01} { lappend bad "$name ([format %.3f $gap] ps)" }
      }
    }
  }
  verdict handoff [expr {![llength $bad]}] [format "%s at SS: inputs within %.3f ps of the source constraints, outputs up to %.3f ps worse (credit bound %.3f ps)%s" \
    $mode $worst_input $worst_output $credit [expr {[llength $bad] ? "; off: [join [lrange $bad 0 4] {, }] ([llength $bad])" : ""}]]
}

# the SS view against the block at the tables' own points
set block [read_slacks $out/block.txt]
set view [read_slacks $out/view.txt]
set tolerance $::env(VIEWS_TOLERANCE_PS)
set worst {0.0 none}
set bad {}
set compared 0
dict for {name pair} $block {
  if {$name eq $::env(VIEWS_CLOCK) || ![dict exists $lef_pins $name]} continue
  foreach value $pair other [dict get $view $name] kind {setup hold} {
    if {![finite $value] || ![finite $other]} {
      if {[finite $value] != [finite $other]} { lappend bad "$name $kind ($value in the block, $other in the view)" }
      continue
    }
    incr compared
    set gap [expr {$other - $value}]
    if {abs($gap) > abs([lindex $worst 0])} { set worst [list $gap "$name $kind"] }
    if {abs($gap) > $tolerance} { lappend bad "$name $kind ([format %+.2f $gap] ps)" }
  }
}
verdict timing [expr {![llength $bad] && $compared > 0}] [format "%d port slacks of cps_ss.lib against the block, worst %+.2f ps (%s), tolerance %.1f ps%s" \
  $compared [lindex $worst 0] [lindex $worst 1] $tolerance [expr {[llength $bad] ? "; off: [join [lrange $bad 0 4] {, }] ([llength $bad])" : ""}]]

puts [expr {$failed ? "CHECK VIEWS FAIL" : "CHECK VIEWS PASS"}]
