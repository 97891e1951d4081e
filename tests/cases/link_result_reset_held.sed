s/^      result_valid <= 1'b0;$/      result_valid <= read_valid;/
