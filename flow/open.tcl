# Design loading

# Read libraries
define_corners slow fast
foreach file $::env(FRC_SLOW_LIBS) {
    read_liberty -corner slow $file
}
foreach file $::env(FRC_FAST_LIBS) {
    read_liberty -corner fast $file
}

# Read the design
if {[file extension $::env(FRC_INPUT)] eq ".odb"} {
    read_db $::env(FRC_INPUT)
} else {
    read_lef $::env(FRC_PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(FRC_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    read_lef $::env(ADDITIONAL_LEFS)
    read_verilog $::env(FRC_INPUT)
    link_design $::env(DESIGN_NAME)
}

# Scale the platform's wire values to each corner
# The extraction rules hold one nominal model, and the slow and fast corners
# take its capacitance times 1.12 and 0.88, so the estimates before
# extraction are scaled the same way.
set handle [open $::env(FRC_PLATFORM_DIR)/setRC.tcl]
set rc_commands [read $handle]
close $handle
foreach {corner scale} $::env(FRC_RC_SCALE) {
    foreach line [split $rc_commands \n] {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
            continue
        }
        if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
            set line "$head[expr {$value * $scale}]$tail"
        }
        eval "$line -corner $corner"
    }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read constraints
# On a built tree the port delays count from the register nearest the mean
# clock arrival, which is chosen when the SDC is read. The parasitics are
# therefore in place first: a session that reads SPEF sets ::frc_sdc_later
# and sources flow/constraints.tcl after it, and the others read the SDC on
# the placement estimate. The estimator refuses to repair on SPEF read after
# an estimate (EST-0104), so the first kind makes none.
if {![info exists ::frc_sdc_later] || !$::frc_sdc_later} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [$block getInsts]]} {
        estimate_parasitics -placement
    }
    source flow/constraints.tcl
}
