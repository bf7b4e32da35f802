# frc_interp detailed placement

source flow/open.tcl

# Legalise and improve
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supply connections of every cell
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

source flow/report_timing.tcl

write_db $::env(FRC_OUTPUT)
