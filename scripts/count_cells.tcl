# Placed standard-cell count

if {![info exists ::env(FRC_INPUT)] || ![file exists $::env(FRC_INPUT)]} {
    puts "count_cells: no database given in FRC_INPUT"
    exit 1
}
read_db $::env(FRC_INPUT)
set block [ord::get_db_block]

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# Follow each input port through buffers, inverters and clock gates
# A port whose tree ends on a clock pin is a clock, and the buffers and
# inverters of its tree are clock buffers.
set clock_pins {CLK A_CLK GATE}
set clock_buffers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    set buffers {}
    set clocked 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $seen [$instance getName]]} {
                continue
            }
            if {[is_buffer $master]} {
                lappend buffers $instance
            } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
                set clocked 1
            } else {
                if {$pin in $clock_pins} {
                    set clocked 1
                }
                continue
            }
            dict set seen [$instance getName] 1
            foreach output [$instance getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    if {$clocked} {
        foreach instance $buffers {
            dict set clock_buffers [$instance getName] 1
        }
    }
}

# Sort every instance
set groups {macros fillers unplaced taps ties clock_buffers hold_buffers timing_buffers antenna logic}
foreach group $groups {
    set count($group) 0
}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set group macros
    } elseif {[$master isFiller] || [regexp {^sg13g2_(fill|decap)_} $name]} {
        set group fillers
    } elseif {![$instance isPlaced]} {
        set group unplaced
    } elseif {[string match CORE_WELLTAP* $type] || [string match ENDCAP* $type] || [string match *tap* $name]} {
        set group taps
    } elseif {[string match sg13g2_tie* $name]} {
        set group ties
    } elseif {[dict exists $clock_buffers [$instance getName]]} {
        set group clock_buffers
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $name] && [string match hold* [$instance getName]]} {
        set group hold_buffers
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        set group timing_buffers
    } elseif {[string match CORE_ANTENNA* $type] || [string match sg13g2_antenna* $name]} {
        set group antenna
    } else {
        set group logic
    }
    incr count($group)
}

# Print the count
set placed 0
foreach group {taps ties clock_buffers hold_buffers timing_buffers antenna logic} {
    incr placed $count($group)
}
puts "Placed standard cells in $::env(FRC_INPUT): $placed"
puts [format "  %-48s %7d" "logic and registers" $count(logic)]
puts [format "  %-48s %7d" "timing buffers (buffers and delay cells)" $count(timing_buffers)]
puts [format "  %-48s %7d" "hold buffers" $count(hold_buffers)]
puts [format "  %-48s %7d" "clock buffers (buffers and inverters on clocks)" $count(clock_buffers)]
puts [format "  %-48s %7d" "tie cells" $count(ties)]
puts [format "  %-48s %7d" "tap cells" $count(taps)]
puts [format "  %-48s %7d" "antenna diodes" $count(antenna)]
puts "Not counted: $count(macros) macros, $count(fillers) filler and decap cells, $count(unplaced) unplaced cells"
