# Timing report with propagated clocks

file mkdir $::env(FRC_REPORTS)

# Write paths and limits
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $::env(FRC_REPORTS)/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $::env(FRC_REPORTS)/hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $::env(FRC_REPORTS)/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FRC_REPORTS)/limits.rpt

# Print the figures
foreach scene {slow fast} {
    puts [format "== %s corner: setup worst %.3f ns, total %.3f ns, hold worst %.3f ns, total %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
puts [format "== limits: %d slew, %d capacitance, %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
