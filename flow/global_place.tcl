set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)/cps.odb
source flow/libraries.tcl
source flow/read_constraints.tcl
source flow/padding.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7

# The port nets are kept out of the placement's timing repair, which would
# otherwise rebuffer an input near its loads and leave a long net at the
# pin (50 um to 60 um on seven register-port inputs).
set port_nets [get_nets -of_objects [concat [all_inputs] [all_outputs]]]
set_dont_touch $port_nets

# Every cell is spread by the padding of the padded ones, so that
# legalization has to move few cells; 81 against 52 ps of slack without.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(PAD_SITES) \
  -pad_right $::env(PAD_SITES) -random_seed 1
unset_dont_touch $port_nets

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/cps.odb
write_def $out/cps.def
