# the tag SRAM's gate closes before the sweep writes its last set
s/assign tag_open = sweep_valid |/assign tag_open = (sweep_valid \& (sweep_index != 8'd255)) |/
