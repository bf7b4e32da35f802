# Clock leaves of port registers and slow clock pins

# Measure the registers of the main tree
# A port register's clock must arrive near the mean of all registers, and
# the routed tree is late or early in places that the placement estimate
# did not show. Such a register on a leaf of the ungated tree is moved to a
# nearby leaf whose arrival is nearer the mean. Registers behind clock gates
# stay on their gate.
set dbu [$block getDbUnitsPerMicron]
set leaf_pattern $::env(FRC_PORT_LEAF_PATTERN)
# A few registers hang on the upper nets of the same tree, whose buffers
# carry the same name but for the level.
set tree_pattern [string map {clkbuf_leaf_ clkbuf_} $leaf_pattern]
set reach [expr {$::env(FRC_PORT_LEAF_REACH) * $dbu}]
set arrival [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    if {[[$instance getMaster] isBlock]} {
        continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
        dict set arrival [$instance getName] $time
    }
}
set clock_mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

# Find the port registers
set port_registers {}
foreach port [get_ports $::env(FRC_PORT_LEAF_PORTS)] {
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
        set reached [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $reached {
        if {[$pin is_top_level_port]} {
            continue
        }
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $arrival $name]} {
            lappend port_registers $name
        }
    }
}
set port_registers [lsort -unique $port_registers]

# List the leaves of the main tree with room for one more register
set leaves {}
foreach instance [$block getInsts] {
    if {![string match $leaf_pattern [$instance getName]]} {
        continue
    }
    set net [[$instance findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $::env(FRC_CLOCK_MAX_FANOUT)} {
        continue
    }
    set time [get_property [get_pins [$instance getName]/X] arrival_max_rise]
    lassign [$instance getLocation] x y
    lappend leaves [list $instance $net $time $x $y]
}

# Move each register that is far from the mean
# With ::frc_port_leaves_count set, they are only counted.
set moved_nets [dict create]
set moved 0
set far_registers 0
foreach name $port_registers {
    set time [dict get $arrival $name]
    if {abs($time - $clock_mean) > $::env(FRC_PORT_LEAF_LIMIT)} {
        incr far_registers
    }
    if {abs($time - $clock_mean) <= $::env(FRC_PORT_LEAF_OFFSET)} {
        continue
    }
    if {[info exists ::frc_port_leaves_count] && $::frc_port_leaves_count} {
        continue
    }
    set instance [$block findInst $name]
    set clock_pin [$instance findITerm CLK]
    set old_net [$clock_pin getNet]
    set driver [lindex [lmap iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst
    }] 0]
    if {$driver eq {} || ![string match $tree_pattern [$driver getName]]} {
        puts [format "Port register %s is %.3f ns from the mean behind %s, left in place" $name \
            [expr {$time - $clock_mean}] [expr {$driver eq {} ? "no driver" : [$driver getName]}]]
        continue
    }

    # Predict the arrival on each leaf in reach from its driver's arrival
    # and this register's own wire delay
    set wire_delay [expr {$time - [get_property [get_pins [$driver getName]/X] arrival_max_rise]}]
    lassign [$instance getLocation] x y
    set best {}
    set best_offset [expr {abs($time - $clock_mean)}]
    foreach leaf $leaves {
        lassign $leaf leaf_driver leaf_net leaf_time leaf_x leaf_y
        if {$leaf_net eq $old_net || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
            continue
        }
        if {[llength [$leaf_net getITerms]] - 1 >= $::env(FRC_CLOCK_MAX_FANOUT)} {
            continue
        }
        set offset [expr {abs($leaf_time + $wire_delay - $clock_mean)}]
        if {$offset < $best_offset - $::env(FRC_PORT_LEAF_GAIN)} {
            set best $leaf
            set best_offset $offset
        }
    }
    if {$best eq {}} {
        puts [format "Port register %s is %.3f ns from the mean, no leaf in reach is nearer" $name [expr {$time - $clock_mean}]]
        continue
    }
    set new_net [lindex $best 1]
    $clock_pin disconnect
    $clock_pin connect $new_net
    dict set moved_nets [$old_net getName] $old_net
    dict set moved_nets [$new_net getName] $new_net
    incr moved
    puts [format "Port register %s moved from %s to %s, %.3f ns from the mean, about %.3f ns after" $name \
        [$driver getName] [[lindex $best 0] getName] [expr {$time - $clock_mean}] $best_offset]
}
puts [format "== port leaves: %d of %d port registers over %.2f ns from the clock mean of %.3f ns, %d moved" \
    $far_registers [llength $port_registers] $::env(FRC_PORT_LEAF_LIMIT) $clock_mean $moved]

# Buffer each register clock pin with a slow edge
# Some leaf nets run a few hundred micrometres to a register at their far
# end. Such a register gets a buffer of its own beside it, as the tree stage
# gives the registers beyond its span.
set slow_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    if {[[$instance getMaster] isBlock]} {
        continue
    }
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $::env(FRC_CLOCK_PIN_SLEW)} {
        lappend slow_pins [list $instance $pin $slew]
    }
}
set buffered 0
if {![info exists ::frc_port_leaves_count] || !$::frc_port_leaves_count} {
    foreach entry $slow_pins {
        lassign $entry instance pin slew
        lassign [$instance getLocation] x y
        incr buffered
        set index $buffered
        # Give the net a name of its own, since a Verilog module holds cells
        # and nets in one name space
        while {[$block findInst clock_slew_$index] ne "NULL" || [$block findNet clock_slew_net_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FRC_CLOCK_LEAF_BUFFER)] clock_slew_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_slew_net_$index]
        $net setSigType CLOCK
        set clock_pin [$instance findITerm CLK]
        [$buffer findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm X] connect $net
        puts [format "Clock pin of %s at %.0f ps, buffered" [$instance getName] [expr {$slew * 1000}]]
    }
}
puts [format "== clock pins: %d over %.0f ps at the slow corner, %d buffered" [llength $slow_pins] \
    [expr {$::env(FRC_CLOCK_PIN_SLEW) * 1000}] $buffered]
