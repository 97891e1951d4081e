# slow and fast corner views: cells in three thresholds, then the SRAMs,
# whose single view serves both corners
define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner speed} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${speed}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${speed}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${speed}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${speed}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${speed}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# the same cells are barred as in the placement stages
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# The tree builder sized 1,185 of route-21's 1,361 clock gates to the DC
# cells for about 14 registers each, none for its enable. Their 5.75 fF
# clock pin against 2.13 fF for ICGx1 to ICGx5 took about 6 mW of the
# clock network at SS, so the gates keep to the plain sizes.
set_dont_use {ICG*DC_ASAP7_75t_L}

# worst setup and hold slack and setup TNS at each corner, to the log and a file
proc report_corners {stage file} {
  set report [open $file w]
  foreach corner {slow fast} {
    set line [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $line
    puts $report $line
  }
  close $report
}

# Case analysis holds scan_en and scan_mode constant, and the timer gives a
# constant net no slew, so their trees would go unrepaired; they are freed
# for the electrical repair and the mode's constraints read again after it.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -case_ports -slew_margin $::env(SLEW_MARGIN)
  source flow/read_constraints.tcl
}
