# a layout step's netlist for eqcheck, without the scan outputs, which the
# reference leaves out, and without cells that hold no logic
read_db $::env(STAGE_IN)/cps.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
set physical_cells {TAPCELL_ASAP7_75t_L}
if {[info exists ::env(FILL_CELLS)]} {
  lappend physical_cells {*}$::env(FILL_CELLS)
}
write_verilog -remove_cells $physical_cells $::env(EQCHECK_NETLIST)
