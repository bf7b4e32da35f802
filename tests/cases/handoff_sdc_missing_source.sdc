# Hand-off constraints that source a file the hand-off lacks

set core_period 7.518
set reg_period 20.0
set scan_state 0

source frc_interp_budgets.tcl
