# frc_interp detailed placement

source flow/open.tcl

# Legalise and improve
detailed_placement
optimize_mirroring

# Repair what legalisation cost and legalise again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint
detailed_placement
check_placement -verbose

# Check the supply connections of every cell
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

source flow/report_timing.tcl

write_db $::env(FRC_OUTPUT)
