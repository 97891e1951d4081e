# a layout step's netlist for eqcheck, without the scan outputs, which the
# reference leaves out
read_db $::env(STAGE_IN)/cps.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(EQCHECK_NETLIST)
