set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/libraries.tcl
source flow/read_constraints.tcl
source flow/padding.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers the pins in groups of at most fanout, level by level, from the
# port's net; consecutive pins of the list lie close together.
proc buffer_tree {root_net pins fanout name} {
  global block buffer_master
  set level 0
  while {[llength $pins] > $fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set group [lrange $pins $first [expr {$first + $fanout - 1}]]
      set buffer_name ${name}_${level}_[llength $drivers]
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
      set net [odb::dbNet_create $block ${buffer_name}_net]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root_net
      lappend drivers [$buffer findITerm A]
    }
    set pins $drivers
    incr level
  }
}

# The chains follow the clock tree. Flops behind one clock gate within one
# tile stand together in a chain, so that neighbours share a leaf of the
# tree; a neighbour on another branch sees the tree's skew and its on-chip
# variation, and takes hold buffers.
set tile [expr {round($::env(SCAN_GROUP_UM) * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP)* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set clock_driver clk
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set clock_driver [[$iterm getInst] getName] }
  }
  set group "$clock_driver [expr {$x / $tile}] [expr {$y / $tile}]"
  dict lappend group_members $group [list $x $y]
  lappend flops [list $inst $x $y $group]
}
dict for {group members} $group_members {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  dict set group_centre $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set flops [lmap entry $flops {concat $entry [dict get $group_centre [lindex $entry 3]]}]

# groups in bands of equal count from south to north; each chain runs
# east along the lower half of its band and back west along the upper half,
# so that it starts and ends near the scan pins on the west edge
proc by_group {entries index order} {
  set entries [lsort -integer -$order -index [expr {$index - 3}] $entries]
  set entries [lsort -index 3 $entries]
  lsort -integer -$order -index $index $entries
}
set flops [by_group $flops 5 increasing]
set chain_count $::env(SCAN_CHAINS)
set flop_count [llength $flops]

set port_order {}
foreach port [get_ports {scan_in[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  lappend port_order [list [$bterm getName] [[$bterm getBBox] yMin]]
}
set port_order [lsort -integer -index 1 $port_order]

set chains {}
set report [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set lower [by_group [lrange $band 0 [expr {$half - 1}]] 4 increasing]
  set upper [by_group [lrange $band $half end] 4 decreasing]
  set order [concat $lower $upper]

  set scan_in_name [lindex $port_order $chain 0]
  regexp {\[([0-9]+)\]} $scan_in_name -> index
  set scan_out_name "scan_out\[$index\]"

  # scan_in to the first flop, each QN to the next SI
  set previous_net [$block findNet $scan_in_name]
  set names {}
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous_net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous_net [$qn getNet]
    lappend names [$inst getName]
  }

  # the last QN drives scan_out through a buffer; the tie cell goes
  set out_net [$block findNet $scan_out_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set out_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm Y] connect $out_net
  set last_inst [lindex $order end 0]
  lassign [centre $last_inst] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  puts $report "chain $index [llength $names] $scan_in_name $scan_out_name"
  foreach name $names {
    puts $report "  $name"
  }
  lappend chains [list $index [llength $names] [lindex $names end]]
}
close $report

# each SI takes the QN of the flop before it, so a bit is inverted at every
# step of the shift; the chain file gives the order for the shift test

# balance and ends
set lengths [lmap chain $chains {lindex $chain 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts "scan_stitch: $chain_count chains of $shortest to $longest flops, spread [format %.2f $spread]%"
if {$spread > $::env(SCAN_BALANCE_PCT)} {
  error "scan_stitch: chains differ by more than $::env(SCAN_BALANCE_PCT)%"
}
foreach chain $chains {
  if {[string match $::env(SCAN_EXCLUDE) [lindex $chain 2]]} {
    error "scan_stitch: chain [lindex $chain 0] ends on a synchronizer first stage"
  }
}

# clock gates take scan_en on their test enable in place of the tie
set gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  $enable disconnect
  lappend gate_pins [list $enable {*}[centre $inst]]
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {!$loads && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# scan_en trees: one for the flops in chain order, one for the clock gates
set scan_enable [$block findNet scan_en]
set flop_pins {}
foreach entry $flops {
  lappend flop_pins [[lindex $entry 0] findITerm SE]
}
buffer_tree $scan_enable $flop_pins $::env(SCAN_ENABLE_FANOUT) scan_enable_flop
set gate_pins [lmap entry [lsort -integer -index 1 $gate_pins] {lindex $entry 0}]
if {[llength $gate_pins]} {
  set gate_net [odb::dbNet_create $block scan_enable_gate_net]
  set gate_root [odb::dbInst_create $block $buffer_master scan_enable_gate_root]
  foreach iterm $gate_pins {
    $iterm connect $gate_net
  }
  [$gate_root findITerm Y] connect $gate_net
  [$gate_root findITerm A] connect $scan_enable
  lassign [centre [[lindex $gate_pins 0] getInst]] x y
  $gate_root setLocation $x $y
  $gate_root setPlacementStatus PLACED
  buffer_tree $gate_net $gate_pins $::env(SCAN_ENABLE_FANOUT) scan_enable_gate
}
puts "scan_stitch: [llength $gate_pins] clock gates on scan_en"
global_connect

write_db $out/cps.odb
write_def $out/cps.def
