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

    # Free the notch in the obstructions
    # The bloated obstruction covers the whole die box, notch included, and
    # the notch belongs to the neighbour. It is found as the hard placement
    # blockage at the die's upper right corner.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set notch {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch $box
        }
    }
    if {$notch eq {}} {
        error "no notch blockage at the die's upper right corner"
    }
    set width [format %g [expr {[$die dx] / double($dbu)}]]
    set height [format %g [expr {[$die dy] / double($dbu)}]]
    set notch_x [format %g [expr {[$notch xMin] / double($dbu)}]]
    set notch_y [format %g [expr {[$notch yMin] / double($dbu)}]]
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set whole "RECT  0 0 $width $height ;"
    set count [regsub -all [string map {. \\.} $whole] $text \
        "RECT  0 0 $width $notch_y ;\n     RECT  0 $notch_y $notch_x $height ;" text]
    if {!$count} {
        error "no whole-die obstruction ($whole) in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
    puts "== abstract: $lef, notch freed on $count layers"
}
