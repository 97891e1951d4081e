# Parasitics of a routed layout for the reports, by the open extractor
# that sign-off uses; the router's own extractor read port-input hold at FF
# 2.7 ps better than sign-off on the recovery trial's layout.
source scripts/read_layout.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
