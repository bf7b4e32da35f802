# frc_interp final database and views

set ::clock_tree_built 1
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
write_sdc $final/$::env(DESIGN_NAME).sdc

# Write the DEF without the notch's routing obstructions
# The stream reader would draw them as obstruction shapes in the GDS.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $final/$::env(DESIGN_NAME).def

# Extract and write a SPEF for each corner
# The rules hold one nominal model, so each corner scales the capacitance
# unit of the nominal SPEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$::env(DESIGN_NAME)_nominal.spef
set handle [open $final/$::env(DESIGN_NAME)_nominal.spef]
set nominal [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $nominal] < 0} {
    error "the SPEF has no capacitance unit of 1 PF"
}
foreach {corner scale} $::env(FRC_RC_SCALE) {
    set spef $final/$::env(DESIGN_NAME)_$corner.spef
    set handle [open $spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $handle
    read_spef -corner $corner $spef
}
unset nominal

# Report
source flow/report_clock.tcl
source flow/report_slack.tcl
report_design_area
