# frc_interp scan shift mode

set core_period 50.0
set reg_period 50.0
set scan_state 1

set stream_budget 10.0
set reference_budget 10.0
set pixel_budget 10.0
set register_budget 10.0

source constraints/frc_interp_common.tcl
