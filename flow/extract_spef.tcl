# Parasitics of a routed layout by the open extractor that sign-off uses,
# for the recover stage's last check and the reports; the router's own
# extractor read port-input hold at FF 2.7 ps better than sign-off on the
# recovery trial's layout.
source scripts/read_layout.tcl

# The technology LEF gives the vias no resistance; the kit's values, in
# kilohms, stand in its estimate settings.
set handle [open $platform/setRC.tcl]
foreach {- via kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
close $handle
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
