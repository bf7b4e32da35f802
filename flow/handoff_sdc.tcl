# frc_interp hand-off constraints

# Read both corners and their parasitics
set ::clock_tree_built 1
set ::frc_sdc_later 1
source flow/open.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(FRC_FINAL) $::env(DESIGN_NAME)_$corner.spef]
}

# Read the mode's constraints
# The port delays take the register nearest the mean clock arrival at every
# corner as their reference pin, so the parasitics of both corners are read
# first.
source flow/constraints.tcl

# Write them resolved, under a title line
# write_sdc gives its values in the session's units without naming them, so
# set_units is added. A session in other units then warns instead of
# reading a load in pF as fF.
set partial $::env(FRC_OUTPUT).partial
write_sdc -no_timestamp $partial
set handle [open $partial]
set text [read $handle]
close $handle
set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set capacitance_unit [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
set handle [open $partial w]
puts $handle "# $::env(DESIGN_NAME) $::env(FRC_MODE) mode, written by write_sdc from $::env(SDC_FILE) on $::env(FRC_INPUT) with propagated clocks"
puts $handle "set_units -time $time_unit -capacitance $capacitance_unit"
puts -nonewline $handle $text
close $handle
file rename -force $partial $::env(FRC_OUTPUT)

# Report the reference pins
set references {}
foreach {line clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict lappend references $clock $pin
}
dict for {clock pins} $references {
    puts "== $::env(FRC_MODE) $clock port delays from [join [lsort -unique $pins] {, }]"
}
puts "== $::env(FRC_MODE) constraints: $::env(FRC_OUTPUT)"
