# frc_interp clock tree

source flow/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(FRC_CLOCK_LAYERS)
file mkdir $::env(FRC_REPORTS)

# Estimate the tree nets as Metal4 and Metal5 wire
# The platform's clock value of 2.49 ohm and 0.145 fF a micron fits none of
# the routed layers, so the builder spaced its buffers for three times the
# resistance and too little capacitance. The value is fitted to the extracted
# tree nets, with the capacitance scaled per corner as in the final views.
lassign $::env(FRC_CLOCK_WIRE_RC) resistance capacitance
foreach {corner scale} $::env(FRC_RC_SCALE) {
    set_wire_rc -clock -corner $corner -resistance [expr {$resistance / 1000.0}] \
        -capacitance [expr {$scale * $capacitance / 1000.0}]
}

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

# Give each clock gate its own leaf buffers
# A gate copy drives its registers without a tree from the builder. Its
# registers are cut into leaf clusters, and a gate with one cluster whose
# load lies within its own cell's limit drives it directly. Every other
# cluster gets a buffer at its centre, first the smallest and then the
# smallest whose limit covers the load on the placement estimate.
source flow/clock_clusters.tcl
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene [sta::find_scene slow]
set leaf_limits $::env(FRC_CLOCK_GATE_LEAF_LOADS)
set leaf_cells [lsearch -all -inline -glob [dict keys $leaf_limits] sg13g2_buf*]
set leaf_span [expr {int($::env(FRC_CLOCK_GATE_LEAF_SPAN) * $dbu)}]
set gate_nets {}
set leaf_buffers {}
set buffered_gates {}
set direct 0
foreach gate [get_cells -filter "ref_name == $::env(FRC_CLOCK_GATE_CELL)"] {
    set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    lappend gate_nets [get_full_name $net]
    set points {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend points [list [get_full_name $pin] $x $y]
    }
    set clusters [split_registers $points $leaf_span 1 $::env(FRC_CLOCK_MAX_FANOUT)]
    if {[llength $clusters] == 1
        && [$net capacitance $scene max] * 1e15 <= [dict get $leaf_limits $::env(FRC_CLOCK_GATE_CELL)]} {
        incr direct
        continue
    }
    lappend buffered_gates [list $net [llength $clusters]]
    foreach cluster $clusters {
        set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / double([llength $cluster]) / $dbu}]
        set index [expr {[llength $leaf_buffers] + 1}]
        set loads [get_pins [lmap point $cluster {lindex $point 0}]]
        insert_buffer -buffer_cell [lindex $leaf_cells 0] -load_pins $loads -location [list $x $y] \
            -buffer_name clock_gate_leaf_$index -net_name clock_gate_leaf_net_$index
        set leaf_net [get_nets -of_objects [lindex $loads 0]]
        set buffer [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
        lappend gate_nets [get_full_name $leaf_net]
        lappend leaf_buffers [list [get_full_name $buffer] $leaf_net]
    }
}

# Size each leaf buffer to its load
estimate_parasitics -placement
set sizes {}
foreach entry $leaf_buffers {
    lassign $entry name net
    set load [expr {[$net capacitance $scene max] * 1e15}]
    set cell [lindex $leaf_cells end]
    foreach candidate $leaf_cells {
        if {$load <= [dict get $leaf_limits $candidate]} {
            set cell $candidate
            break
        }
    }
    if {$cell ne [lindex $leaf_cells 0]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    }
    dict incr sizes $cell
}

# Give a gate whose leaf buffers lie far apart a driver beside it
# A copy whose registers span a macro row drives leaf buffers on both sides
# of it, and its own slew would then reach 1 ns. A gate with the given
# number of leaves or more gets one too, so that its registers lie as many
# levels below it as those of the far copies.
estimate_parasitics -placement
set drivers 0
foreach entry $buffered_gates {
    lassign $entry net leaves
    set load [expr {[$net capacitance $scene max] * 1e15}]
    if {$load <= [dict get $leaf_limits $::env(FRC_CLOCK_GATE_CELL)] && $leaves < $::env(FRC_CLOCK_GATE_DRIVER_LEAVES)} {
        continue
    }
    set cell [lindex $leaf_cells end]
    foreach candidate $leaf_cells {
        if {$load <= [dict get $leaf_limits $candidate]} {
            set cell $candidate
            break
        }
    }
    set gate [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    incr drivers
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_gate_driver_$drivers -net_name clock_gate_driver_net_$drivers
    lappend gate_nets [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    dict incr sizes "driver $cell"
}
detailed_placement
unset_propagated_clock [all_clocks]
puts "Clock gates: $direct drive their registers, the others [llength $leaf_buffers] leaf buffers and $drivers drivers ($sizes)"

# Keep the builder off the gated nets
set_cts_config -skip_nets [join $gate_nets " "]

# Build the tree
# Clock gates are balanced with the registers by the builder's own gate tree,
# whose clusters are kept small so that no gate leaf spans a channel. The
# builder's dummy loads are left out: they balanced the gated subtrees that
# it no longer builds, and cost 0.7 mW.
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -sink_clustering_buffer $::env(FRC_CLOCK_SINK_BUFFER) \
    -root_buf $::env(CTS_ROOT_BUF) -apply_ndr none -dont_use_dummy_load

# Place the root buffer on the first row above the clock pin
# The port's driver then sees a stub, and the root drives the trunk up to
# the top buffer at the centre of the tree. It is added after the tree is
# built, since the builder moves each clock gate to its sinks only when the
# port net reaches the gates directly.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set root_master [[ord::get_db] findMaster $::env(FRC_CLOCK_ROOT_BUFFER)]
set root [odb::dbInst_create $block $root_master clock_root]
set x [expr {[[$port getBBox] xCenter] - [$root_master getWidth] / 2}]
$root setLocation $x [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clock_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk
detailed_placement
puts [format "Root buffer at %.1f %.1f" {*}[lmap value [$root getLocation] {expr {$value / double($dbu)}}]]

# Collect the ungated tree nets from the root down
# Each entry holds the net, its driver's place and output arrival, and its
# load count.
proc ungated_tree {root} {
    set tree {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
                set instance [$iterm getInst]
                if {[string match sg13g2_buf* [[$instance getMaster] getName]]
                    && [[$instance findITerm X] getNet] ne "NULL"} {
                    lappend queue [[$instance findITerm X] getNet]
                }
            }
        }
        lassign [$driver getAvgXY] found x y
        set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
        lappend tree [list $net $x $y $arrival $loads]
    }
    return $tree
}

source flow/clock_bands.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move tree loads off nets that cross a macro column
# The builder takes such a net as straight, but it runs round the column
# and arrives 0.2 to 0.6 ns late once routed. A load that lies farther out
# of its driver's way than the detour limit moves to a tree net in its own
# band whose arrival, with 0.15 ns a millimetre of wire to the load, is
# within 50 ps of the load's own, or else to the latest earlier one there
# through a chain of tree buffers that makes up the lead. The nets are
# taken from the root down, so that a moved branch is followed by its loads.
set detour_limit [expr {$::env(FRC_CLOCK_BAND_DETOUR) * $dbu}]
set tree [ungated_tree $trunk]
set moved 0
set kept 0
set delays 0
foreach entry $tree {
    lassign $entry net x0 y0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x1 y1
        if {[band_detour $x0 $y0 $x1 $y1] < $detour_limit} {
            continue
        }
        set instance [$iterm getInst]
        set pin [get_pins [$instance getName]/[[$iterm getMTerm] getName]]
        set target [get_property $pin arrival_max_rise]

        # Leave out the load's own branch
        set below {}
        if {[string match sg13g2_buf* [[$instance getMaster] getName]]} {
            set pending [lsearch -all -inline -not -exact [list [[$instance findITerm X] getNet]] NULL]
            while {[llength $pending]} {
                set pending [lassign $pending branch]
                dict set below $branch 1
                foreach load [$branch getITerms] {
                    set cell [$load getInst]
                    if {[$load isInputSignal] && [string match sg13g2_buf* [[$cell getMaster] getName]]
                        && [[$cell findITerm X] getNet] ne "NULL"} {
                        lappend pending [[$cell findITerm X] getNet]
                    }
                }
            }
        }

        # Pick the closest match in the load's band, or the closest earlier net
        set reach [expr {$::env(FRC_CLOCK_BAND_REACH) * $dbu}]
        set best {}
        set best_error inf
        set early {}
        set early_lead inf
        for {set index 0} {$index < [llength $tree]} {incr index} {
            lassign [lindex $tree $index] candidate x y arrival loads
            set distance [expr {abs($x - $x1) + abs($y - $y1)}]
            if {$candidate eq $net || $loads >= $::env(FRC_CLOCK_MAX_FANOUT) || [dict exists $below $candidate]
                || $distance > $reach || [band_detour $x $y $x1 $y1] > 0} {
                continue
            }
            set lead [expr {$target - $arrival - 0.15 * $distance / $dbu / 1000.0}]
            if {abs($lead) < $best_error} {
                set best $index
                set best_error [expr {abs($lead)}]
            }
            if {$lead > 0 && $lead < $early_lead} {
                set early $index
                set early_lead $lead
            }
        }
        set steps 0
        if {$best eq {} || $best_error > 0.05} {
            if {$early eq {}} {
                incr kept
                continue
            }
            set best $early
            set steps [expr {int(round($early_lead / $::env(FRC_CLOCK_DELAY_STEP)))}]
        }

        # Reconnect the load, through a chain of tree buffers that makes up the lead
        # The chain's cells stand evenly between the net's driver and the
        # load, so that each link is a routed wire.
        lassign [lindex $tree $best] candidate x y arrival loads
        $iterm disconnect
        set source $candidate
        for {set step 1} {$step <= $steps} {incr step} {
            incr delays
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]] clock_band_delay_$delays]
            set output [odb::dbNet_create $block clock_band_delay_net_$delays]
            $output setSigType CLOCK
            [$cell findITerm A] connect $source
            [$cell findITerm X] connect $output
            $cell setLocation [expr {$x + ($x1 - $x) * $step / ($steps + 1)}] [expr {$y + ($y1 - $y) * $step / ($steps + 1)}]
            $cell setPlacementStatus PLACED
            set source $output
        }
        $iterm connect $source
        lset tree $best 4 [expr {$loads + 1}]
        incr moved
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Moved $moved tree loads off nets across a macro column with $delays delay buffers, $kept found no net"

# Buffer the branches that are still too long
# The limit lies above the 700 um from the root to the top buffer. At 500 um
# the repair also cut gate tree branches after they had been balanced, which
# made one of them 0.17 ns late for every buffer.
repair_clock_nets -max_wire_length $::env(FRC_CLOCK_MAX_WIRE)

# Buffer the registers far out on long tree nets
# The builder leaves a few outlying registers on a tree net above the
# leaves, and some gate subtrees end in nets that run several hundred
# micrometres to scattered registers on the signal layers. Each register
# that far from its driver gets a buffer of its own beside it, which keeps
# its slew within the limit.
set trunk_cells [concat $::env(CTS_BUF_LIST) $::env(CTS_ROOT_BUF) $::env(FRC_CLOCK_SINK_BUFFER) $::env(FRC_CLOCK_ROOT_BUFFER) [dict keys $leaf_limits]]
set span [expr {$::env(FRC_CLOCK_LEAF_SPAN) * $dbu}]
set outliers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set box [$net getTermBBox]
    if {max([$box dx], [$box dy]) < $span} {
        continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    if {$driver eq {}} {
        continue
    }
    lassign [$driver getAvgXY] found x0 y0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] in $trunk_cells} {
            continue
        }
        lassign [$load getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) > $span} {
            lappend outliers $load
        }
    }
}
set index 0
foreach iterm $outliers {
    set name [[$iterm getInst] getName]
    lassign [[$iterm getInst] getLocation] x y
    incr index
    insert_buffer -buffer_cell $::env(FRC_CLOCK_LEAF_BUFFER) -load_pins [get_pins $name/[[$iterm getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_outlier_$index -net_name clock_outlier_$index
}
detailed_placement
puts "Buffered [llength $outliers] registers far out on tree nets"

# Split the tree nets above the fanout limit
# The builder leaves the top buffer of some subtrees with 16 loads. Such a
# buffer gets a copy beside it on its own input net, and the loads are shared
# in runs along the net's longer side, so that no branch gains a level.
set limit $::env(FRC_CLOCK_MAX_FANOUT)
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > $limit + 1} {
        lappend crowded $net
    }
}
set copies 0
foreach net $crowded {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $limit} {
        continue
    }
    if {$driver eq {} || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        error "clock net [$net getName] has [llength $loads] loads and no buffer to split"
    }
    set input [[$driver findITerm A] getNet]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set input_loads 0
    foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
            incr input_loads
        }
    }
    if {$input_loads + $groups - 1 > $limit} {
        error "clock net [$input getName] has no room for a copy of [$driver getName]"
    }

    # Sort the loads along the longer side and cut them into runs
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set placed [lsort -integer -index $axis [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
        set name [$driver getName]_split_$group
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        set branch [odb::dbNet_create $block [$net getName]_split_$group]
        $branch setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $branch
        foreach entry [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $branch
        }
        incr copies
    }
}
global_connect
detailed_placement
puts "Split [llength $crowded] tree nets above $limit loads with $copies buffer copies"

# Give the top of the trunk double spacing
# Only the nets within a few levels of the clock port get the rule, and none
# at a level of 0. The router drops the rule on a net that crosses a
# congested gcell and then starts its overflow rounds again.
if {$::env(FRC_CLOCK_NDR_LEVELS) > 0} {
    set spacing {}
    foreach layer [split $::env(FRC_CLOCK_LAYERS) -] {
        set rule [$tech findLayer $layer]
        lappend spacing $layer [expr {$::env(FRC_CLOCK_NDR_SPACING) * [$rule getSpacing] / double($dbu)}]
    }
    create_ndr -name clock_trunk -spacing $spacing
}
set level_nets [list [[$block findBTerm clk_core] getNet]]
set trunk_nets 0
for {set level 0} {$level < $::env(FRC_CLOCK_NDR_LEVELS)} {incr level} {
    set next {}
    foreach net $level_nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
        foreach iterm [$net getITerms] {
            set instance [$iterm getInst]
            if {![$iterm isInputSignal] || [[$instance getMaster] getName] ni $trunk_cells} {
                continue
            }
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set level_nets $next
}
puts "Double spacing on $trunk_nets trunk nets"

# Read the constraints again on the built tree
# With clock_tree_built set, the clocks are propagated and the port delays
# count from the register nearest the mean arrival. Parasitics are estimated
# after this, since ideal clock nets get none.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Balance each clock leaf's registers against the register mean
source flow/clock_gate_balance.tcl
set ::clock_balance_parasitics placement
set ::clock_balance_delays 1
set ::clock_balance_sizing 1
set ::clock_balance_remove 1
size_gate_tree_leaves
balance_clock_leaves $::env(FRC_CLOCK_GATE_BALANCE_ROUNDS)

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
# A wire to another band of the pin's macro column counts with the detour
# that it runs round the column: taken as straight, u_vector_row_0's pin
# was fed from a band 790 um round the stack and reached 0.65 ns of slew
# against the macro's 0.6 ns limit (run T17 routed). Taps farther than a
# branch may run unbuffered are left out.
proc pick_tap {taps x y target buffer_delay} {
    set best {}
    set best_cost inf
    foreach tap $taps {
        lassign [nearest_point $tap $x $y] distance point
        set distance [expr {$distance + [band_detour [lindex $point 0] [lindex $point 1] $x $y] \
                                / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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

    # Aim at the lead on the macro's earliest input register
    # Its write data registers sit on gated leaves, some well before the
    # register mean, and each bit's hold follows its own register.
    set earliest inf
    foreach iterm [$instance getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $pin} {
            continue
        }
        foreach start [get_fanin -to [get_pins $name/[[$iterm getMTerm] getName]] -startpoints_only -flat] {
            if {[string match */CLK [get_full_name $start]]} {
                set earliest [expr {min($earliest, [get_property $start arrival_max_rise])}]
            }
        }
    }
    if {$earliest == inf} {
        error "$name: no register drives its inputs"
    }
    set target [expr {min($earliest, $register_mean) - $::env(FRC_SRAM_CLOCK_LEAD)}]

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
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_cts -out_file $::env(FRC_REPORTS)/cts.rpt
source flow/report_clock.tcl
source flow/report_slack.tcl
report_check_types -max_fanout -violators

write_db $::env(FRC_OUTPUT)

# Stop the flow on a clock net above the fanout limit, after saving the database
if {[llength $::crowded_clock_nets]} {
    error "[llength $::crowded_clock_nets] clock nets above $::env(FRC_CLOCK_MAX_FANOUT) loads"
}
