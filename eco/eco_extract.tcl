# frc_interp late change: extraction of a repair round

set ::clock_tree_built 1
set ::frc_sdc_later 1
source flow/open.tcl
source eco/eco_common.tcl
set spef_folder $::env(FRC_SPEF_FOLDER)
source flow/extract.tcl
source flow/constraints.tcl

# Find the changed cells
lassign [read_base_dump $::env(FRC_BASE_DUMP)] base_cells base_pins -
set through {}
foreach instance [changed_cells $base_cells $base_pins] {
    lappend through [sta::find_instance [$instance getName]]
}
puts "== [llength $through] cells new or changed against the base"

# Print the figures the rounds compare
foreach scene {slow fast} {
    puts [format "== %s corner: setup worst %.3f ns, total %.3f ns, hold worst %.3f ns, total %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
# Find the worst paths that start at, pass or end at a changed cell
# A register that only moved to a new clock is a path's start or end, never
# a point it passes.
set change [dict create setup 1e30 hold 1e30]
foreach delay {max min} check {setup hold} {
    set report $::env(FRC_REPORTS)/change_$check.rpt
    close [open $report w]
    foreach scene {slow fast} {
        set worst {}
        foreach side {-from -through -to} {
            foreach path [find_timing_paths $side $through -path_delay $delay -group_path_count 1 -scenes $scene] {
                if {$worst eq {} || [$path slack] < [lindex $worst 0]} {
                    set worst [list [$path slack] $side [get_full_name [[$path vertex] pin]]]
                }
            }
        }
        if {$worst eq {}} {
            continue
        }
        lassign $worst slack side pin
        if {$slack < [dict get $change $check]} {
            dict set change $check $slack
        }
        puts [format "== %s corner, worst %s path of the change: slack %.3f ns at %s" $scene $check \
            [expr {$slack * 1e9}] $pin]
        report_checks -path_delay $delay -scenes $scene $side $through -format full_clock_expanded \
            -fields {slew capacitance fanout} >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FRC_REPORTS)/limits.rpt
puts [format "== limits: %d slew, %d capacitance, %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set setup [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene fast])}]
set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
puts [format "round_slack %.4f %.4f %.4f %.4f" $setup $hold [expr {[dict get $change setup] * 1e9}] \
    [expr {[dict get $change hold] * 1e9}]]
