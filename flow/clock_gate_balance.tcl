# Balance the clock tree's leaves against the register mean
#
# The tree builder balances the gates' clock pins with the register clock
# pins, but below a gate lie the gate itself and one or two levels of leaf
# buffers, 0.3 to 0.7 ns at the slow corner, and the builder's tree over
# the gates is coarse (their clock pins arrive over 0.34 ns in run T7). So
# once the tree is built, each leaf of the tree, a gate or a buffer that
# drives registers alone, is judged by the mean arrival of its registers
# against the register mean. A leaf more than the tolerance away moves to
# the tree net whose arrival, with 0.15 ns a millimetre of wire to it,
# brings it nearest, if that gains enough, and a gate that finds none and
# stays late gets the buffers below it sized up. Only nets that drive
# buffers and gates alone, are driven by the gate tree's leaf cell or a
# larger one, have room under the fanout limit, lie within reach and cross
# no macro column are taken. Registers that hang on a tree net above the
# leaves move to a leaf net within half the reach. A leaf that stays early
# by more than the delay threshold in the last round gets a delay buffer in
# front of it; delays only in the last round, since they would otherwise
# draw the mean later from round to round. Each round is judged on new
# estimates, and tree buffers left without loads are removed.
#
# The clock stage runs the rounds on placement parasitics, and the global
# route stage again on its own, since the routed tree nets around the macro
# columns arrive up to 0.2 ns away from the estimate (run T15). Uses
# band_detour of clock_bands.tcl.

# Register clock pins below a gate, followed through its leaf buffers
proc gate_register_pins {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            if {[string match sg13g2_buf* [[$instance getMaster] getName]]} {
                lappend queue [[$instance findITerm X] getNet]
            } else {
                lappend pins [$instance getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

proc pin_arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "clock gate balance: no arrival at $name"
    }
    return $value
}

proc is_clock_buffer {instance} {
    return [string match sg13g2_buf* [[$instance getMaster] getName]]
}

# Ungated tree nets that drive only buffers and gates: net, driver arrival,
# points of the driver and loads, and load count
proc gate_taps {} {
    set taps {}
    set queue [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver {}
        set points {}
        set loads 0
        set open 1
        foreach iterm [$net getITerms] {
            set instance [$iterm getInst]
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y]
            if {[$iterm isOutputSignal]} {
                set driver $instance
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set master [[$instance getMaster] getName]
            if {[is_clock_buffer $instance] && [[$instance findITerm X] getNet] ne "NULL"} {
                lappend queue [[$instance findITerm X] getNet]
            } elseif {$master ne $::env(FRC_CLOCK_GATE_CELL)} {
                set open 0
            }
        }
        if {$open && $driver ne {} && [is_clock_buffer $driver]
            && [lsearch -exact $::clock_tap_cells [[$driver getMaster] getName]] >= 0} {
            set arrival [pin_arrival [$driver getName]/X]
            lappend taps [list $net $arrival $points $loads]
        }
    }
    return $taps
}

# Nearest point of a tap to a location: distance in um and the point
proc tap_distance {tap x y} {
    set nearest inf
    set found {}
    foreach point [lindex $tap 2] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set found $point
        }
    }
    return [list [expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}] $found]
}

proc balance_clock_gates {round last} {
    set block [ord::get_db_block]
    set tolerance $::env(FRC_CLOCK_GATE_BALANCE_TOLERANCE)
    set reach $::env(FRC_CLOCK_GATE_BALANCE_REACH)
    set limit $::env(FRC_CLOCK_MAX_FANOUT)

    # The leaves of the clk_core tree and their registers
    # A leaf is a gate, or a buffer that drives registers alone. Its input
    # pin, its own arrival and the mean delay from it to its registers are
    # kept.
    set leaves {}
    set registers {}
    set loose {}
    set leaf_nets {}
    set queue [list [[$block findBTerm clk_core] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set master [$instance getMaster]
            set pins {}
            if {[is_clock_buffer $instance]} {
                set output [[$instance findITerm X] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                set ends {}
                set tree 0
                foreach load [$output getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set cell [$load getInst]
                    if {[is_clock_buffer $cell] || [[$cell getMaster] getName] eq $::env(FRC_CLOCK_GATE_CELL)
                        || [[$cell getMaster] isBlock]} {
                        set tree 1
                    } else {
                        lappend ends [$cell getName]/[[$load getMTerm] getName]
                    }
                }
                if {$tree || ![llength $ends]} {
                    lappend queue $output
                    continue
                }
                set pins $ends
                set input A
            } elseif {[$master getName] eq $::env(FRC_CLOCK_GATE_CELL)} {
                set pins [gate_register_pins $instance]
                set input CLK
            } elseif {![$master isBlock]} {
                set arrival [pin_arrival [$instance getName]/[[$iterm getMTerm] getName]]
                lappend registers $arrival
                lappend loose [list $iterm $arrival]
                continue
            }
            if {![llength $pins]} {
                continue
            }
            set arrivals [lmap pin $pins {pin_arrival $pin}]
            lappend registers {*}$arrivals
            set clock [pin_arrival [$instance getName]/$input]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
            lappend leaves [list $instance $input $clock [expr {$mean - $clock}]]
            if {$input eq "A"} {
                lappend leaf_nets [list $output $mean [llength $pins]]
            }
        }
    }
    if {![llength $leaves]} {
        error "clock gate balance: no leaves found below clk_core"
    }
    set target [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]

    # Taps and their load counts
    set taps [gate_taps]
    set index_of {}
    for {set index 0} {$index < [llength $taps]} {incr index} {
        dict set index_of [[lindex $taps $index 0] getName] $index
    }

    # Judge the gates, the farthest first
    set judged {}
    set before 0.0
    foreach entry $leaves {
        lassign $entry instance input clock below
        set error [expr {$clock + $below - $target}]
        set before [expr {max($before, abs($error))}]
        lappend judged [list $instance $input $clock $below $error [expr {abs($error)}]]
    }
    set judged [lsort -real -decreasing -index 5 $judged]
    set moved 0
    set delayed 0
    set stuck 0
    set delay_names {}
    set faster {}
    set upsize {}
    foreach entry $judged {
        lassign $entry instance input clock below error magnitude
        if {$magnitude <= $tolerance} {
            break
        }
        set wanted [expr {$target - $below}]
        set iterm [$instance findITerm $input]
        set current [$iterm getNet]
        lassign [$instance getLocation] x y
        set best {}
        set best_error $magnitude
        set best_cost inf
        for {set index 0} {$index < [llength $taps]} {incr index} {
            lassign [lindex $taps $index] net arrival points loads
            if {$net eq $current || $loads >= $limit} {
                continue
            }
            lassign [tap_distance [lindex $taps $index] $x $y] distance point
            if {$distance > $reach || [band_detour [lindex $point 0] [lindex $point 1] $x $y] > 0} {
                continue
            }
            set predicted [expr {$arrival + 0.15 * $distance / 1000.0}]
            set miss [expr {abs($predicted - $wanted)}]
            set cost [expr {$miss + 0.1 * $distance / 1000.0}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
                set best_error $miss
            }
        }
        if {$best ne {} && $best_error < $magnitude - $::env(FRC_CLOCK_GATE_BALANCE_GAIN)} {
            $iterm disconnect
            $iterm connect [lindex $taps $best 0]
            lset taps $best 3 [expr {[lindex $taps $best 3] + 1}]
            if {[dict exists $index_of [$current getName]]} {
                set old [dict get $index_of [$current getName]]
                lset taps $old 3 [expr {[lindex $taps $old 3] - 1}]
            }
            incr moved
        } elseif {$last && $::clock_balance_delays && $error < -$::env(FRC_CLOCK_GATE_BALANCE_DELAY)} {
            lappend delay_names [list [$instance getName] $input]
        } else {
            incr stuck
            if {$error > $::env(FRC_CLOCK_GATE_BALANCE_DELAY) && $input eq "CLK"} {
                lappend faster [$instance getName]
            }
        }
    }

    # Move registers that hang on tree nets to a leaf net within reach
    # The builder leaves some registers on the nets above the leaves, where
    # they arrive early.
    set rehung 0
    set reach_loose [expr {$reach / 2.0}]
    foreach entry $loose {
        lassign $entry iterm arrival
        set error [expr {$arrival - $target}]
        if {abs($error) <= $tolerance} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set best {}
        set best_error [expr {abs($error)}]
        for {set index 0} {$index < [llength $leaf_nets]} {incr index} {
            lassign [lindex $leaf_nets $index] net mean loads
            if {$loads >= $limit} {
                continue
            }
            set nearest inf
            foreach load [$net getITerms] {
                lassign [$load getAvgXY] found x1 y1
                set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
                if {$distance < $nearest && [band_detour $x1 $y1 $x $y] == 0} {
                    set nearest $distance
                }
            }
            set distance [expr {$nearest / double([$block getDbUnitsPerMicron])}]
            if {$distance > $reach_loose} {
                continue
            }
            set miss [expr {abs($mean + 0.15 * $distance / 1000.0 - $target)}]
            if {$miss < $best_error} {
                set best $index
                set best_error $miss
            }
        }
        if {$best ne {} && $best_error < abs($error) - $::env(FRC_CLOCK_GATE_BALANCE_GAIN)} {
            $iterm disconnect
            $iterm connect [lindex $leaf_nets $best 0]
            lset leaf_nets $best 2 [expr {[lindex $leaf_nets $best 2] + 1}]
            incr rehung
        }
    }

    # Size up the buffers below late gates that found no earlier net
    # These cells toggle only while their gate is open, so a larger cell
    # costs little power. A gate late by more than the delay threshold gets
    # each buffer below it one size up, to sg13g2_buf_8 at most.
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    set resized 0
    if {!$::clock_balance_sizing} {
        set faster {}
    }
    foreach name $faster {
        set queue [list [[[$block findInst $name] findITerm GCLK] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || ![is_clock_buffer $cell]} {
                    continue
                }
                lappend queue [[$cell findITerm X] getNet]
                set position [lsearch -exact $sizes [[$cell getMaster] getName]]
                if {$position >= 0 && $position < [llength $sizes] - 1} {
                    lappend upsize [list [$cell getName] [lindex $sizes $position+1]]
                }
            }
        }
    }
    estimate_parasitics -$::clock_balance_parasitics
    foreach entry $upsize {
        lassign $entry name cell
        replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
        incr resized
    }
    estimate_parasitics -$::clock_balance_parasitics
    foreach entry $delay_names {
        lassign $entry name input
        lassign [[$block findInst $name] getLocation] x y
        incr ::clock_gate_delays
        insert_buffer -buffer_cell $::env(FRC_CLOCK_GATE_DELAY_CELL) -load_pins [get_pins $name/$input] \
            -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name clock_gate_delay_$::clock_gate_delays -net_name clock_gate_delay_net_$::clock_gate_delays
        incr delayed
    }
    puts [format "Clock leaf balance round %d: %d leaves, target %.3f ns, worst %.3f ns off, %d moved, %d delayed, %d left outside %.3f ns, %d cells sized up below %d late gates, %d of %d registers on tree nets moved to leaves" \
              $round [llength $leaves] $target $before $moved $delayed $stuck $tolerance $resized [llength $faster] $rehung [llength $loose]]
    return [expr {$moved + $delayed + $resized + $rehung}]
}

# Remove tree buffers that drive nothing
proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach instance [$block getInsts] {
            if {![is_clock_buffer $instance]} {
                continue
            }
            set output [[$instance findITerm X] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
                continue
            }
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $instance
                odb::dbNet_destroy $output
                incr removed
                set found 1
            }
        }
    }
    return $removed
}

# Size the leaves of the gate tree
# The builder's sink buffer serves the register clusters, 60 um across,
# and also the gate clusters, which span up to 150 um: in run T14 an
# sg13g2_buf_4 there took 0.41 ns to its gates on global-route parasitics.
# Every buffer that drives a gate's clock pin gets at least the gate tree's
# leaf cell. Only nets driven by that cell or a larger one serve as taps.
set ::clock_balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set smallest [lsearch -exact $::clock_balance_sizes $::env(FRC_CLOCK_GATE_TREE_LEAF)]
if {$smallest < 0} {
    error "clock gate balance: FRC_CLOCK_GATE_TREE_LEAF is not one of $::clock_balance_sizes"
}
set ::clock_tap_cells [lrange $::clock_balance_sizes $smallest end]

proc size_gate_tree_leaves {} {
    set block [ord::get_db_block]
    set smallest [lsearch -exact $::clock_balance_sizes $::env(FRC_CLOCK_GATE_TREE_LEAF)]
    set resized 0
    foreach instance [$block getInsts] {
        set position [lsearch -exact $::clock_balance_sizes [[$instance getMaster] getName]]
        if {$position < 0 || $position >= $smallest || [[$instance findITerm X] getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[[$instance findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(FRC_CLOCK_GATE_CELL)
                && [[$iterm getMTerm] getName] eq "CLK"} {
                replace_cell [get_cells [$instance getName]] [lindex [get_lib_cells */$::env(FRC_CLOCK_GATE_TREE_LEAF)] 0]
                incr resized
                break
            }
        }
    }
    estimate_parasitics -$::clock_balance_parasitics
    puts "Sized $resized gate tree leaves to $::env(FRC_CLOCK_GATE_TREE_LEAF)"
}

# Run the rounds
# On global-route parasitics each round's moves are routed incrementally
# before the next round reads them, and no delay buffer is added there.
set ::clock_gate_delays 0
proc balance_clock_leaves {rounds} {
    set routed [expr {$::clock_balance_parasitics eq "global_routing"}]
    for {set round 1} {$round <= $rounds} {incr round} {
        if {$routed} {
            global_route -start_incremental
        }
        set changes [balance_clock_gates $round [expr {$round == $rounds}]]
        set removed [expr {$::clock_balance_remove ? [remove_idle_clock_buffers] : 0}]
        detailed_placement
        if {$routed} {
            global_route -end_incremental -allow_congestion
        }
        estimate_parasitics -$::clock_balance_parasitics
        puts "Removed $removed idle clock buffers"
        if {$changes == 0} {
            break
        }
    }
}
