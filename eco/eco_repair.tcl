# frc_interp late change: timing repair of a routed round

set ::clock_tree_built 1
set ::frc_sdc_later 1
source flow/open.tcl
source eco/eco_common.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(FRC_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(FRC_REPORTS)
set dbu [$block getDbUnitsPerMicron]

# Keep vertical routes off the SRAMs, as the global route stage does
set die [$block getDieArea]
set reach [expr {20 * $dbu}]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set box [$instance getBBox]
        set region [list [expr {max([$box xMin] - $reach, [$die xMin]) / double($dbu)}] \
            [expr {max([$box yMin] - $reach, [$die yMin]) / double($dbu)}] \
            [expr {min([$box xMax] + $reach, [$die xMax]) / double($dbu)}] \
            [expr {min([$box yMax] + $reach, [$die yMax]) / double($dbu)}]]
        set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
    }
}

# Time on the extracted parasitics
foreach {corner scale} $::env(FRC_RC_SCALE) {
    read_spef -corner $corner $::env(FRC_SPEF_FOLDER)/$::env(DESIGN_NAME)_$corner.spef
}
source flow/constraints.tcl

# Take out the fill, which is placed again after the repair
remove_fillers

# Hold everything but the change
# The nets of new and changed cells stay free, and so do the base cells on
# them, since repair can only buffer a net in front of loads it may touch.
lassign [read_base_dump $::env(FRC_BASE_DUMP)] base_cells base_pins base_antennas
set free_nets [dict create]
set free_cells [dict create]
foreach instance [changed_cells $base_cells $base_pins] {
    dict set free_cells [$instance getName] 1
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set free_nets [$net getName] 1
        }
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
set held_cells 0
foreach instance [$block getInsts] {
    if {[dict exists $free_cells [$instance getName]]} {
        continue
    }
    set reached 0
    foreach iterm [$instance getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $free_nets [[$iterm getNet] getName]]} {
            set reached 1
        }
    }
    if {!$reached} {
        $instance setDoNotTouch 1
        incr held_cells
    }
}
puts "== held: [dict size $free_cells] cells changed, [dict size $free_nets] nets free, $held_nets nets and $held_cells cells held"

# Note each cell's master, place and status
set before [dict create]
foreach instance [$block getInsts] {
    dict set before [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation] \
        [$instance getPlacementStatus]]
}

# Count the cells the change has added so far
# Fill and antenna diodes are left out, as the sign-off goal leaves them out.
proc added_cells {base_cells} {
    set count 0
    foreach instance [[ord::get_db_block] getInsts] {
        set master [[$instance getMaster] getName]
        if {![dict exists $base_cells [$instance getName]] && $master ni $::env(FILL_CELLS) \
            && $master ne $::env(FRC_ANTENNA_CELL)} {
            incr count
        }
    }
    return $count
}

# Repair limits, setup and hold on the change
# Hold buffers may take what is left of the added-cell budget and no more.
global_route -start_incremental
repair_design -max_wire_length $::env(FRC_MAX_WIRE_LENGTH) -slew_margin $::env(FRC_ECO_LIMIT_MARGIN) \
    -cap_margin $::env(FRC_ECO_LIMIT_MARGIN)
# Pin swaps, buffer removal and cloning are left out, since on a free base
# cell they can move a pin off a held net, which stops the session.
repair_timing -setup -setup_margin $::env(FRC_ROUTE_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
    -skip_buffer_removal -skip_gate_cloning
# Take the budget as 1% of the base's instances without fill, and never
# more than the sign-off goal
set base_count 0
dict for {name entry} $base_cells {
    if {[lindex $entry 0] ni $::env(FILL_CELLS)} {
        incr base_count
    }
}
set budget [expr {min($::env(FRC_ECO_MAX_ADDED), $base_count / 100)}]
set room [expr {$budget - [added_cells $base_cells]}]
puts "== repair: room for $room more cells within the budget of $budget (1% of $base_count base instances)"
if {$room > 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -max_buffer_percent [expr {100.0 * $room / [llength [$block getInsts]]}]
}
puts "== repair: [added_cells $base_cells] cells added against the base"
foreach instance [$block getInsts] {
    $instance setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Legalize with only the new and resized cells free
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$instance getMaster] getName]} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus [lindex [dict get $before [$instance getName]] 3]
}
check_placement -verbose

# Take the wires off every net of a new, moved or resized cell
set changed 0
set nets [dict create]
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [[$instance getMaster] getName] {*}[$instance getLocation]]} {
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
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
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
set drc_report $::env(FRC_REPORTS)/route_drc.rpt
set antenna_report $::env(FRC_REPORTS)/antennas.rpt
set violations [route_violations [route [list -output_drc $drc_report -verbose 1]]]

# Repair the antennas that the change added
lassign [antenna_rounds $violations $base_antennas $antenna_report [list -output_drc $drc_report -verbose 1]] \
    violations round added
puts "== routed repair: $violations router violations, $added antenna nets added by the change after $round rounds"
write_db $::env(FRC_OUTPUT)
if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
if {$violations > 0} {
    error "routing is not clean"
}
