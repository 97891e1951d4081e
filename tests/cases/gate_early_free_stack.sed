# the gate closes before the last of a fill's eight writes
s/assign ram_open = line_read | line_write |/assign ram_open = line_read | (line_write \& (beat_index != 3'd7)) |/
