# a placed stage against one mode's constraints: every name matches,
# every endpoint is timed, every supply pin is connected, the macros are legal
read_db $::env(STAGE_IN)/cps.odb
source flow/libraries.tcl
source flow/read_constraints.tcl

with_output_to_variable setup_messages { check_setup -verbose }
puts -nonewline $setup_messages
if {[string length [string trim $setup_messages]]} {
  error "check_constraints: [file tail $::env(SDC)] leaves gaps"
}

set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "check_constraints: $open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "check_constraints: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "check_constraints: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "check_constraints: [$inst getName] overlaps another macro"
    }
  }
  lappend macros $box
}
puts "check_constraints: [file tail $::env(SDC)] clean, supplies connected, [llength $macros] macros legal"
