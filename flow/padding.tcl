# one free site each side of scan flops, clock gates and cells with five or more signal pins
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {[string match "SDFH*" $name] || [string match "ICG*" $name] || $signal_pins >= $::env(PAD_MIN_PINS)} {
      lappend padded_masters $name
    }
  }
}
set_placement_padding -masters $padded_masters -left $::env(PAD_SITES) -right $::env(PAD_SITES)
