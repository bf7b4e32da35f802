# frc_interp timing repair of a routed round

set ::clock_tree_built 1
set ::frc_sdc_later 1
source flow/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(FRC_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(FRC_REPORTS)

# Time on the extracted parasitics
foreach {corner scale} $::env(FRC_RC_SCALE) {
    read_spef -corner $corner $::env(FRC_SPEF_FOLDER)/$::env(DESIGN_NAME)_$corner.spef
}
source flow/constraints.tcl

# Note each cell's master and place
set before [dict create]
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isFiller]} {
        dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
    }
}

# Repair setup, then hold, on the routed nets
# The margins are those of global routing. Only the changed cells move in
# legalization, and their nets alone are routed again. Setup is repaired by
# sizing and pin swaps only, because rebuffering a routed net stopped R4's
# second round (RSZ-0074, no tree from the global routes).
remove_fillers
global_route -start_incremental

# Keep the weakest buffer out of the electrical repair
# On routed nets it took sg13g2_buf_1 for the long clock-gate enable nets,
# at 0.4 to 0.8 ns of slew, and made the worst setup path 1 ns slower.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -max_wire_length $::env(FRC_MAX_WIRE_LENGTH)
unset_dont_use [get_lib_cells */sg13g2_buf_1]

# Size up drivers over their capacitance limit on the extracted load
# repair_design works on its own wire estimate here (EST-0027), so it keeps
# a net that the router took round a macro column (run S11: 1,835 um and
# 374 fF on a flop rated for 300 fF). Each such driver takes the next drive
# strength of its cell, and its nets are routed again with the other changes.
tee -quiet -variable capacitance_report {report_check_types -max_capacitance -violators}
set violators {}
foreach line [split $capacitance_report \n] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> instance_name pin_name]} {
        lappend violators $instance_name
    }
}
if {[llength $violators] != [sta::max_capacitance_violation_count]} {
    error "read [llength $violators] capacitance violators of [sta::max_capacitance_violation_count]"
}
foreach instance_name $violators {
    set instance [$block findInst [string map {[ \\[ ] \\]} $instance_name]]
    set master [[$instance getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
        error "no drive strength in $master"
    }
    set stronger {}
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $strength} {
            lappend stronger [list $other $name]
        }
    }
    if {![llength $stronger]} {
        error "no stronger cell than $master for $instance_name"
    }
    set target [lindex [lsort -integer -index 0 $stronger] 0 1]
    $instance swapMaster [[ord::get_db] findMaster $target]
    puts "== capacitance: $instance_name from $master to $target"
}

repair_timing -setup -setup_margin $::env(FRC_ROUTE_SETUP_MARGIN) -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Bring the port registers near the mean clock arrival
# This comes after timing repair, since the estimator refuses to repair a
# netlist edited on extracted parasitics (EST-0104). The next round times the
# moved registers and the clock pin buffers, which count as new cells and are
# legalized and routed with the rest.
source flow/port_leaves.tcl
set locked {}
foreach instance [$block getInsts] {
    if {[dict exists $before [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
        set entry [dict get $before [$instance getName]]
        if {[lindex $entry 0] eq [[$instance getMaster] getName]} {
            $instance setPlacementStatus LOCKED
            lappend locked $instance
        }
    }
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}

# Take the wires off every net of a new, moved or resized cell
set changed 0
set nets $moved_nets
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$instance getMaster] getName] {*}[$instance getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set removed 0
foreach instance_name [dict keys $before] {
    if {[$block findInst $instance_name] eq "NULL"} {
        incr removed
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "== routed repair: $changed cells new, moved or resized, $removed removed, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(FRC_REPORTS)/congestion.rpt

# Fill and route the changed nets
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
tee -variable route_messages [list detailed_route -output_drc $::env(FRC_REPORTS)/route_drc.rpt -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_messages]
set violations [expr {[llength $counts] ? [lindex $counts end] : 0}]

# Repair antennas on the rerouted nets
set round 0
while {$violations == 0 && [check_antennas] && $round < $::env(FRC_ANTENNA_ROUTE_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas $::env(FRC_ANTENNA_CELL) -iterations 1
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    tee -variable route_messages [list detailed_route -output_drc $::env(FRC_REPORTS)/route_drc.rpt -verbose 1]
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_messages]
    set violations [expr {[llength $counts] ? [lindex $counts end] : 0}]
}
set antennas [check_antennas -report_file $::env(FRC_REPORTS)/antennas.rpt]
puts "== routed repair: $violations router violations, $antennas antenna violations"
set routed [design_is_routed -verbose]
write_db $::env(FRC_OUTPUT)
if {!$routed} {
    error "some nets are not routed"
}
