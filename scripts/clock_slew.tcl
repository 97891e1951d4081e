# openroad -exit scripts/clock_slew.tcl, with DEF, SDC (one mode's), CORNER and the flow's settings in the environment
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set codes {slow SS fast FF typical TT}
if {![dict exists $codes $corner]} {
  error "clock_slew: no corner named $corner"
}

# one corner a session; the SRAMs have one typical view, used at each
set code [dict get $codes $corner]
foreach vt {LVT RVT SLVT} {
  foreach file {AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SIMPLE_@_211120.lib.gz SEQ_@_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${vt}_${code}_nldm] $file]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
source scripts/read_layout.tcl

# The slew of a clock pin is measured on the real network, so the clocks
# are propagated here even before the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set mode [file rootname [file tail $::env(SDC)]]
set_propagated_clock [all_clocks]

# parasitics: the given SPEF, else extracted from the wires, else
# estimated from placement
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from [file tail $::env(SPEF)]"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(OUT_DIR) $mode-$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# the limit, if the mode's constraints set one on clock paths
set limit ""
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
foreach line [split [string map {"\\\n" " "} $text] "\n"] {
  set line [string trim $line]
  if {[string match "#*" $line]} continue
  if {[regexp {^set_max_transition\s} $line] && [string first "-clock_path" $line] >= 0} {
    if {![regexp {\s(-?[0-9.]+)(\s|$)} $line -> limit]} {
      error "clock_slew: no value in '$line'"
    }
  }
}

# every pin on every net of the clock networks: the tree's buffers and
# gates, the clock pins of registers and SRAMs, and the port
set pins {}
foreach db_net [sta::find_all_clk_nets] {
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} {
    error "clock_slew: the timer does not know the clock net [$db_net getName]"
  }
  foreach pin [get_pins -of_objects $net] {
    dict set pins [get_full_name $pin] $pin
  }
}
if {![dict size $pins]} {
  error "clock_slew: no clock network found in $mode"
}

set worst 0.0
set worst_pin ""
set over 0
dict for {name pin} $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "clock_slew: no slew at $name"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 5} {
      puts [format "clock_slew: %s %s %s %.1f ps over %s ps" $mode $corner $name $slew $limit]
    }
  }
}
puts [format "clock_slew: %s %s worst %.1f ps at %s, %d of %d clock pins over the limit" \
  $mode $corner $worst $worst_pin $over [dict size $pins]]
puts "clock_slew: $mode $corner, parasitics $parasitics"
if {$limit eq ""} {
  puts "clock_slew: [file tail $::env(SDC)] sets no set_max_transition -clock_path, so the slews above are judged against no limit"
}
if {$over} {
  puts "CLOCK SLEW FAIL: $mode $corner"
  exit 1
}
puts "CLOCK SLEW PASS: $mode $corner"
