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

# the limit on clock paths in the mode's constraints; without one the
# check fails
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
if {$limit eq ""} {
  puts "clock_slew: [file tail $::env(SDC)] sets no set_max_transition -clock_path"
  puts "CLOCK SLEW FAIL: $mode $corner"
  exit 1
}

# every pin on every net of the clock networks: the port, the tree's
# buffers and gates, and the clock pins of registers and SRAMs
set pins {}
foreach db_net [sta::find_all_clk_nets] {
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} {
    error "clock_slew: the timer does not know the clock net [$db_net getName]"
  }
  foreach pin [get_pins -of_objects $net] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach port [get_ports -quiet -of_objects $net] {
    dict set pins [get_full_name $port] $port
  }
}
if {![dict size $pins]} {
  error "clock_slew: no clock network found in $mode"
}
set missing 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $pins [get_full_name $pin]]} {
    incr missing
    if {$missing <= 5} {
      puts "clock_slew: $mode $corner [get_full_name $pin] lies on no clock net"
    }
  }
}

proc pin_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} { return port }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} { return sram }
  if {[string match ICG* $master]} { return gate }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} { return buffer }
  return register
}

foreach kind {port buffer gate register sram} {
  dict set kind_count $kind 0
  dict set kind_worst $kind 0.0
}
set worst 0.0
set worst_pin ""
set over 0
dict for {name pin} $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "clock_slew: no slew at $name"
  }
  set kind [pin_kind $pin]
  dict incr kind_count $kind
  if {$slew > [dict get $kind_worst $kind]} {
    dict set kind_worst $kind $slew
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 5} {
      puts [format "clock_slew: %s %s %s %.1f ps over %s ps" $mode $corner $name $slew $limit]
    }
  }
}
foreach kind {port buffer gate register sram} {
  puts [format "clock_slew: %s %s %-8s %6d pins, worst %.1f ps" $mode $corner $kind \
    [dict get $kind_count $kind] [dict get $kind_worst $kind]]
}
puts [format "clock_slew: %s %s worst %.1f ps at %s, %d of %d clock pins over %s ps" \
  $mode $corner $worst $worst_pin $over [dict size $pins] $limit]
puts "clock_slew: $mode $corner, parasitics $parasitics"
if {$over || $missing} {
  puts "CLOCK SLEW FAIL: $mode $corner"
  exit 1
}
puts "CLOCK SLEW PASS: $mode $corner"
