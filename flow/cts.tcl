# frc_interp clock tree

source flow/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $::env(FRC_REPORTS)

# Take the SRAM clock pins off the register tree
# The tree builder would balance the macros with the registers, and the plan
# wants them early.
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set pin [$instance findITerm $::env(FRC_SRAM_CLOCK_PIN)]
        lappend macros $instance
        $pin disconnect
    }
}
puts "Disconnected [llength $macros] SRAM clock pins"

# Build the register tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)

# Buffer the long branches
# Some branches skirt the west stack unbuffered for up to a millimetre and
# reach 450 ps of slew at the slow corner. Shorter limits add skew.
repair_clock_nets -max_wire_length $::env(FRC_CLOCK_MAX_WIRE)

# Read the constraints again on the built tree
# With clock_tree_built set, the clocks are propagated and the port delays
# count from the register nearest the mean arrival. Parasitics are estimated
# after this, since ideal clock nets get none.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Measure the late register arrival at the slow corner
set late {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend late $arrival
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set target [expr {$register_mean - $::env(FRC_SRAM_CLOCK_LEAD)}]
puts [format "Register mean %.3f ns slow, SRAM clock target %.3f ns" $register_mean $target]

# Collect the ungated tree nets with room for one more load
# Walk down from the clock port through buffers only, so that no tap lies
# behind a clock gate.
set dbu [$block getDbUnitsPerMicron]
set taps {}
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver {}
    set points {}
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        lappend points [$instance getLocation]
        if {[$iterm isOutputSignal]} {
            set driver $instance
        } elseif {[string match sg13g2_buf* [[$instance getMaster] getName]]
                  && [[$instance findITerm X] getNet] ne "NULL"} {
            lappend queue [[$instance findITerm X] getNet]
        }
    }
    if {$driver ne {} && [llength [$net getITerms]] <= 8} {
        set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
        lappend taps [list $net $arrival $points]
    }
}
puts "[llength $taps] tree nets can take a tap"

# Find a tap's load or driver nearest to a point: distance in um and location
proc nearest_point {tap x y} {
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

# Pick the tap whose arrival, with the buffer and its wire to the pin, meets the target
# The wire is taken as 0.15 ns a millimetre, and a shorter one wins a tie.
# Taps farther than a branch may run unbuffered are left out.
proc pick_tap {taps x y target buffer_delay} {
    set best {}
    set best_cost inf
    foreach tap $taps {
        set distance [lindex [nearest_point $tap $x $y] 0]
        if {$distance > $::env(FRC_CLOCK_MAX_WIRE)} {
            continue
        }
        set arrival [expr {[lindex $tap 1] + $buffer_delay + 0.15 * $distance / 1000.0}]
        set cost [expr {abs($arrival - $target) + 0.05 * $distance / 1000.0}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    if {$best eq {}} {
        error "no clock tree net left to tap"
    }
    return $best
}

# Hang each SRAM clock pin on an early tap through its own buffer
# The buffer stands at the tap and drives the wire to the pin, so that the
# register tree sees only a short stub.
foreach instance $macros {
    set name [$instance getName]
    set pin [$instance findITerm $::env(FRC_SRAM_CLOCK_PIN)]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer_delay 0.15
    set tap [pick_tap $taps $x $y $target $buffer_delay]
    lassign [nearest_point $tap $x $y] distance point
    $pin connect [lindex $tap 0]
    estimate_parasitics -placement
    insert_buffer -buffer_cell $::env(FRC_SRAM_CLOCK_BUFFER) -load_pins [get_pins $name/$::env(FRC_SRAM_CLOCK_PIN)] \
        -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/$::env(FRC_SRAM_CLOCK_PIN)] arrival_max_rise]

    # Move to another tap once if the first one missed by more than 0.1 ns
    if {abs($arrival - $target) > 0.1} {
        set buffer_delay [expr {$arrival - [lindex $tap 1] - 0.15 * $distance / 1000.0}]
        set retry [pick_tap $taps $x $y $target $buffer_delay]
        if {$retry ne $tap} {
            set tap $retry
            lassign [nearest_point $tap $x $y] distance point
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [lindex $tap 0]
            $buffer setLocation {*}$point
            estimate_parasitics -placement
            set arrival [get_property [get_pins $name/$::env(FRC_SRAM_CLOCK_PIN)] arrival_max_rise]
        }
    }
    puts [format "%s clock from %s: %.3f ns for a target of %.3f ns, %.0f um of wire" $name [[lindex $tap 0] getName] \
        $arrival $target $distance]
    set taps [lsearch -all -inline -not -exact $taps $tap]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -match_cell_footprint

# Size up the cells on failing paths into clock gate enables
# The gates sit high in the tree, so their enables lose about 1.2 ns to the
# registers, and repair_timing leaves these paths alone.
proc failing_gate_paths {} {
    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == GATE"]
    return [find_timing_paths -path_delay max -scenes slow -to $enables -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0.0]
}
for {set round 1} {$round <= 3} {incr round} {
    set paths [failing_gate_paths]
    puts "Gate enable round $round: [llength $paths] failing paths"
    if {![llength $paths]} {
        break
    }
    set resized 0
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(sg13g2_(?:buf|inv|nand|nor|and|or|a2|o2|xor|xnor|mux)\w*_)(\d+)$} \
                      [get_property $cell ref_name] -> stem size]} {
                continue
            }
            foreach bigger {2 4 8} {
                set candidate [lindex [get_lib_cells -quiet */$stem$bigger] 0]
                if {$bigger > $size && $candidate ne {}} {
                    replace_cell $cell $candidate
                    incr resized
                    break
                }
            }
        }
    }
    estimate_parasitics -placement
    puts "Sized up $resized cells"
}

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_cts -out_file $::env(FRC_REPORTS)/cts.rpt
source flow/report_clock.tcl
source flow/report_slack.tcl

write_db $::env(FRC_OUTPUT)
