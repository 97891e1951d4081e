set platform $::env(PLATFORM_DIR)
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design cps
source flow/read_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline: standard cells and macros of the netlist before scan at the
# target utilization, in a 4:1 core
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$netlist_area / ($::env(CORE_UTILIZATION) / 100.0)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts "floorplan: netlist area [format %.1f $netlist_area] um2, $rows rows of $sites sites at the target"

# the outline frozen with the RTL, where config.mk gives it
if {[info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  puts "floorplan: frozen outline of $rows rows of $sites sites"
}

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $::env(CORE_MARGIN)
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]

# macro row along the south edge, each on its band, found by master and
# instance name
set row_macros {}
set macro_width_sum 0.0
foreach {master_name pattern orientation} $::env(MACRO_ROW) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  set inst [lindex $found 0]
  lappend row_macros [list $inst $orientation]
  set macro_width_sum [expr {$macro_width_sum + double([[$inst getMaster] getWidth]) / $dbu}]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { incr macro_count }
}
if {$macro_count != [llength $row_macros]} {
  error "floorplan: the row names [llength $row_macros] of the $macro_count macros"
}

set gap_weights $::env(MACRO_GAPS)
set weight_sum [tcl::mathop::+ {*}$gap_weights]
set free_width [expr {$core_urx - $core_llx - $macro_width_sum}]
set halo $::env(MACRO_HALO)
set x [expr {$core_llx + $free_width * [lindex $gap_weights 0] / $weight_sum}]
set macro_boxes {}
set index 0
foreach entry $row_macros band $::env(MACRO_BAND) {
  lassign $entry inst orientation
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
  # the macros' M4 pins sit on tracks only at heights on both the row and
  # the M4 grid
  set y [expr {$core_lly + $band}]
  if {round($band * $dbu) % 2160} {
    error "floorplan: band $band um under [$inst getName] is not a multiple of 2.16 um"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  incr index
  set x [expr {$x + $width + $free_width * [lindex $gap_weights $index] / $weight_sum}]
}
foreach box $macro_boxes {
  if {[lindex $box 2] > $core_urx + 0.001 || [lindex $box 3] > $core_ury} {
    error "floorplan: the macro row does not fit the core"
  }
}

# halos: no rows and no cells within the halo of a macro
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  create_blockage -region [list [expr {max($x1 - $halo, $core_llx)}] [expr {max($y1 - $halo, $core_lly)}] \
    [expr {min($x2 + $halo, $core_urx)}] [expr {min($y2 + $halo, $core_ury)}]]
}

# Pins stand at release 1.1's places, on its layers and in its order, so
# that the chip's floorplan takes either grade. The release placed them
# over their logic: page input over the compressor and page output over
# the decompressor, commands, responses, clock and resets at mid-north,
# AXI4 in the gaps of the macro row, the register port, register phase and
# scan on the west edge. The table was written from release 1.1's routed
# DEF by scripts/check_outline.py. Another outline reads its own table,
# written in the same way from its first pass.
set tech [ord::get_db_tech]
proc read_pin_table {path} {
  set pins {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] ne "pin" || [lindex $line 2] ne "SIGNAL"} continue
    lappend pins [lrange $line 1 end]
  }
  close $handle
  return $pins
}

if {$::env(RELEASE_OUTLINE) ne ""} {
  set pins [read_pin_table $::env(RELEASE_OUTLINE)]
  set pin_source "the table's places"
} else {
  # First pass of a new outline: each channel of the reference table keeps
  # its order, layers and pitch, and is moved along its edge to the centre
  # of its macros' span or of the die. North pins keep their distance from
  # the north edge, and shifts keep the pins on their layers' tracks.
  set reference_die {}
  set handle [open $::env(PIN_REFERENCE)]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "die"} { set reference_die [lrange $line 1 end] }
  }
  close $handle
  lassign $reference_die - - reference_urx reference_ury
  set die_urx_dbu [$die xMax]
  set die_ury_dbu [$die yMax]
  set long_pitch 48
  set west_pitch 192
  set channels {}
  foreach {edge patterns anchor} $::env(PIN_CHANNELS) {
    lappend channels [list $edge [split $patterns ,] $anchor]
  }
  set members {}
  foreach pin [read_pin_table $::env(PIN_REFERENCE)] {
    lassign $pin name - side - layer x1 y1 x2 y2
    set channel -1
    for {set i 0} {$i < [llength $channels]} {incr i} {
      lassign [lindex $channels $i] edge patterns
      if {$edge ne $side} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set channel $i; break }
      }
      if {$channel >= 0} break
    }
    if {$channel < 0} {
      error "floorplan: reference pin $name on the $side edge is in no channel"
    }
    dict lappend members $channel $pin
  }
  set pins {}
  dict for {channel channel_pins} $members {
    lassign [lindex $channels $channel] edge - anchor
    if {$anchor eq "centre"} {
      set target [expr {$edge eq "west" ? $die_ury_dbu / 2.0 : $die_urx_dbu / 2.0}]
      set centre [expr {$edge eq "west" ? $reference_ury / 2.0 : $reference_urx / 2.0}]
    } else {
      set low {}
      set high {}
      foreach box $macro_boxes entry $row_macros {
        set matched 0
        foreach pattern [split $anchor ,] {
          if {[string match $pattern [[lindex $entry 0] getName]]} { set matched 1 }
        }
        if {!$matched} continue
        lappend low [expr {round([lindex $box 0] * $dbu)}]
        lappend high [expr {round([lindex $box 2] * $dbu)}]
      }
      if {![llength $low]} {
        error "floorplan: no macro matches the channel anchor $anchor"
      }
      set target [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]
      set low {}
      set high {}
      foreach pin $channel_pins {
        lassign $pin - - - - - x1 y1 x2 y2
        lappend low $x1
        lappend high $x2
      }
      set centre [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]
    }
    set pitch [expr {$edge eq "west" ? $west_pitch : $long_pitch}]
    set shift [expr {round(($target - $centre) / $pitch) * $pitch}]
    foreach pin $channel_pins {
      lassign $pin name - side order layer x1 y1 x2 y2
      switch $edge {
        west { set y1 [expr {$y1 + $shift}]; set y2 [expr {$y2 + $shift}] }
        north {
          set x1 [expr {$x1 + $shift}]; set x2 [expr {$x2 + $shift}]
          set y1 [expr {$y1 + $die_ury_dbu - $reference_ury}]; set y2 [expr {$y2 + $die_ury_dbu - $reference_ury}]
        }
        south { set x1 [expr {$x1 + $shift}]; set x2 [expr {$x2 + $shift}] }
      }
      lappend pins [list $name SIGNAL $side $order $layer $x1 $y1 $x2 $y2]
    }
  }

  # no pin may leave the die or overlap another on its layer
  set shapes {}
  foreach pin $pins {
    lassign $pin name - - - layer x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > $die_urx_dbu || $y2 > $die_ury_dbu} {
      error "floorplan: pin $name falls outside the die"
    }
    foreach other $shapes {
      lassign $other other_name other_layer ox1 oy1 ox2 oy2
      if {$layer eq $other_layer && $x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        error "floorplan: pins $name and $other_name overlap on $layer"
      }
    }
    lappend shapes [list $name $layer $x1 $y1 $x2 $y2]
  }
  set pin_source "[dict size $members] channels of the reference table"
}

set placed_pins 0
foreach pin $pins {
  lassign $pin name - - - layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: pin $name is no port of the netlist"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr placed_pins
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1} {
    error "floorplan: port [$bterm getName] has [llength [$bterm getBPins]] pins, not one"
  }
}
puts "floorplan: $placed_pins pins at $pin_source"

# taps, with rows cut around the macros
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance $::env(TAP_DISTANCE) -halo_width_x $halo -halo_width_y $halo

# blocked M7 tracks: every fourth track belongs to the chip's routing
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set m7_step [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set blocked_tracks {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i $::env(BLOCKED_M7_EVERY)} {
  set track [lindex $m7_tracks $i]
  lappend blocked_tracks $track
}

# power grid: rails on M1 and M2, M5 straps midway between blocked M7
# tracks (their via stacks to M8 land on M7), M8 and M9 straps on top
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $::env(PDN_STRAP_M5) m5_width m5_pitch
lassign $::env(PDN_STRAP_M8) m8_width m8_pitch
lassign $::env(PDN_STRAP_M9) m9_width m9_pitch
set blocked_pitch [expr {double($m7_step) * $::env(BLOCKED_M7_EVERY) / $dbu}]
set m5_centre [expr {double([lindex $blocked_tracks 0]) / $dbu + $blocked_pitch / 2.0}]
set m5_offset [expr {$m5_centre - $m5_width / 2.0 - $core_llx}]
while {$m5_offset < 1.0} {
  set m5_offset [expr {$m5_offset + $blocked_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the via arrays to the deck's spacing above M5. Seven
# rows under each M8 strap keep the stack's M6 pads within M6's width limit
# (0.64 um), where the full strap width gave 1.54 um pads that broke it and
# pushed double-spaced clock wires on M6 down to M4 around each stack.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

foreach track $blocked_tracks {
  odb::dbObstruction_create $block $m7 [expr {$track - $m7_half_width}] [$die yMin] \
    [expr {$track + $m7_half_width}] [$die yMax]
}
puts "floorplan: [llength $blocked_tracks] of [llength $m7_tracks] M7 tracks blocked"

# M8 and M9 carry no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# M7 supply shapes must keep off the blocked tracks
set m7_clashes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} continue
      foreach track $blocked_tracks {
        if {$track + $m7_half_width > [$box xMin] && $track - $m7_half_width < [$box xMax]} {
          incr m7_clashes
        }
      }
    }
  }
}
if {$m7_clashes} {
  error "floorplan: $m7_clashes M7 supply shapes lie on blocked tracks"
}

# routing layers and the clock rule: trunks and branches on M6 and M7 at
# double spacing
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
create_ndr -name clock_trunk -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net clk

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "floorplan: $open_supplies supply pins are not connected"
}
set utilization [expr {100.0 * $netlist_area / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]
puts "floorplan: core [format %.2f [expr {$core_urx - $core_llx}]] x [format %.2f [expr {$core_ury - $core_lly}]] um, utilization [format %.2f $utilization]%"

write_db $out/cps.odb
write_def $out/cps.def
