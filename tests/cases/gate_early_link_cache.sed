# the gate closes before the sweep writes its last line
s/assign ram_open = sweep_valid |/assign ram_open = (sweep_valid \& (sweep_index != 8'd255)) |/
