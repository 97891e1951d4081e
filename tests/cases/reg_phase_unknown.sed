# the toggle runs free of the register reset, so from an unknown start
# nothing ever sets the phase of clk_reg
s/assign toggle_next = ~gate_hold \& ~toggle;/assign toggle_next = ~toggle;/
s/assign gate_enable = toggle | gate_hold;/assign gate_enable = toggle;/
