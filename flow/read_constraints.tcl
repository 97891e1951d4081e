# the stage's constraints; a name that matches nothing stops the run
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "constraints: [file tail $::env(SDC)] names objects that do not exist"
}
source $::env(PLATFORM_DIR)/setRC.tcl
