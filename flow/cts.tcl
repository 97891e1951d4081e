set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/corners.tcl
source flow/read_constraints.tcl
source flow/padding.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# a buffer at every port that meets logic
buffer_ports -inputs -outputs

# buffer_ports leaves out scan_en and scan_mode, which case analysis holds;
# each gets a buffer beside its pin, inside the core, or its net runs
# 120 um to 150 um to the first buffer of its tree.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${port}_pin -net_name ${port}_pin
}

# Each clock gate stands at the centre of the clock pins that it drives,
# so that the tree hangs it at the leaf level. Placed by its enable logic,
# a gate 20 um to 80 um from its registers fired up to 170 ps ahead of
# them, and its enable path lost that lead. Where its pins spread wider
# than CLOCK_GATE_SPAN_UM, they go to groups within that span, and each
# group gets a copy of the gate with the same clock, enable and test
# enable; one gate at the centre of two distant groups had left 84 ps of
# slew at the tree's buffers (route-18).
set span [expr {round($::env(CLOCK_GATE_SPAN_UM) * $dbu)}]
set gates [list]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  # the register clock's gate is the source of the generated clock clk_reg
  if {[string map {\\ {}} [$inst getName]] eq $::env(REGISTER_CLOCK_GATE)} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  # an SRAM's gate is placed beside the macro's clock pin after the tree
  if {[lsearch -exact [lmap iterm [$gated getITerms] {[$iterm getInst] isBlock}] 1] >= 0} continue
  lappend gates $inst
}
set gates_moved 0
set gate_copies 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend pins [list $x $y $iterm]
  }
  if {![llength $pins]} continue

  # groups by position, taken west to east: {x1 y1 x2 y2 pins}
  set groups {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] x1 y1 x2 y2 members
      set nx1 [expr {min($x1, $x)}]
      set ny1 [expr {min($y1, $y)}]
      set nx2 [expr {max($x2, $x)}]
      set ny2 [expr {max($y2, $y)}]
      if {$nx2 - $nx1 <= $span && $ny2 - $ny1 <= $span} {
        lset groups $i [list $nx1 $ny1 $nx2 $ny2 [concat $members [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y $x $y [list $pin]]
    }
  }

  set index 0
  foreach group $groups {
    set members [lindex $group 4]
    set sum_x 0
    set sum_y 0
    foreach pin $members {
      incr sum_x [lindex $pin 0]
      incr sum_y [lindex $pin 1]
    }
    set gate $inst
    if {$index > 0} {
      set name "[$inst getName]_copy$index"
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach terminal {CLK ENA SE} {
        [$gate findITerm $terminal] connect [[$inst findITerm $terminal] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach pin $members {
        set iterm [lindex $pin 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $gate setPlacementStatus PLACED
    incr index
  }
  incr gates_moved
}
puts "cts: $gates_moved clock gates moved to the centre of their clock pins, $gate_copies copies for groups beyond $::env(CLOCK_GATE_SPAN_UM) um"
detailed_placement

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. A gated SRAM's clock gate loses its clock pin for
# the build, an ungated SRAM its own clock pin; both go onto the register
# tree after it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [net_driver [$pin getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate_clock [[$driver getInst] findITerm CLK]
    lappend sram_gates [list $pin [$driver getInst] [$gate_clock getNet]]
    $gate_clock disconnect
  } else {
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# The platform's clock wire is far more resistive than M5, where the
# trunk's estimate belongs.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none

estimate_parasitics -placement

# the tree's nets and arrivals
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc is_buffer {iterm} {
  string match BUF* [[[$iterm getInst] getMaster] getName]
}
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer $iterm]} {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $nets
}
proc branch_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc pin_of {iterm} {
  get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc arrival {iterm} {
  get_property [pin_of $iterm] arrival_max_rise
}

# buffer-driven nets of the tree under net as {net arrival x y}, at their
# drivers, and the median arrival at the leaf buffers' inputs
proc tree_arrivals {net} {
  set candidates {}
  set leaf_inputs {}
  foreach tree_net [tree_nets [branch_root $net]] {
    set driver [net_driver $tree_net]
    if {$driver eq "NULL" || ![is_buffer $driver]} continue
    lassign [centre [$driver getInst]] x y
    lappend candidates [list $tree_net [arrival $driver] $x $y]
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer $iterm]} {
        lappend leaf_inputs [arrival [[$driver getInst] findITerm A]]
        break
      }
    }
  }
  if {![llength $leaf_inputs]} { return [list $candidates {}] }
  list $candidates [lindex [lsort -real $leaf_inputs] [expr {[llength $leaf_inputs] / 2}]]
}

# the candidate within CLOCK_AHEAD_REACH_UM of x y whose arrival lies
# closest to target, else the given net
proc nearest_feed {candidates x y target net} {
  set reach [expr {$::env(CLOCK_AHEAD_REACH_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set feed $net
  set best inf
  foreach candidate $candidates {
    lassign $candidate tree_net arrival feed_x feed_y
    if {abs($feed_x - $x) + abs($feed_y - $y) > $reach} continue
    if {abs($arrival - $target) < $best} {
      set best [expr {abs($arrival - $target)}]
      set feed $tree_net
    }
  }
  return $feed
}

# On a shared leaf an SRAM's large clock pin came 50 to 100 ps after the
# registers at the slow corner, with a slow edge, and every SRAM input paid
# for it in hold buffers. Each SRAM gets a buffer of its own, fed so that it
# is clocked SRAM_CLOCK_LEAD ahead of the registers; its 50 ps hold time then
# costs fewer buffers, and its inputs have setup slack to spare. The buffer
# of an ungated SRAM hangs on the tree net whose arrival lies closest to
# the leaf buffers' inputs less the lead.
foreach entry $sram_clocks {
  lassign $entry pin net
  set name [string map {\\ {} / _} [[$pin getInst] getName]]_clock
  lassign [tree_arrivals $net] candidates leaf_input
  if {$leaf_input eq ""} continue
  set target [expr {$leaf_input - $::env(SRAM_CLOCK_LEAD)}]
  lassign [centre $pin] x y
  set feed [nearest_feed $candidates $x $y $target $net]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $new_net
  $pin connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s drives %s from %s, %.1f ps against a target of %.1f ps" \
    $name [[$pin getInst] getName] [$feed getName] [arrival [net_driver $feed]] $target]
}

# An ICGx1 would give the macro's 25 fF clock pin a 270 ps edge at the slow
# corner, so a gated SRAM's gate drives a buffer of its own, and both stand
# beside the macro's clock pin, outside the halo. The gate hangs on the tree
# net whose arrival leads the registers' median by SRAM_CLOCK_LEAD plus the
# gate's and the buffer's delays, as timed from a first feed; the gate's
# enable is timed against that early edge.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach entry $sram_gates {
  lassign $entry pin gate net
  set macro [$pin getInst]
  set name [string map {\\ {} / _} [$macro getName]]_clock
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType CLOCK
  $pin disconnect
  $pin connect $pin_net
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $pin_net

  # the buffer next to the macro's edge, the gate beyond it
  lassign [centre $pin] pin_x pin_y
  set box [$macro getBBox]
  set y [expr {$pin_y - [$buffer_master getHeight] / 2}]
  set buffer_width [$buffer_master getWidth]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $halo - $buffer_width}]
    set gate_x [expr {$buffer_x - [[$gate getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
    set gate_x [expr {$buffer_x + $buffer_width}]
  }
  $buffer setLocation $buffer_x $y
  $gate setLocation $gate_x $y
  $buffer setPlacementStatus PLACED
  $gate setPlacementStatus PLACED
}
if {[llength $sram_gates]} {
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lappend registers [arrival $clock_pin]
  }
  set registers [lindex [lsort -real $registers] [expr {[llength $registers] / 2}]]
  set delays {}
  foreach pass {first timed} {
    foreach entry $sram_gates {
      lassign $entry pin gate net
      set delay [expr {[dict exists $delays $gate] ? [dict get $delays $gate] : 0}]
      set clock_pin [$gate findITerm CLK]
      lassign [tree_arrivals $net] candidates
      lassign [centre $gate] x y
      set feed [nearest_feed $candidates $x $y [expr {$registers - $::env(SRAM_CLOCK_LEAD) - $delay}] $net]
      if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
      $clock_pin connect $feed
    }
    estimate_parasitics -placement
    foreach entry $sram_gates {
      lassign $entry pin gate net
      set driver [net_driver [[$gate findITerm CLK] getNet]]
      if {$driver eq "NULL"} { set driver [$gate findITerm CLK] }
      dict set delays $gate [expr {[arrival $pin] - [arrival $driver]}]
    }
  }
  foreach entry $sram_gates {
    lassign $entry pin gate
    set gate_clock [arrival [$gate findITerm CLK]]
    puts [format "cts: %s on %s, clock %.1f ps, SRAM pin %.1f ps, %.1f ps ahead of the registers' median %.1f ps" \
      [$gate getName] [[[$gate findITerm CLK] getNet] getName] $gate_clock [arrival $pin] \
      [expr {$registers - [arrival $pin]}] $registers]
  }
}

# A net that drives clock gates or buffers beside registers would route
# as a leaf; its registers and SRAMs move to a buffer of their own, so that
# the net stays on the trunk layers.
source flow/clock_nets.tcl
set split_nets 0
foreach net [clock_upper_nets clk] {
  set sink_pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {^(BUF|INV|HB|CKINV|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend sink_pins $pin
  }
  if {![llength $sink_pins]} continue
  insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins $sink_pins \
    -buffer_name [$net getName]_sinks -net_name [$net getName]_sinks
  incr split_nets
}
puts "cts: $split_nets nets hand their registers to a leaf buffer"

# double spacing on the trunk and branches, the nets that drive the tree's
# own cells, the clock gates among them; nets to registers alone keep the
# default rule
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  create_ndr -name clock_trunk -spacing {M6:M7 *2}
}
set upper_nets [clock_upper_nets clk]
foreach net $upper_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $upper_nets] trunk and branch nets on the double-spacing rule"
detailed_placement

# port budgets follow the tree once it is built
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corners cts_before_repair $out/timing_before_repair.txt

# Electrical repair, then setup and hold at both corners. Hold is mended
# here only where the placement estimate misses it, without the margin;
# the margin is added on the extracted wires of the routed layout.
repair_electrical
repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PLACED) -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
report_corners cts $out/timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $out/paths_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/paths_fast_hold.txt
report_clock_skew -setup
report_design_area

write_db $out/cps.odb
write_def $out/cps.def
