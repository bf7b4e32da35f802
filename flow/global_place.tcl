# frc_interp global placement

source flow/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# Reserve room around the cross-check
# A partial blockage over the cross-check, sized for its cells at the set
# density, keeps other cells from filling the room that a later change needs.
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set x_sum 0.0
set y_sum 0.0
foreach instance [$block getInsts] {
    if {![string match "u_cross_check.*" [$instance getName]]} {
        continue
    }
    set box [$instance getBBox]
    set cell_area [expr {double([$box getDX]) * [$box getDY]}]
    set area [expr {$area + $cell_area}]
    set x_sum [expr {$x_sum + $cell_area * ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + $cell_area * ([$box yMin] + [$box yMax]) / 2.0}]
}
if {$area == 0.0} {
    error "no cells of u_cross_check found"
}
set side [expr {sqrt($area / ($::env(FRC_CROSS_CHECK_DENSITY) / 100.0))}]
set x_centre [expr {$x_sum / $area}]
set y_centre [expr {$y_sum / $area}]
set room [odb::dbBlockage_create $block \
    [expr {round($x_centre - $side / 2)}] [expr {round($y_centre - $side / 2)}] \
    [expr {round($x_centre + $side / 2)}] [expr {round($y_centre + $side / 2)}]]
$room setMaxDensity $::env(FRC_CROSS_CHECK_DENSITY)
puts [format "== cross-check room %.0f um square at (%.0f, %.0f) um, %.0f%% density" \
    [expr {$side / $dbu}] [expr {$x_centre / $dbu}] [expr {$y_centre / $dbu}] $::env(FRC_CROSS_CHECK_DENSITY)]

# Place again around the room
global_placement {*}$options -incremental

write_db $::env(FRC_OUTPUT)
