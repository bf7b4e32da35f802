# Functional mode without the register clock

source constraints/frc_interp_func.sdc

# Drop the register clock
delete_clock [get_clocks clk_reg]
