# trunk and branch nets: from the clock port, every net that drives a cell
# of the tree (buffer, inverter or clock gate), through those cells
proc clock_upper_nets {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  set upper {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set drives_tree 1
          lappend queue [$output getNet]
        }
      }
    }
    if {$drives_tree} { lappend upper $net }
  }
  return $upper
}

# the value of set_max_transition -clock_path in a mode's constraints
proc clock_slew_limit {sdc} {
  set handle [open $sdc]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> limit]} {
      return $limit
    }
  }
  error "clock_nets: [file tail $sdc] sets no set_max_transition -clock_path"
}

# nets among the given ones with wire on layers other than the clock
# layers, away from their pins by more than reach_um
proc clock_nets_off_layers {nets layers reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set decoder [odb::dbWireDecoder]
  set off {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    $decoder begin $wire
    set layer NULL
    set previous {}
    set found 0
    while {!$found} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [$decoder getLayer]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {[llength $previous] && [$layer getName] ni $layers} {
          lassign $previous px py
          set near 0
          foreach box $pins {
            if {min($px, $x) >= [$box xMin] - $reach && max($px, $x) <= [$box xMax] + $reach &&
                min($py, $y) >= [$box yMin] - $reach && max($py, $y) <= [$box yMax] + $reach} {
              set near 1
              break
            }
          }
          if {!$near} { set found 1 }
        }
        set previous [list $x $y]
      }
    }
    if {$found} { lappend off $net }
  }
  return $off
}

# A timing-driven route can take a trunk or branch net under the M6
# landing of a supply via stack on M4 and M5, which the clock-layer rule
# forbids. Such nets lose their wires and are routed again without
# timing, which keeps them to their guides; a whole route without timing
# cost 33 ps of setup (route-14).
proc reroute_clock_nets_off_layers {stage out} {
  set trunk_nets [clock_upper_nets clk]
  set layers [split $::env(CLOCK_LAYERS) -]
  set off_nets [clock_nets_off_layers $trunk_nets $layers 1.0]
  puts "$stage: [llength $off_nets] trunk and branch nets off the clock layers"
  if {![llength $off_nets]} { return 0 }
  foreach net $off_nets {
    odb::dbWire_destroy [$net getWire]
  }
  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route -no_timing -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set off_nets [clock_nets_off_layers $trunk_nets $layers 1.0]
  puts "$stage: [llength $off_nets] trunk and branch nets off the clock layers after routing them again"
  return [llength $off_nets]
}
