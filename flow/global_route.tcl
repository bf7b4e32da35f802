# frc_interp global route

set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Mirror cells to shorten wires
# This runs here, on the database as read, because at the end of the tree
# stage's session two builds of the same placement mirrored different cells.
optimize_mirroring

# Route the clock trunk first, on the clock layers
# The router takes the nets that clock no register directly ahead of the
# signals and keeps them on these layers, with any spacing rule that the
# tree stage gave them. Leaf nets are routed with the signals.
set_routing_layers -clock $::env(FRC_CLOCK_LAYERS)

foreach {layer adjustment} $::env(FRC_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(FRC_REPORTS)

# Keep vertical routes off the SRAMs
# Their Metal4 is supply pins and obstructions with gaps narrower than a
# track, which the router counts as room. Clock nets sent across the east
# SRAMs left 15 to 31 shorts against the Metal5 straps that no late
# iteration removed. The box reaches 20 um past the long edges, to the die
# edge where a macro stands flush with it, so that the partly covered gcells
# there hold no vertical room either. It stops at the short ends, which
# vertical routes pass beside and never cross, because beside checked
# vector 1's west end they would take vertical room from the only way into
# the request strip.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reach [expr {20 * $dbu}]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set box [$instance getBBox]
        set region [list [expr {[$box xMin] / double($dbu)}] \
            [expr {max([$box yMin] - $reach, [$die yMin]) / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] \
            [expr {min([$box yMax] + $reach, [$die yMax]) / double($dbu)}]]
        set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
    }
}

# Block Metal4 over the SRAMs for the detailed router too
# The adjustment above binds only the global router. The detailed router
# still took the gaps between the macros' Metal4 stripes for room: in one
# build a clock leaf at the lowest west macro's pin edge ran 4 um into the
# macro on Metal4 against a VDD! pin and crossed the macro grid's Metal5
# strap beside it, and that short outlived every iteration.
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        set box [$instance getBBox]
        odb::dbObstruction_create $block [$tech findLayer Metal4] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Route, keeping the result when congestion is left
tee -variable route_messages [list global_route -congestion_iterations $::env(FRC_CONGESTION_ITERATIONS) \
    -allow_congestion -verbose -congestion_report_file $::env(FRC_REPORTS)/congestion.rpt]

# Balance the clock leaves again on global-route parasitics
# The tree stage balanced them on its estimate, but the routed tree nets
# round the macro columns arrive up to 0.2 ns later (run T15). No delay
# buffer is added here. The edits leave the estimator with nets marked
# invalid, which a placement estimate clears (repair_design stops on
# EST-0104 otherwise), and the global-route estimate is then made again.
estimate_parasitics -global_routing
source flow/clock_bands.tcl
source flow/clock_gate_balance.tcl
set ::clock_balance_parasitics global_routing
set ::clock_balance_delays 0
set ::clock_balance_sizing 1
set ::clock_balance_remove 1
balance_clock_leaves $::env(FRC_CLOCK_ROUTE_BALANCE_ROUNDS)
estimate_parasitics -placement

# Repair with global-route parasitics
# Placement parasitics miss the long nets from the middle into the engine
# channels, so slew, setup and hold are repaired again here. Each repair is
# legalised and its nets routed again incrementally. Each route keeps its
# result when congestion is left, so that the stage writes its database and
# stops on the overflow count at its end (R2 stopped on GRT-0232 instead).
estimate_parasitics -global_routing
repair_design -max_wire_length $::env(FRC_MAX_WIRE_LENGTH)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(FRC_REPORTS)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(FRC_ROUTE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
tee -variable repair_messages [list global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(FRC_REPORTS)/congestion_repair_timing.rpt]

# Repair antennas and route the diodes in
repair_antennas $::env(FRC_ANTENNA_CELL) -iterations $::env(FRC_ANTENNA_ITERATIONS) -ratio_margin $::env(FRC_ANTENNA_MARGIN)
check_placement -verbose
global_connect

# Repair setup again around the diodes
# A diode loads a net that was repaired without it, and nets that moved in
# the incremental routes were timed on their old routes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(FRC_ROUTE_SETUP_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(FRC_REPORTS)/congestion_repair_antennas.rpt
global_connect
check_antennas -report_file $::env(FRC_REPORTS)/antennas.rpt

# Summarise the usage and overflow of each layer
set summary [open $::env(FRC_REPORTS)/congestion_summary.txt w]
set overflow {}
set in_table 0
foreach line [split "$route_messages\n$repair_messages" \n] {
    if {[string match "Layer *Resource*" $line]} {
        set in_table 1
    }
    if {$in_table} {
        puts $summary $line
    }
    if {$in_table && [regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} {
        set in_table 0
    }
    if {[regexp {GRT-0018\].*wirelength: ([0-9.]+)} $line -> wire_length]} {
        puts $summary $line
    }
}
close $summary
if {$overflow eq {}} {
    error "no congestion table in the global route output"
}
puts "== global route overflow: $overflow, wire length $wire_length um"

# Report
estimate_parasitics -global_routing
source flow/report_slack.tcl

write_db $::env(FRC_OUTPUT)

# Stop the flow on overflow, after saving the database for a look
if {$overflow > 0} {
    error "global route left an overflow of $overflow"
}
