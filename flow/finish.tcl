# frc_interp final database and views

set ::clock_tree_built 1
set ::frc_sdc_later 1
source flow/open.tcl
set final [file join [file dirname $::env(FRC_OUTPUT)] final]
file mkdir $final $::env(FRC_REPORTS)

# Connect the supply pins of every added cell
global_connect

# Write the database, layout and netlists
# Extraction drops the router's patches, so everything is written before it.
write_db $::env(FRC_OUTPUT)
write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $final/$::env(DESIGN_NAME)_physical.v

# Write the DEF without the notch's routing obstructions
# The stream reader would draw them as obstruction shapes in the GDS.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $final/$::env(DESIGN_NAME).def

# Extract
set spef_folder $final
source flow/extract.tcl
source flow/constraints.tcl
write_sdc $final/$::env(DESIGN_NAME).sdc

# Report
source flow/report_clock.tcl
source flow/report_slack.tcl
report_design_area
