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

# Order flops along a serpentine of horizontal bands
set band [expr {50 * [$block getDbUnitsPerMicron]}]
proc serpentine_key {instance band} {
    set location [$instance getLocation]
    set row [expr {[lindex $location 1] / $band}]
    set x [lindex $location 0]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}

# Cut each domain into chains of equal length
set chain_plan [list clk_core [list 0 $::env(FRC_CORE_CHAINS)] \
    clk_reg [list $::env(FRC_CORE_CHAINS) $::env(FRC_REG_CHAINS)]]
set chains {}
foreach {port plan} $chain_plan {
    lassign $plan first_index count
    set keyed {}
    foreach instance [dict get $domains $port] {
        lappend keyed [list {*}[serpentine_key $instance $band] $instance]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    if {[llength $ordered] < $count} {
        error "$port has [llength $ordered] scan flops for $count chains"
    }
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        lappend chains [expr {$first_index + $chain}] $port $members
    }
}

# Stitch each chain from its scan input to its scan output
set tie_cells {}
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
            lappend tie_cells [$iterm getInst]
        }
    }
    puts $report "$index $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "== scan chain $index on $port: [llength $members] flops"
}
close $report

# Remove ties left without a load
foreach instance [lsort -unique $tie_cells] {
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
