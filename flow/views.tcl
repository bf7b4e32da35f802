# frc_interp hand-off views

# Read one corner only
# With both corners loaded, the fast model would take the slow corner's
# clock-to-output times.
set corner $::env(FRC_CORNER)
set libraries [dict create slow $::env(FRC_SLOW_LIBS) fast $::env(FRC_FAST_LIBS)]
define_corners $corner
foreach file [dict get $libraries $corner] {
    read_liberty -corner $corner $file
}
read_db $::env(FRC_INPUT)

# Read the parasitics, then the constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# so the drivers are left to the block that uses the view.
proc set_driving_cell {args} {}
read_spef -corner $corner [file join $::env(FRC_FINAL) $::env(DESIGN_NAME)_$corner.spef]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the timing model
# The model would include the clocks' source latency, which the top sets itself.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(FRC_HANDOFF)
set liberty [file join $::env(FRC_HANDOFF) $::env(DESIGN_NAME)_$corner.lib]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $liberty
puts "== $corner timing model: $liberty"

# Write the abstract once
if {$corner eq [lindex $::env(CORNERS) 0]} {
    set lef [file join $::env(FRC_HANDOFF) $::env(DESIGN_NAME).lef]
    write_abstract_lef -bloat_occupied_layers $lef
    puts "== abstract: $lef"
}
