# frc_interp late change: edit, placement and global route

set ::clock_tree_built 1
source flow/open.tcl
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

# Take out the fill and record how every base cell is placed
remove_fillers
set base_status [dict create]
set base_master [dict create]
set base_place [dict create]
foreach instance [$block getInsts] {
    dict set base_status [$instance getName] [$instance getPlacementStatus]
    dict set base_master [$instance getName] [[$instance getMaster] getName]
    dict set base_place [$instance getName] "[$instance getLocation] [$instance getOrient]"
}
puts "== base: [dict size $base_status] instances without fill"

global_route -start_incremental

# Apply the plan
set touched [dict create]
set rewired [dict create]
set counts [dict create remove 0 net 0 create 0 connect 0]
set handle [open $::env(FRC_PLAN)]
set plan [split [string trim [read $handle]] \n]
close $handle
foreach line $plan {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    dict incr counts $kind
    switch -- $kind {
        remove {
            set instance [$block findInst [lindex $fields 1]]
            if {$instance eq "NULL"} {
                error "plan removes [lindex $fields 1], which the database lacks"
            }
            foreach iterm [$instance getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
            odb::dbInst_destroy $instance
        }
        net {
            if {[$block findNet [lindex $fields 1]] ne "NULL"} {
                error "plan adds the net [lindex $fields 1], which the database has"
            }
            odb::dbNet_create $block [lindex $fields 1]
        }
        create {
            lassign $fields - name master_name x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            set instance [odb::dbInst_create $block $master $name]
            if {$instance eq "NULL"} {
                error "cannot create $name"
            }
            $instance setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $instance setPlacementStatus PLACED
        }
        connect {
            lassign $fields - name pin net_name
            set instance [$block findInst $name]
            set net [$block findNet $net_name]
            if {$instance eq "NULL" || $net eq "NULL"} {
                error "plan connects $name/$pin to $net_name, which the database lacks"
            }
            set iterm [$instance findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
            if {[dict exists $base_status $name]} {
                dict set rewired $name 1
            }
        }
        default {
            error "unknown plan line: $line"
        }
    }
}
puts "== plan: [dict get $counts remove] cells removed, [dict get $counts create] added, [dict get $counts net] nets added, [dict get $counts connect] pins connected"

# Remove nets left without pins
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "== $emptied nets emptied and removed"

# Buffer the output ports that a new cell drives
# The base has a buffer at every port that switches, and the label bits of
# the finished vector switch only in the late change.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster $::env(FRC_ECO_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq {} || [dict exists $base_status [[$driver getInst] getName]]} {
        continue
    }
    incr port_buffers
    set buffer [odb::dbInst_create $block $buffer_master eco_port_buffer$port_buffers]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block eco_port_net$port_buffers]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    dict set touched [$inner getName] 1
    dict set touched [$net getName] 1
    puts "Output port [$bterm getName] buffered after [[$driver getInst] getName]"
}
puts "== $port_buffers output ports buffered"
global_connect

# Legalize the new and resized cells only
# Every other base cell is locked so that the placer moves none of them, and
# gets its own status back afterwards.
proc legalize {base_status base_master} {
    set block [ord::get_db_block]
    foreach instance [$block getInsts] {
        set name [$instance getName]
        if {[dict exists $base_status $name] && [dict get $base_master $name] eq [[$instance getMaster] getName]} {
            $instance setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach instance [$block getInsts] {
        set name [$instance getName]
        if {[dict exists $base_status $name]} {
            $instance setPlacementStatus [dict get $base_status $name]
        }
    }
    check_placement -verbose
}
legalize $base_status $base_master

# Repair the new nets and the nets of rewired base cells
# Other base nets are held with dont_touch, and so are base cells that no
# such net reaches. A base cell on a new net stays free, since repair can only
# buffer a net in front of loads that it may touch. Long wires are buffered
# with margins, since the estimate here reads short of the routed wires.
set fresh_nets [dict create]
foreach instance [$block getInsts] {
    if {![dict exists $base_status [$instance getName]] || [dict exists $rewired [$instance getName]]} {
        foreach iterm [$instance getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set fresh_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $fresh_nets [$net getName]]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
set held_cells 0
foreach instance [$block getInsts] {
    if {![dict exists $base_status [$instance getName]]} {
        continue
    }
    set reached 0
    foreach iterm [$instance getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $fresh_nets [[$iterm getNet] getName]]} {
            set reached 1
        }
    }
    if {!$reached} {
        $instance setDoNotTouch 1
        incr held_cells
    }
}
puts "== repair: [dict size $fresh_nets] new nets, [dict size $rewired] base cells rewired, $held_nets nets and $held_cells cells held"
estimate_parasitics -placement
repair_design -max_wire_length $::env(FRC_MAX_WIRE_LENGTH) -slew_margin $::env(FRC_ECO_LIMIT_MARGIN) \
    -cap_margin $::env(FRC_ECO_LIMIT_MARGIN)
legalize $base_status $base_master
estimate_parasitics -placement
# Pin swaps, buffer removal and cloning are left out, since on a free base
# cell they can move a pin off a held net, which stops the session.
repair_timing -setup -setup_margin $::env(FRC_ROUTE_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach instance [$block getInsts] {
    $instance setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
legalize $base_status $base_master

# Count base cells that moved or changed size
set moved 0
set resized 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $base_master $name] && [dict get $base_master $name] ne [[$instance getMaster] getName]} {
        incr resized
    }
    if {[dict exists $base_place $name] && [dict get $base_place $name] ne "[$instance getLocation] [$instance getOrient]"} {
        incr moved
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $base_status] + [dict get $counts remove]}]
puts "== placed: $added cells added, [dict get $counts remove] removed, $resized base cells resized, $moved moved"

# Route the touched nets again
foreach instance [$block getInsts] {
    if {![dict exists $base_status [$instance getName]]} {
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "== wires removed from $rerouted touched nets, [dict size $touched] nets to route"
global_route -end_incremental -verbose -congestion_report_file $::env(FRC_REPORTS)/congestion.rpt

# Report the change's own paths
estimate_parasitics -global_routing
set through {}
foreach instance [$block getInsts] {
    if {![dict exists $base_status [$instance getName]]} {
        lappend through [sta::find_instance [$instance getName]]
    }
}
foreach scene {slow fast} delay {max min} check {setup hold} {
    foreach path [find_timing_paths -through $through -path_delay $delay -group_path_count 1 -scenes $scene] {
        puts [format "== %s corner, worst %s path through the change: slack %.3f ns at %s" $scene $check \
            [expr {[$path slack] * 1e9}] [get_full_name [[$path vertex] pin]]]
    }
}
report_checks -path_delay max -scenes slow -through $through -format full_clock_expanded \
    -fields {slew capacitance fanout} > $::env(FRC_REPORTS)/new_paths.rpt
report_checks -path_delay min -scenes fast -through $through -format full_clock_expanded \
    -fields {slew capacitance fanout} >> $::env(FRC_REPORTS)/new_paths.rpt

write_db $::env(FRC_OUTPUT)
