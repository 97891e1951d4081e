set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}
source flow/libraries_corner.tcl
read_verilog $::env(VIEWS)/cps.v
link_design cps

puts "views_sdc: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "views_sdc: [llength [all_clocks]] clocks, worst setup slack [format %.1f [worst_slack -max]] ps without parasitics"
