# frc_interp functional mode

set core_period 7.518
set reg_period 20.0
set scan_state 0

set stream_budget 3.75
set reference_budget 3.0
set pixel_budget 3.4
set register_budget 8.0

source constraints/frc_interp_common.tcl
