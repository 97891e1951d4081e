# the layout's netlist without physical cells, for gate-level simulation
source scripts/read_layout.tcl

set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {CORE_SPACER} [$master getType]] || [string match {CORE_WELLTAP} [$master getType]] ||
        [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: [llength [$block getInsts]] instances, [llength $physical] physical masters left out"
