set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/libraries.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area

write_db $out/cps.odb
write_def $out/cps.def
write_verilog $out/cps.v
