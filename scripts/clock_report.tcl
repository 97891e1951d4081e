# Insertion delay and skew at the register clock pins, each clock gate's
# lead over its registers, and each SRAM clock pin's and SRAM gate's lead
# over the registers' mean, of STAGE_IN/cps.odb in one mode and corner. A
# gate's lead is the mean arrival at its registers' clock pins less the
# arrival at its own clock pin; its distance is from the gate to its
# registers' centre.
set out $::env(STAGE_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $out

read_db $::env(STAGE_IN)/cps.odb
source flow/libraries_corner.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {HB*} $name]} {
      lappend pins {*}[register_pins [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {[string match {ICG*} $name]} {
      continue
    } elseif {[$master isBlock]} {
      continue
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  get_property $pin arrival_max_rise
}

# every register's clock arrival
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match {ICG*} [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lappend arrivals [pin_arrival $clock_pin]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set total 0.0
foreach value $arrivals { set total [expr {$total + $value}] }
set report [open $out/clock_${::env(MODE)}_$corner.txt w]
set line [format "clock %s %s: %d registers, insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
  $::env(MODE) $corner $count [lindex $arrivals 0] [expr {$total / $count}] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts $line
puts $report $line

# each clock gate against its registers
set leads {}
set distances {}
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set pins [register_pins $gated]
  if {![llength $pins]} continue
  set sum 0.0
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    set sum [expr {$sum + [pin_arrival $iterm]}]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set lead [expr {$sum / [llength $pins] - [pin_arrival [$inst findITerm CLK]]}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $sum_x / [llength $pins]) + abs($y - $sum_y / [llength $pins])) / double($dbu)}]
  lappend leads $lead
  lappend distances $distance
  puts $report [format "gate %s %d registers lead %.1f ps distance %.1f um" [$inst getName] [llength $pins] $lead $distance]
}
set leads [lsort -real $leads]
set distances [lsort -real $distances]
set gates [llength $leads]
if {$gates} {
  set line [format "clock gates %s %s: %d gates, lead min %.1f median %.1f max %.1f ps, distance to registers median %.1f max %.1f um" \
    $::env(MODE) $corner $gates [lindex $leads 0] [lindex $leads [expr {$gates / 2}]] [lindex $leads end] \
    [lindex $distances [expr {$gates / 2}]] [lindex $distances end]]
  puts $line
  puts $report $line
}
# each SRAM's clock pin and, where it has one, its clock gate, against the
# registers' mean arrival
set mean [expr {$total / $count}]
set pin_leads {}
set gate_leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set pin_arrival [pin_arrival $pin]
  lappend pin_leads [expr {$mean - $pin_arrival}]
  set gate NULL
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set gate $driver
      break
    }
    if {![regexp {^(BUF|INV|HB)} $name]} break
    set net [[$driver findITerm A] getNet]
  }
  set hold inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set slack [get_property [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]] slack_min]
    if {$slack ne "" && $slack < $hold} { set hold $slack }
  }
  set line [format "clock sram %s %s %s: pin %.1f ps, lead %.1f ps, input hold %.1f ps" $::env(MODE) $corner \
    [string map {\\ {}} [$inst getName]] $pin_arrival [expr {$mean - $pin_arrival}] $hold]
  if {$gate ne "NULL"} {
    set gate_arrival [pin_arrival [$gate findITerm CLK]]
    lappend gate_leads [expr {$mean - $gate_arrival}]
    set enable [get_property [get_pins [string map {\\ {}} "[$gate getName]/ENA"]] slack_max]
    append line [format "; gate %s clock %.1f ps, lead %.1f ps, enable setup %.1f ps" [string map {\\ {}} [$gate getName]] \
      $gate_arrival [expr {$mean - $gate_arrival}] $enable]
  }
  puts $line
  puts $report $line
}
if {[llength $pin_leads]} {
  set pin_leads [lsort -real $pin_leads]
  set line [format "clock srams %s %s: %d SRAMs, %d gated, pin lead min %.1f max %.1f ps over the registers' mean %.1f ps" \
    $::env(MODE) $corner [llength $pin_leads] [llength $gate_leads] [lindex $pin_leads 0] [lindex $pin_leads end] $mean]
  if {[llength $gate_leads]} {
    set gate_leads [lsort -real $gate_leads]
    append line [format ", gate lead min %.1f max %.1f ps" [lindex $gate_leads 0] [lindex $gate_leads end]]
  }
  puts $line
  puts $report $line
}
close $report
