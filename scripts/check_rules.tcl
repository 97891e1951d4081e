# openroad -exit scripts/check_rules.tcl, with DEF, RULE_PARTS and the RULE_* settings in the environment
source scripts/read_layout.tcl

set tech [ord::get_db_tech]
set parts $::env(RULE_PARTS)
set counts {}

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc report {name count detail} {
  global counts
  dict set counts $name $count
  puts [format "rules: %-16s %6d  %s" $name $count $detail]
}

# Decodes a net's routed wire into segments {layer x1 y1 x2 y2 width} and
# via shapes {layer x1 y1 x2 y2}, both in database units.
set decoder [odb::dbWireDecoder]
proc wire_shapes {net} {
  global tech decoder
  set segments {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $segments $vias]
  }
  $decoder begin $wire
  set layer NULL
  set width 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        if {[llength $previous]} {
          lassign $previous px py
          lappend segments [list [$layer getName] [expr {min($px, $x)}] [expr {min($py, $y)}] \
            [expr {max($px, $x)}] [expr {max($py, $y)}] $width]
        }
        set previous [list $x $y]
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        if {![llength $previous]} {
          error "check_rules: a via of [$net getName] has no point"
        }
        lassign $previous px py
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
          lappend vias [list [$box_layer getName] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
            [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        }
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      } \
      $odb::dbWireDecoder_RECT {
        # the patch's own offsets are not readable from Tcl, so it is taken
        # as a square of the wire's width on its point
        if {![llength $previous]} {
          error "check_rules: a patch of [$net getName] has no point"
        }
        lassign $previous px py
        set half [expr {$width / 2}]
        lappend vias [list [$layer getName] [expr {$px - $half}] [expr {$py - $half}] \
          [expr {$px + $half}] [expr {$py + $half}]]
      }
  }
  return [list $segments $vias]
}

# clock trunks and branches: every net of the tree that drives a clock
# buffer or gate, on M6 and M7 under a rule of double spacing
if {"clock" in $parts} {
  set tree_patterns $::env(RULE_CLOCK_TREE_CELLS)
  set trunk_layers $::env(RULE_CLOCK_LAYERS)
  set access [expr {round($::env(RULE_CLOCK_ACCESS_UM) * $dbu)}]

  set root [$block findBTerm $::env(RULE_CLOCK_PORT)]
  if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    error "check_rules: no clock port $::env(RULE_CLOCK_PORT)"
  }
  set queue [list [$root getNet]]
  set seen {}
  set upper_nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      set in_tree 0
      foreach pattern $tree_patterns {
        if {[string match $pattern $master_name]} { set in_tree 1 }
      }
      if {!$in_tree} continue

      # a dummy load of the tree builder drives nothing and does not count
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set loads 0
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} { incr loads }
        }
        if {$loads || [llength [[$output getNet] getBTerms]]} {
          set drives_tree 1
          lappend queue [$output getNet]
        }
      }
    }
    if {$drives_tree} {
      lappend upper_nets $net
    }
  }

  set off_layer 0
  set off_layer_nets 0
  set off_layer_length 0
  set unrouted 0
  set spacing_misses 0
  foreach net $upper_nets {
    # wires off the trunk layers count unless they only reach down to a pin
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    lassign [wire_shapes $net] segments vias
    if {![llength $segments] && ![llength $vias]} {
      incr unrouted
      puts "rules: clock net [$net getName] is not routed"
      continue
    }
    set net_misses 0
    foreach segment $segments {
      lassign $segment layer x1 y1 x2 y2
      if {$layer in $trunk_layers} continue
      set reaches_pin 0
      foreach box $pins {
        if {$x1 >= [$box xMin] - $access && $x2 <= [$box xMax] + $access &&
            $y1 >= [$box yMin] - $access && $y2 <= [$box yMax] + $access} {
          set reaches_pin 1
          break
        }
      }
      if {$reaches_pin} continue
      incr off_layer
      incr net_misses
      incr off_layer_length [expr {$x2 - $x1 + $y2 - $y1}]
      if {$off_layer <= 10} {
        puts "rules: clock net [$net getName] runs on $layer from ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
      }
    }
    if {$net_misses} { incr off_layer_nets }

    # double spacing, by the net's non-default rule
    set rule [$net getNonDefaultRule]
    set spaced 1
    foreach layer_name $trunk_layers {
      set layer [$tech findLayer $layer_name]
      if {$rule eq "NULL" || [$rule getLayerRule $layer] eq "NULL" ||
          [[$rule getLayerRule $layer] getSpacing] < 2 * [$layer getSpacing]} {
        set spaced 0
      }
    }
    if {!$spaced} {
      incr spacing_misses
      if {$spacing_misses <= 10} {
        puts "rules: clock net [$net getName] has no rule of double spacing on $trunk_layers"
      }
    }
  }
  if {![llength $upper_nets]} {
    error "check_rules: no clock net above the leaf level is driven from $::env(RULE_CLOCK_PORT)"
  }
  report clock_layers $off_layer \
    "wires off $trunk_layers on $off_layer_nets of [llength $upper_nets] clock nets above the leaf level, [um $off_layer_length] um"
  report clock_unrouted $unrouted "clock nets above the leaf level without wires"
  report clock_spacing $spacing_misses "clock nets above the leaf level without double spacing on $trunk_layers"
}

# padding: a free site on each side of every scan flop, clock gate and
# cell with enough signal pins, against any neighbour in its row
if {"padding" in $parts} {
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set pad [expr {$::env(PAD_SITES) * $site_width}]

  set padded_masters {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set names {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          lappend names [$mterm getName]
        }
      }
      if {("SI" in $names && "SE" in $names) || "GCLK" in $names || [llength $names] >= $::env(PAD_MIN_PINS)} {
        dict set padded_masters [$master getName] 1
      }
    }
  }

  # instances by row, fill and decap aside
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in $::env(RULE_PAD_IGNORE)} continue
    set box [$inst getBBox]
    set first [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set last [expr {([$box yMax] - [$core yMin] - 1) / $row_height}]
    set padded [dict exists $padded_masters [[$inst getMaster] getName]]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend rows $index [list [$box xMin] [$box xMax] $padded [$inst getName]]
    }
  }

  set checked 0
  set crowded 0
  dict for {index cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set reach -1
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x1 x2 padded name
      if {$padded} {
        incr checked
        set left_ok [expr {$reach < 0 || $x1 - $reach >= $pad}]
        set right_ok [expr {$i == $count - 1 || [lindex $cells [expr {$i + 1}] 0] - $x2 >= $pad}]
        if {!$left_ok || !$right_ok} {
          incr crowded
          if {$crowded <= 10} {
            puts "rules: $name in row $index at x [um $x1] has a neighbour closer than $::env(PAD_SITES) site"
          }
        }
      }
      set reach [expr {max($reach, $x2)}]
    }
  }
  if {!$checked} {
    error "check_rules: no scan flop, clock gate or cell of $::env(PAD_MIN_PINS) pins is placed"
  }
  report padding $crowded "of $checked padded cells lack a free site on a side"
}

# blocked M7 tracks: every nth track of the layer's grid, counted from the
# first, as the floorplan blocks them
if {"tracks" in $parts} {
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    error "check_rules: the layout has no M7 tracks"
  }
  set tracks [$grid getGridX]
  set every $::env(BLOCKED_M7_EVERY)
  set first_track [lindex $tracks 0]
  set blocked_step [expr {([lindex $tracks 1] - $first_track) * $every}]
  set blocked_count [expr {([llength $tracks] + $every - 1) / $every}]
  set last_track [expr {$first_track + ($blocked_count - 1) * $blocked_step}]
  set half_width [expr {[$m7 getWidth] / 2}]

  # true where a shape's x span overlaps a blocked track's width
  proc on_blocked_track {x1 x2} {
    global first_track last_track blocked_step half_width
    set low [expr {$x1 - $half_width}]
    if {$low < $first_track} {
      set track $first_track
    } else {
      set track [expr {$first_track + (($low - $first_track) / $blocked_step + 1) * $blocked_step}]
    }
    expr {$track <= $last_track && $track < $x2 + $half_width}
  }

  set signal_hits 0
  set supply_hits 0
  set m7_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] vx vy
            foreach via_box [$via getBoxes] {
              if {[$via_box getTechLayer] ne $m7} continue
              incr m7_shapes
              if {[on_blocked_track [expr {$vx + [$via_box xMin]}] [expr {$vx + [$via_box xMax]}]]} {
                incr supply_hits
              }
            }
          } elseif {[$box getTechLayer] eq $m7} {
            incr m7_shapes
            if {[on_blocked_track [$box xMin] [$box xMax]]} { incr supply_hits }
          }
        }
      }
    }
    if {[$net getWire] eq "NULL"} continue
    lassign [wire_shapes $net] segments vias
    foreach segment $segments {
      lassign $segment layer x1 y1 x2 y2 width
      if {$layer ne "M7"} continue
      incr m7_shapes
      # a vertical segment spans its width, a horizontal one its ends too
      if {$x1 == $x2} {
        set hit [on_blocked_track [expr {$x1 - $width / 2}] [expr {$x1 + $width / 2}]]
      } else {
        set hit [on_blocked_track [expr {$x1 - $width / 2}] [expr {$x2 + $width / 2}]]
      }
      if {$hit} {
        incr signal_hits
        if {$signal_hits <= 10} {
          puts "rules: [$net getName] has M7 at x [um $x1] on a blocked track"
        }
      }
    }
    foreach shape $vias {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ne "M7"} continue
      incr m7_shapes
      if {[on_blocked_track $x1 $x2]} {
        incr signal_hits
        if {$signal_hits <= 10} {
          puts "rules: [$net getName] has an M7 via at x [um $x1] on a blocked track"
        }
      }
    }
  }
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { incr obstructions }
  }
  puts "rules: $blocked_count of [llength $tracks] M7 tracks blocked, pitch [um $blocked_step] um from x [um $first_track], $obstructions M7 obstructions, $m7_shapes M7 shapes"
  report tracks_signal $signal_hits "signal wires and vias on blocked M7 tracks"
  report tracks_supply $supply_hits "supply wires and vias on blocked M7 tracks"
}

# verdict
set failed 0
dict for {name count} $counts {
  if {$count} { incr failed }
}
if {![dict size $counts]} {
  error "check_rules: no part of the check ran (RULE_PARTS is '$parts')"
}
if {$failed} {
  puts "RULES FAIL: $failed of [dict size $counts] counts are not zero"
  exit 1
}
puts "RULES PASS: [dict size $counts] counts are zero"
