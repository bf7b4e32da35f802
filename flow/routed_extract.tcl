# frc_interp extraction of a routed round

set ::clock_tree_built 1
set ::frc_sdc_later 1
source flow/open.tcl
set spef_folder $::env(FRC_SPEF_FOLDER)
source flow/extract.tcl
source flow/constraints.tcl

# Print the figures the rounds compare
foreach scene {slow fast} {
    puts [format "== %s corner: setup worst %.3f ns, total %.3f ns, hold worst %.3f ns, total %.3f ns" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
set setup [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene fast])}]
set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set ::frc_port_leaves_count 1
source flow/port_leaves.tcl
set over_capacitance [sta::max_capacitance_violation_count]
puts "== capacitance: $over_capacitance pins over their limit"
puts [format "round_slack %.4f %.4f %d" $setup $hold [expr {$far_registers + [llength $slow_pins] + $over_capacitance}]]
