# Clock tree report

# Port groups by interface
set interfaces {
    stream    {fill_* tvec_* fvec_*}
    reference {ref_*}
    pixel     {pix_*}
    register  {reg_*}
    scan      {scan_in* scan_out*}
}

# Collect the register clock pins of each clock
# The slow corner is read as the late arrival and the fast corner as the
# early one, because a pin property takes the worst over both corners.
set sinks [dict create]
set slews [dict create]
foreach clock {clk_core clk_reg} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            continue
        }
        dict set sinks $clock [get_full_name $cell] [list $late $early]
        dict lappend slews $clock [get_property $pin slew_max]
    }
}

proc arrival_figures {arrivals} {
    set late {}
    set early {}
    foreach pair $arrivals {
        lappend late [lindex $pair 0]
        lappend early [lindex $pair 1]
    }
    set figures {}
    foreach values [list $late $early] {
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend figures [list $minimum $maximum $mean]
    }
    return $figures
}

file mkdir $::env(FRC_REPORTS)
set report [open [file join $::env(FRC_REPORTS) clock.rpt] w]

# Insertion delay and skew of each clock
puts $report "Register clock arrivals (ns): slow late, fast early, and the worst clock pin slew\n"
puts $report [format "%-10s %6s %8s %8s %8s %8s %8s %8s %8s %8s" clock sinks \
    slow_min slow_max slow_mean fast_min fast_max fast_mean skew_slow slew_max]
set means [dict create]
dict for {clock registers} $sinks {
    lassign [arrival_figures [dict values $registers]] slow fast
    lassign $slow slow_min slow_max slow_mean
    lassign $fast fast_min fast_max fast_mean
    dict set means $clock [list $slow_mean $fast_mean]
    set slew [tcl::mathfunc::max {*}[dict get $slews $clock]]
    puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [dict size $registers] \
        $slow_min $slow_max $slow_mean $fast_min $fast_max $fast_mean [expr {$slow_max - $slow_min}] $slew]
    puts [format "== %s: %d registers, insertion %.3f to %.3f ns slow, %.3f to %.3f ns fast, skew %.3f ns slow, %.3f ns fast, slew at most %.0f ps" \
        $clock [dict size $registers] $slow_min $slow_max $fast_min $fast_max \
        [expr {$slow_max - $slow_min}] [expr {$fast_max - $fast_min}] [expr {1000 * $slew}]]
}

# Skew at the port registers of each interface
puts $report "\nPort registers (ns): spread and farthest arrival from the clock's mean\n"
puts $report [format "%-10s %-9s %-10s %6s %12s %12s %12s %12s" interface direction clock registers \
    spread_slow spread_fast offset_slow offset_fast]
foreach {interface patterns} $interfaces {
    foreach direction {input output} {
        set ports [get_ports $patterns -filter "direction == $direction"]
        if {![llength $ports]} {
            continue
        }
        if {$direction eq "input"} {
            set reached [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
        } else {
            set reached [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
        }
        set names {}
        foreach pin $reached {
            if {[string first / [get_full_name $pin]] >= 0} {
                lappend names [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set names [lsort -unique $names]
        dict for {clock registers} $sinks {
            set arrivals {}
            foreach name $names {
                if {[dict exists $registers $name]} {
                    lappend arrivals [dict get $registers $name]
                }
            }
            if {![llength $arrivals]} {
                continue
            }
            lassign [arrival_figures $arrivals] slow fast
            lassign [dict get $means $clock] slow_mean fast_mean
            set offset_slow [expr {max(abs([lindex $slow 0] - $slow_mean), abs([lindex $slow 1] - $slow_mean))}]
            set offset_fast [expr {max(abs([lindex $fast 0] - $fast_mean), abs([lindex $fast 1] - $fast_mean))}]
            set spread_slow [expr {[lindex $slow 1] - [lindex $slow 0]}]
            set spread_fast [expr {[lindex $fast 1] - [lindex $fast 0]}]
            puts $report [format "%-10s %-9s %-10s %6d %12.3f %12.3f %12.3f %12.3f" $interface $direction $clock \
                [llength $arrivals] $spread_slow $spread_fast $offset_slow $offset_fast]
            puts [format "== %s %s registers on %s: %d, skew %.3f ns slow, %.3f ns fast, at most %.3f ns from the mean" \
                $interface $direction $clock [llength $arrivals] $spread_slow $spread_fast [expr {max($offset_slow, $offset_fast)}]]
        }
    }
}

# Lead of each SRAM clock on the register mean
puts $report "\nSRAM clock pins (ns): arrival and lead on the clk_core register mean\n"
puts $report [format "%-32s %8s %8s %8s %8s" macro slow fast lead_slow lead_fast]
lassign [dict get $means clk_core] slow_mean fast_mean
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set pin [get_pins "[$instance getName]/$::env(FRC_SRAM_CLOCK_PIN)"]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![llength [get_property $pin clocks]]} {
        error "[$instance getName] has no clock"
    }
    puts $report [format "%-32s %8.3f %8.3f %8.3f %8.3f" [$instance getName] $late $early \
        [expr {$slow_mean - $late}] [expr {$fast_mean - $early}]]
    puts [format "== %s clock: %.3f ns ahead of the register mean slow, %.3f ns fast" \
        [$instance getName] [expr {$slow_mean - $late}] [expr {$fast_mean - $early}]]
}
close $report
