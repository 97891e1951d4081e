# a bank's read term ends with the second-last word held, so the gate closes
# a cycle before the read of the last word
s/| ((stored != 8'd0) \& (read_pos\[0\] == 1'(b))/| ((stored > 8'd1) \& (read_pos[0] == 1'(b))/
