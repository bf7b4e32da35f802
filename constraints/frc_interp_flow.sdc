# frc_interp implementation constraints

set core_period 7.518
set reg_period 20.0
set scan_state free

set stream_budget 3.75
set reference_budget 3.0
set pixel_budget 3.4
set register_budget 8.0

source constraints/frc_interp_common.tcl

# Scan controls across the clocks
# The scan controls carry an input delay on each clock, so that the flops of
# each domain are timed against their own clock. The pairing of one clock's
# delay with the other clock's flops means nothing, since both controls are
# static in every mode.
set_false_path -from [get_clocks clk_reg] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk_reg]
