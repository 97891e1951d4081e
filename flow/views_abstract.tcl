set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# netlist without fill, tap and decap cells, the masters without a signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/cps.v

set file [open $out/cps.v]
set netlist [read $file]
close $file
foreach name $physical {
  if {[regexp "\\m$name\\M" $netlist]} {
    error "views: $name is still in the netlist"
  }
}
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} { incr logic_cells }
}
puts "views: netlist of $logic_cells instances, [llength $physical] physical-only masters left out"

# Every layer that the block uses is closed over the die, except the
# reserved M7 tracks, on which the chip routes.
write_abstract_lef -bloat_occupied_layers $out/cps.lef.full

set m7 [[ord::get_db_tech] findLayer M7]
set m7_half_width [expr {double([$m7 getWidth]) / $dbu / 2}]
set m7_spacing [expr {double([$m7 getSpacing]) / $dbu}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i $::env(BLOCKED_M7_EVERY)} {
  lappend reserved [expr {double([lindex $m7_tracks $i]) / $dbu}]
}

# the floorplan's blockages must sit on exactly these tracks
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  lappend blocked [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}
if {[lsort -real $blocked] ne $reserved} {
  error "views: the M7 blockages ([llength $blocked]) are not every $::env(BLOCKED_M7_EVERY)th M7 track ([llength $reserved])"
}

# A corridor is a wire's width and one spacing each side, so a chip wire
# fits on the reserved track and on no other.
set m7_rects {}
set x 0.0
set reach [expr {$m7_half_width + $m7_spacing}]
foreach track [concat $reserved [expr {$die_width + $reach}]] {
  set end [expr {min($track - $reach, $die_width)}]
  if {$end > $x} {
    lappend m7_rects [format "     RECT  %.3f 0 %.3f %.3f ;" $x $end $die_height]
  }
  set x [expr {$track + $reach}]
}

set file [open $out/cps.lef.full]
set lines [split [string trimright [read $file] \n] \n]
close $file
set lef {}
set in_obs 0
set layer ""
set covered {}
set replaced 0
foreach line $lines {
  set words [string trim [regsub -all {\s+} $line " "]]
  if {$words eq "OBS"} { set in_obs 1 }
  if {$in_obs && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
    lappend lef $line
    continue
  }
  if {$in_obs && [string match RECT* $words]} {
    if {[scan $words "RECT %f %f %f %f ;" x1 y1 x2 y2] == 4 && $x1 <= 0 && $y1 <= 0 &&
        $x2 >= $die_width - 0.001 && $y2 >= $die_height - 0.001} {
      lappend covered $layer
    }
    if {$layer eq "M7"} {
      lappend lef {*}$m7_rects
      incr replaced
      continue
    }
  }
  lappend lef $line
}
if {$replaced != 1} {
  error "views: the abstract holds $replaced M7 obstructions over the die, not one"
}
set file [open $out/cps.lef w]
puts $file [join $lef \n]
close $file
file delete $out/cps.lef.full

# outline, closed layers, and pins on the layers of their edges
set size [lsearch -inline -regexp $lef {^\s*SIZE }]
if {[scan $size " SIZE %f BY %f" width height] != 2 || abs($width - $die_width) > 0.001 ||
    abs($height - $die_height) > 0.001} {
  error "views: the abstract's size ($size) is not the die, $die_width by $die_height"
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
  if {$layer ni $covered} { lappend open_layers $layer }
}
if {[llength $open_layers]} {
  error "views: the abstract leaves $open_layers open over the die"
}

set lef_pins {}
set pin ""
foreach line $lef {
  set words [string trim $line]
  if {[regexp {^PIN (\S+)$} $words -> name]} { set pin $name; set use "" }
  if {$pin eq ""} continue
  regexp {^USE (\S+) ;$} $words -> use
  if {[regexp {^LAYER (\S+) ;$} $words -> layer] && $use eq "SIGNAL"} {
    dict lappend lef_pins $pin $layer
  }
  if {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $words -> x1 y1 x2 y2] && $use eq "SIGNAL"} {
    if {$y2 >= $die_height - 0.001 || $y1 <= 0.001} {
      set expected $::env(PIN_LAYER_LONG)
    } elseif {$x1 <= 0.001} {
      set expected $::env(PIN_LAYERS_WEST)
    } else {
      error "views: pin $pin of the abstract is on no west, north or south edge"
    }
    if {$layer ni $expected} {
      error "views: pin $pin of the abstract is on $layer, not $expected"
    }
  }
  if {[regexp {^END (\S+)$} $words -> name] && $name eq $pin} { set pin "" }
}
set bterm_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr bterm_count
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    error "views: port $name is missing from the abstract"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni [dict get $lef_pins $name]} {
        error "views: port $name lies on [[$box getTechLayer] getName] in the database but not in the abstract"
      }
    }
  }
}
if {[dict size $lef_pins] != $bterm_count} {
  error "views: the abstract has [dict size $lef_pins] signal pins for $bterm_count ports"
}
puts "views: abstract of [format %.3f $width] by [format %.3f $height] um, $bterm_count signal pins,\
  [llength $reserved] reserved M7 tracks open"
