# the phase output holds its own value, so no reset ever reaches it
s/reg_clk_phase <= toggle_next;/reg_clk_phase <= reg_clk_phase;/
