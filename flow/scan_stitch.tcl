# frc_interp scan chain stitching

source flow/open.tcl

# Trace a clock pin back to its port through gates and buffers
proc clock_port {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set iterm [$instance findITerm CLK]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            set iterm [$instance findITerm A]
        } elseif {[string match sg13g2_inv* $master]} {
            set iterm [$instance findITerm A]
            set inverted [expr {!$inverted}]
        } else {
            error "clock of [[$iterm getInst] getName] passes through $master"
        }
    }
    error "clock of [[$iterm getInst] getName] is too deep"
}

# Sort the scan flops by clock
set domains [dict create clk_core {} clk_reg {}]
set domain_of [dict create]
foreach instance [$block getInsts] {
    if {![string match sg13g2_sdf* [[$instance getMaster] getName]]} {
        continue
    }
    lassign [clock_port [$instance findITerm CLK]] port inverted
    if {$port eq {} || ![dict exists $domains $port]} {
        error "scan flop [$instance getName] is clocked by '$port'"
    }
    if {$inverted} {
        error "scan flop [$instance getName] takes the falling edge of $port"
    }
    dict lappend domains $port $instance
    dict set domain_of [$instance getName] $port
}

# Mark flops that take data straight from the other domain
# A chain must not end on one of these, since the scan output would then
# load a synchronizer first stage.
set first_stages [dict create]
dict for {port flops} $domains {
    foreach instance $flops {
        set net [[$instance findITerm D] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set source [$iterm getInst]
            if {[$iterm isOutputSignal] && [dict exists $domain_of [$source getName]]
                && [dict get $domain_of [$source getName]] ne $port} {
                dict set first_stages [$instance getName] 1
            }
        }
    }
}

# Find the macro stack, the east macros and the notch
# Regions are taken from the floorplan as it stands, so that a moved macro
# or a larger notch needs no change here.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $micron}]
set die_bottom [expr {[$die yMin] / $micron}]
set die_right [expr {[$die xMax] / $micron}]
set die_top [expr {[$die yMax] / $micron}]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set box [$instance getBBox]
        lappend macros [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
            [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
}
if {$macros eq {}} {
    error "no macros to take the scan regions from"
}
set leftmost [lindex [lsort -real -index 0 $macros] 0]
set stack {}
set east {}
foreach macro $macros {
    if {[lindex $macro 0] < [lindex $leftmost 2]} {
        lappend stack $macro
    } else {
        lappend east $macro
    }
}
set stack_left [tcl::mathfunc::min {*}[lmap macro $stack {lindex $macro 0}]]
set stack_right [tcl::mathfunc::max {*}[lmap macro $stack {lindex $macro 2}]]

set notch_left $die_right
set notch_bottom $die_top
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set notch_left [expr {min($notch_left, [$box xMin] / $micron)}]
        set notch_bottom [expr {min($notch_bottom, [$box yMin] / $micron)}]
    }
}
set middle_right $notch_left
foreach macro $east {
    set middle_right [expr {min($middle_right, [lindex $macro 0])}]
}
set split [expr {($stack_right + $middle_right) / 2.0}]
puts "== scan regions: stack x [format %.0f $stack_left] to [format %.0f $stack_right],\
    middle to [format %.0f $middle_right], split at [format %.0f $split], notch from y [format %.0f $notch_bottom]"

# Cut a range of y at the edges of the given macros
proc y_segments {bottom top macros} {
    set cuts [list $bottom $top]
    foreach macro $macros {
        foreach y [list [lindex $macro 1] [lindex $macro 3]] {
            if {$y > $bottom && $y < $top} {
                lappend cuts $y
            }
        }
    }
    set cuts [lsort -real -unique $cuts]
    set segments {}
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set covered 0
        foreach macro $macros {
            if {[lindex $macro 1] <= $low && [lindex $macro 3] >= $high} {
                set covered 1
            }
        }
        lappend segments [list $low $high $covered]
    }
    return $segments
}

# Pick the items whose y lies in a segment
proc in_segment {items low high top} {
    lmap item $items {
        set y [lindex $item 1]
        if {$y < $low || ($y >= $high && $high < $top)} continue
        set item
    }
}

# Walk columns in turn, each from its end nearer the last item
proc walk {path groups axis} {
    foreach group $groups {
        if {$group eq {}} continue
        set sorted [lsort -real -index $axis $group]
        if {$path ne {}} {
            set last [lindex $path end $axis]
            if {abs($last - [lindex $sorted end $axis]) < abs($last - [lindex $sorted 0 $axis])} {
                set sorted [lreverse $sorted]
            }
        }
        lappend path {*}$sorted
    }
    return $path
}

# Walk a strip beside the stack away from a slab and back
# A slab at the die edge beyond the strip is swept at the far end.
proc spur {path items middle outward_up {beyond {}}} {
    set outer {}
    set inner {}
    foreach item $items {
        if {[lindex $item 0] < $middle} {
            lappend outer $item
        } else {
            lappend inner $item
        }
    }
    if {$outward_up} {
        lappend path {*}[lsort -real -index 1 -increasing $outer]
    } else {
        lappend path {*}[lsort -real -index 1 -decreasing $outer]
    }
    if {$beyond ne {}} {
        lassign $beyond outbound back
        set path [walk [walk $path $outbound 1] $back 1]
    }
    if {$outward_up} {
        lappend path {*}[lsort -real -index 1 -decreasing $inner]
    } else {
        lappend path {*}[lsort -real -index 1 -increasing $inner]
    }
    return $path
}

# Sweep a slab out along one half and back along the other
# Columns run across the slab, so that an empty stretch is crossed only
# once each way. Returns the columns of the outbound and the return legs.
proc sweep {items left right low high from_east out_low} {
    set count [expr {max(1, int(ceil(($right - $left) / double($::env(FRC_SCAN_BAND)))))}]
    set middle [expr {($low + $high) / 2.0}]
    for {set index 0} {$index < $count} {incr index} {
        set column(out,$index) {}
        set column(back,$index) {}
    }
    foreach item $items {
        lassign $item x y
        set index [expr {min($count - 1, max(0, int(($x - $left) / ($right - $left) * $count)))}]
        if {$from_east} {
            set index [expr {$count - 1 - $index}]
        }
        set leg [expr {($y < $middle) == $out_low ? "out" : "back"}]
        lappend column($leg,$index) $item
    }
    set outbound {}
    set back {}
    for {set index 0} {$index < $count} {incr index} {
        lappend outbound $column(out,$index)
        set back [linsert $back 0 $column(back,$index)]
    }
    return [list $outbound $back]
}

# Order items along one path over the die
# The path climbs the west half and comes down the east half. Each slab
# between stack macros is swept out and back from the middle, with the pin
# channel beside the macros taken as spurs from the slabs above and below.
proc scan_path {items} {
    global die_left die_right die_bottom die_top stack stack_left split east notch_bottom

    set west {}
    set rest {}
    foreach item $items {
        if {[lindex $item 0] < $split} {
            lappend west $item
        } else {
            lappend rest $item
        }
    }

    # Merge the west segments into slabs and macro runs
    # A gap lower than one band between two macros holds few cells or none,
    # and is taken into the macro run rather than swept as a slab.
    set runs {}
    foreach segment [y_segments $die_bottom $die_top $stack] {
        lassign $segment low high covered
        if {$low > $die_bottom && $high < $die_top && $high - $low < $::env(FRC_SCAN_BAND)} {
            set covered 1
        }
        if {[llength $runs] && [lindex $runs end 2] == $covered && $covered} {
            lset runs end 1 $high
        } else {
            lappend runs [list $low $high $covered]
        }
    }

    # Split the pin channel beside each macro run between its two slabs
    set count [llength $runs]
    for {set index 0} {$index < $count} {incr index} {
        set below($index) {}
        set above($index) {}
        set beside($index) {}
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $runs $index] low high covered
        set members [in_segment $west $low $high $die_top]
        if {!$covered} {
            set slab($index) $members
            continue
        }
        set middle [expr {($low + $high) / 2.0}]
        if {$index == 0} {
            set middle $low
        } elseif {$index == $count - 1} {
            set middle $high
        }
        foreach item $members {
            lassign $item x y
            if {$x >= $stack_left} {
                lappend beside($index) $item
            } elseif {$y < $middle} {
                lappend above([expr {$index - 1}]) $item
            } else {
                lappend below([expr {$index + 1}]) $item
            }
        }
    }

    # Climb the west half
    # The slab at the top edge is a dead end, so it is swept from the pin
    # channel instead of from the middle.
    set path {}
    set strip [expr {$stack_left / 2.0}]
    set top_slab {}
    if {$count >= 3 && ![lindex $runs end 2]} {
        lassign [lindex $runs end] low high
        set top_slab [sweep $slab([expr {$count - 1}]) $die_left $split $low $high 0 1]
        lappend above([expr {$count - 3}]) {*}$below([expr {$count - 1}])
        incr count -1
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $runs $index] low high covered
        if {$covered} {
            lassign [sweep $beside($index) $die_left $split $low $high 1 1] outbound back
            set path [walk [walk $path $outbound 1] $back 1]
            continue
        }
        lassign [sweep $slab($index) $die_left $split $low $high 1 1] outbound back
        set path [walk $path $outbound 1]
        set path [spur $path $below($index) $strip 0]
        set beyond {}
        if {$index == $count - 2} {
            set beyond $top_slab
        }
        set path [spur $path $above($index) $strip 1 $beyond]
        set path [walk $path $back 1]
    }

    # Come down the east half
    set segments [y_segments $die_bottom $die_top [concat $east [list [list 0 $notch_bottom 0 $die_top]]]]
    foreach segment [lreverse $segments] {
        lassign $segment low high
        set members [in_segment $rest $low $high $die_top]
        lassign [sweep $members $split $die_right $low $high 0 0] outbound back
        set path [walk [walk $path $outbound 1] $back 1]
    }
    return $path
}

# Distance between two points in um
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Centre of a cell or pin in um
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Choose where to cut a path into chains
# Every chain stays within FRC_SCAN_SPREAD of the mean length, and inside
# that window the cuts fall on the longest hops, which then go to the scan
# pins instead of between two flops.
proc cut_points {items count} {
    set total [llength $items]
    set mean [expr {double($total) / $count}]
    set shortest [expr {max(1, int(ceil($mean * (1 - $::env(FRC_SCAN_SPREAD)))))}]
    set longest [expr {int(floor($mean * (1 + $::env(FRC_SCAN_SPREAD))))}]
    set gain(0) 0.0
    for {set position 1} {$position < $total} {incr position} {
        set gain($position) [distance [lindex $items [expr {$position - 1}]] [lindex $items $position]]
    }

    # Score the best cuts ending each chain at each position
    # A penalty of 0.1 um per flop away from the mean breaks ties toward
    # equal lengths.
    set score(0,0) 0.0
    for {set chain 1} {$chain <= $count} {incr chain} {
        set low [expr {$chain == $count ? $total : $chain * $shortest}]
        set high [expr {$chain == $count ? $total : min($total - 1, $chain * $longest)}]
        for {set end $low} {$end <= $high} {incr end} {
            set best {}
            for {set length $shortest} {$length <= $longest} {incr length} {
                set start [expr {$end - $length}]
                if {![info exists score([expr {$chain - 1}],$start)]} continue
                set value [expr {$score([expr {$chain - 1}],$start) + $gain($start)
                    - 0.1 * abs($length - $mean)}]
                if {$best eq {} || $value > $best} {
                    set best $value
                    set from($chain,$end) $start
                }
            }
            if {$best ne {}} {
                set score($chain,$end) $best
            }
        }
    }
    if {![info exists score($count,$total)]} {
        error "no cut of $total scan flops into $count chains within the spread"
    }

    # Trace the cuts back from the end
    set cuts [list $total]
    set end $total
    for {set chain $count} {$chain > 0} {incr chain -1} {
        set end $from($chain,$end)
        set cuts [linsert $cuts 0 $end]
    }
    return $cuts
}

# Cut each domain's path into chains
set chain_plan [list clk_core [list 0 $::env(FRC_CORE_CHAINS)] \
    clk_reg [list $::env(FRC_CORE_CHAINS) $::env(FRC_REG_CHAINS)]]
set chains {}
foreach {port plan} $chain_plan {
    lassign $plan first_index count
    set items {}
    foreach instance [dict get $domains $port] {
        lappend items [list {*}[centre $instance] $instance]
    }
    set path [scan_path $items]
    if {[llength $path] != [llength $items]} {
        error "$port path holds [llength $path] of [llength $items] scan flops"
    }
    if {[llength $path] < $count} {
        error "$port has [llength $path] scan flops for $count chains"
    }
    set cuts [cut_points $path $count]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lmap item [lrange $path [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]] {lindex $item 2}]
        lappend chains [expr {$first_index + $chain}] $port $members
    }
}

# Stitch each chain from its scan input to its scan output
set tie_cells {}
set hops {}
file mkdir $::env(FRC_REPORTS)
set report [open [file join $::env(FRC_REPORTS) chains.txt] w]
foreach {index port members} $chains {
    # Move a synchronizer first stage away from the end
    set last [expr {[llength $members] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![dict exists $first_stages [[lindex $members $position] getName]]} {
            break
        }
    }
    if {$position < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    set members [linsert [lreplace $members $position $position] end [lindex $members $position]]

    # Connect the scan input
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach instance $members {
        [$instance findITerm SCD] connect $net
        set net [[$instance findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$instance getName]_scan"]
            [$instance findITerm Q] connect $net
        }
    }

    # Connect the scan output in place of its tie
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            lappend tie_cells [[$iterm getInst] getName]
        }
    }
    puts $report "$index $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"

    # Measure the hops
    set total 0.0
    set longest 0.0
    set previous [centre $scan_in]
    set from "scan_in\[$index\]"
    foreach instance $members {
        set here [centre $instance]
        set hop [distance $previous $here]
        if {$instance eq [lindex $members 0]} {
            set first_hop $hop
        } else {
            set total [expr {$total + $hop}]
            set longest [expr {max($longest, $hop)}]
            lappend hops [list $hop $index $from [$instance getName]]
        }
        set previous $here
        set from [$instance getName]
    }
    set last_hop [distance $previous [centre $scan_out]]
    puts [format "== scan chain %d on %s: %d flops, hops %.0f um, longest %.0f um, scan_in %.0f um, scan_out %.0f um" \
        $index $port [llength $members] $total $longest $first_hop $last_hop]
}
close $report
puts "longest hops between flops:"
foreach hop [lrange [lsort -real -decreasing -index 0 $hops] 0 9] {
    lassign $hop length index from to
    puts [format "  %6.1f um  chain %d  %s -> %s" $length $index $from $to]
}

# Remove ties left without a load
# Sort them by name: an object handle's text holds its memory address, and
# removing them in that order numbered the later objects differently from
# one build to the next.
foreach name [lsort -unique $tie_cells] {
    set instance [$block findInst $name]
    set loaded 0
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loaded 1
        }
    }
    if {!$loaded && [string match sg13g2_tie* [[$instance getMaster] getName]]} {
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $instance
    }
}

write_db $::env(FRC_OUTPUT)
