# frc_interp outline from the scan-replaced netlist

foreach variable {FRC_INPUT FRC_CORE_AREA FRC_ASPECT FRC_NOTCH_WIDTH FRC_NOTCH_HEIGHT FRC_UTILIZATION} {
    if {![info exists ::env($variable)]} {
        puts "outline: setting $variable is not given (run through make)"
        exit 1
    }
}
read_db $::env(FRC_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cells and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {!$cells || !$macros} {
    puts "outline: $::env(FRC_INPUT) holds $cells cells and $macros macros"
    exit 1
}

# Derive the notched core area and the box around it
set core_area [expr {($cell_area + $macro_area) / $::env(FRC_UTILIZATION)}]
set notched_share [expr {1.0 - $::env(FRC_NOTCH_WIDTH) * $::env(FRC_NOTCH_HEIGHT)}]
set box_area [expr {$core_area / $notched_share}]
set width [expr {sqrt($box_area * $::env(FRC_ASPECT))}]
set height [expr {sqrt($box_area / $::env(FRC_ASPECT))}]
set notch_width [expr {$width * $::env(FRC_NOTCH_WIDTH)}]
set notch_height [expr {$height * $::env(FRC_NOTCH_HEIGHT)}]

# Print the outline
puts "Outline of $::env(FRC_INPUT)"
puts [format "  %-28s %12.0f um2 (%d cells)" "standard cells" $cell_area $cells]
puts [format "  %-28s %12.0f um2 (%d macros)" "macros" $macro_area $macros]
puts [format "  %-28s %12.0f um2 at %.0f%%" "notched core area" $core_area [expr {100 * $::env(FRC_UTILIZATION)}]]
puts [format "  %-28s %12.2f um" "die width" $width]
puts [format "  %-28s %12.2f um" "die height" $height]
puts [format "  %-28s %12.0f um2" "bounding box area" $box_area]
puts [format "  %-28s %12s um" "notch, upper right" [format "%.2f x %.2f" $notch_width $notch_height]]
puts [format "Set FRC_CORE_AREA = %.0f" $core_area]

# Compare with the setting
set change [expr {100.0 * ($core_area - $::env(FRC_CORE_AREA)) / $::env(FRC_CORE_AREA)}]
puts [format "flow/config.mk has FRC_CORE_AREA = %s, %+.1f%% from the derived area" $::env(FRC_CORE_AREA) $change]
