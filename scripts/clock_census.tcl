# Every cell of the clk tree in STAGE_IN/cps.odb, one line each, to
# OUT_FILE: kind, name, master, buffer level from the port, gates passed,
# location in um, then the loads it drives by kind (registers, spare
# flip-flops, clock gates, buffers, SRAM clock pins, other), the net it
# drives and the net that feeds it. Without STAGE_IN it reads the
# database in hand.
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)/cps.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return sram }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
  if {[string match ICG* $name]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} { return other }
    return gate
  }
  if {[$master isSequential]} {
    if {[string match spare_* [$inst getName]]} { return spare }
    return register
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

set report [open $::env(OUT_FILE) w]
set queue [list [list [[$block findBTerm clk] getNet] 0 0 port -]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net level gates driver parent
  set queue [lrange $queue 1 end]
  set counts [dict create register 0 spare 0 gate 0 buffer 0 sram 0 other 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [kind_of $iterm]
    dict incr counts $kind
    set inst [$iterm getInst]
    if {$kind eq "buffer"} {
      set next [output_net $inst]
      if {$next ne "NULL"} { lappend queue [list $next [expr {$level + 1}] $gates $inst [$net getName]] }
    } elseif {$kind eq "gate"} {
      set next [output_net $inst]
      if {$next ne "NULL"} { lappend queue [list $next $level [expr {$gates + 1}] $inst [$net getName]] }
    }
  }
  if {$driver eq "port"} {
    set line [list port clk - $level $gates 0 0]
  } else {
    lassign [$driver getLocation] x y
    set kind [expr {[string match ICG* [[$driver getMaster] getName]] ? "gate" : "buffer"}]
    set line [list $kind [$driver getName] [[$driver getMaster] getName] $level $gates \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
  }
  foreach kind {register spare gate buffer sram other} {
    lappend line [dict get $counts $kind]
  }
  lappend line [$net getName] $parent
  puts $report [join $line " "]
}
close $report
