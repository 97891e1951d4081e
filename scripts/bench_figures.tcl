# tclsh scripts/bench_figures.tcl LOG NAME[:MAX] ...
# Every named FIGURE line must be in the log exactly once; a figure given
# with a bound must not exceed it.
lassign $argv log_file
set wanted [lrange $argv 1 end]
if {$log_file eq "" || ![llength $wanted]} {
  puts stderr "usage: tclsh scripts/bench_figures.tcl LOG NAME\[:MAX\] ..."
  exit 2
}

set handle [open $log_file]
set figures {}
set malformed 0
while {[gets $handle line] >= 0} {
  if {![string match "FIGURE *" $line]} continue
  if {[regexp {^FIGURE\s+([A-Za-z0-9_]+)\s+(-?[0-9]+(\.[0-9]+)?)\s*$} $line -> name value]} {
    dict lappend figures $name $value
  } else {
    puts "bench_figures: unread line '$line'"
    incr malformed
  }
}
close $handle

set failures $malformed
foreach entry $wanted {
  lassign [split $entry :] name bound
  if {![dict exists $figures $name]} {
    puts "bench_figures: $name missing"
    incr failures
    continue
  }
  set values [dict get $figures $name]
  if {[llength $values] != 1} {
    puts "bench_figures: $name printed [llength $values] times ($values)"
    incr failures
    continue
  }
  set value [lindex $values 0]
  if {$bound eq ""} {
    puts "bench_figures: $name $value"
  } elseif {$value > $bound} {
    puts "bench_figures: $name $value, over the bound of $bound"
    incr failures
  } else {
    puts "bench_figures: $name $value, within the bound of $bound"
  }
}

if {$failures} {
  puts "BENCH FIGURES FAIL: $failures"
  exit 1
}
puts "BENCH FIGURES PASS"
