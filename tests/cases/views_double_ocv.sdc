# a timing view written with twice the slice's on-chip variation
source constraints/cps_views.sdc
set_timing_derate -early 0.90 -cell_delay
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -early 0.90 -net_delay
set_timing_derate -late 1.10 -net_delay
