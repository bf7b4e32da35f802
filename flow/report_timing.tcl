# Placed timing report

estimate_parasitics -placement
file mkdir $::env(FRC_REPORTS)

# Write paths and limits
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $::env(FRC_REPORTS)/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $::env(FRC_REPORTS)/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FRC_REPORTS)/limits.rpt

# Print the figures
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock]} {
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]  / double($dbu * $dbu)}]
    }
}
puts [format "== %d cells, %.0f um2 of cells" $cells $cell_area]
set setup_worst [sta::worst_slack -max -scene slow]
set setup_total [sta::total_negative_slack -max -scene slow]
set hold_worst [sta::worst_slack -min -scene fast]
puts [format "== slow corner setup: worst slack %.3f ns, total negative slack %.3f ns (target %.2f ns)" \
    $setup_worst $setup_total $::env(FRC_SLACK_TARGET)]
puts [format "== fast corner hold: worst slack %.3f ns (before repair)" $hold_worst]
