# functional mode for the timing views, times in ps and loads in fF

# A timer may count the clock port's driving cell into every arc of a
# timing view (about 25 ps), which the top level then counts again with
# its own driver. No command takes a driving cell back once set, so the
# functional constraints are read with set_driving_cell kept off clk.
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {
  set_driving_cell_ports {*}[lrange $args 0 end-1] [delete_from_list [lindex $args end] [get_ports clk]]
}
source [file join [file dirname [info script]] cps_func.sdc]
rename set_driving_cell {}
rename set_driving_cell_ports set_driving_cell
