# Clock gate cloning

source flow/clock_clusters.tcl

# Clone each gate whose registers span more than one cluster
# The copy takes the same inputs, so the tree builder sees one compact gated
# branch per cluster instead of one branch that runs round the macro stack.
set span [expr {int($::env(FRC_CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set gates [lsort [lmap instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $::env(FRC_CLOCK_GATE_CELL)} continue
    $instance getName
}]]
set clones 0
set cloned_gates 0
foreach name $gates {
    set gate [$block findInst $name]
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    set clusters [split_registers $points $span $::env(FRC_CLOCK_GATE_MIN_REGISTERS) $::env(FRC_CLOCK_GATE_MAX_REGISTERS)]
    if {[llength $clusters] < 2} {
        continue
    }
    incr cloned_gates

    # Keep the largest cluster on the original gate
    set order [lsort -integer -decreasing -index 0 [lmap cluster $clusters {list [llength $cluster] $cluster}]]
    set index 0
    foreach entry $order {
        set cluster [lindex $entry 1]
        set x [expr {int([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / [llength $cluster])}]
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone_$index]
        if {$clone eq "NULL"} {
            error "cannot create ${name}_clone_$index"
        }
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set branch [odb::dbNet_create $block [$net getName]_clone_$index]
        $branch setSigType [$net getSigType]
        [$clone findITerm GCLK] connect $branch
        foreach point $cluster {
            set pin [lindex $point 0]
            set slash [string last / $pin]
            set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
            $iterm disconnect
            $iterm connect $branch
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
        incr index
    }
}
global_connect
puts "== clock gates: $cloned_gates of [llength $gates] cloned, $clones copies for clusters above $::env(FRC_CLOCK_GATE_SPAN) um"
