create_clock -name clk -period 1000 [get_ports clk]

# a slow edge at the port against a tight limit on clock paths
set_input_transition 80 [get_ports clk]
set_max_transition 60 -clock_path [all_clocks]
