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
