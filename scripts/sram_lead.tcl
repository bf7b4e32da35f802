# SRAM clock lead on each macro's own registers

set ::clock_tree_built 1
set ::frc_sdc_later 1
source flow/open.tcl
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(FRC_INPUT)]_$corner.spef
}
source flow/constraints.tcl
report_worst_slack -max > /dev/null

# Mean late arrival of a set of clock pins
proc mean_arrival {pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property [get_pins $pin] arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Registers that launch into a macro's inputs and capture its outputs
set macros 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $::env(FRC_SRAM)} {
        continue
    }
    incr macros
    set name [$instance getName]
    set launch [dict create]
    set capture [dict create]
    foreach iterm [$instance getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"
            || [[$iterm getMTerm] getName] eq $::env(FRC_SRAM_CLOCK_PIN)} {
            continue
        }
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                if {[string match */CLK [get_full_name $start]]} {
                    dict set launch [get_full_name $start] 1
                }
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach end [get_fanout -from $pin -endpoints_only -flat] {
                regsub {/[A-Z_]+$} [get_full_name $end] /CLK clock_pin
                if {[llength [get_pins -quiet $clock_pin]]} {
                    dict set capture $clock_pin 1
                }
            }
        }
    }
    if {![dict size $launch] || ![dict size $capture]} {
        error "$name: no registers found on its inputs or outputs"
    }
    set arrival [get_property [get_pins $name/$::env(FRC_SRAM_CLOCK_PIN)] arrival_max_rise]
    puts [format "== %s: %.3f ns ahead of its %d input registers, %.3f ns ahead of its %d output registers (slow)" \
        $name [expr {[mean_arrival [dict keys $launch]] - $arrival}] [dict size $launch] \
        [expr {[mean_arrival [dict keys $capture]] - $arrival}] [dict size $capture]]
}
if {$macros != 8} {
    error "found $macros macros of $::env(FRC_SRAM), not 8"
}
