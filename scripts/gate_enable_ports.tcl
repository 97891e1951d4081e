# NETLIST's clock gates against the rule that no input port but the clock
# reaches a gate's enable; the paths are searched at the slow corner in the
# functional mode, unconstrained ones included
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
source flow/libraries_corner.tcl
read_verilog $::env(NETLIST)
link_design cps
read_sdc $::env(SDC)

set ports {}
foreach port [all_inputs] {
  if {[get_name $port] ne $::env(CLOCK_PORT)} {
    lappend ports $port
  }
}
set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]
if {![llength $enables]} {
  error "gate_enable_ports: no clock gate in $::env(NETLIST)"
}

set paths [find_timing_paths -from $ports -to $enables -path_delay max -unconstrained \
  -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
foreach path $paths {
  puts "gate_enable_ports: [get_full_name [get_property $path startpoint]] reaches [get_full_name [get_property $path endpoint]]"
}
puts "gate_enable_ports: [llength $ports] input ports, [llength $enables] clock gate enables, [llength $paths] paths"
if {![llength $paths]} {
  puts "GATE ENABLE PORTS PASS"
}
