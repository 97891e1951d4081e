# one mode's constraints for the timing views, times in ps and loads in fF;
# the session sets views_mode to func or shift

# A timer may count the clock port's driving cell into every arc of a
# timing view (about 25 ps), which the top level then counts again with
# its own driver. No command takes a driving cell back once set, so the
# mode's constraints are read with set_driving_cell kept off clk. The
# words are kept so that the hand-off constraints can put the driver back.
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
  set ::views_clock_driver [lrange $args 0 end-1]
  set_driving_cell_ports {*}[lrange $args 0 end-1] [delete_from_list [lindex $args end] [get_ports clk]]
}
if {![info exists ::views_mode]} { set ::views_mode func }
source [file join [file dirname [info script]] cps_$::views_mode.sdc]
rename set_driving_cell {}
rename set_driving_cell_ports set_driving_cell
