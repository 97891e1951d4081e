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

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers; their clock pins come off for the build and go
# onto the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# The platform's clock wire is far more resistive than M5, where the
# trunk's estimate belongs.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# each SRAM joins the leaf net of its own clock whose driver lies nearest
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc leaf_nets {net} {
  set leaves {}
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match {BUF*} [$master getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      lappend leaves {*}[leaf_nets $next]
    } else {
      set has_sink 1
    }
  }
  if {$has_sink} { lappend leaves $net }
  return $leaves
}
foreach entry $sram_clocks {
  lassign $entry pin net
  lassign [centre [$pin getInst]] sram_x sram_y
  set best_net $net
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] x y
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $leaf
      }
    }
  }
  $pin connect $best_net
  puts "cts: [[$pin getInst] getName] clocked from [$best_net getName]"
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

# electrical repair, then setup and hold at both corners
repair_electrical
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
