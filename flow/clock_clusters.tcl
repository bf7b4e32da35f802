# Register clusters

# Split a gate's registers into clusters
# A group wider than the span or larger than the maximum is cut across its
# longer side at the widest gap between neighbouring registers, which is
# where a macro row or the macro stack separates them. Neither part may fall
# below the minimum.
proc split_registers {points span minimum maximum} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {(max($dx, $dy) <= $span && [llength $points] <= $maximum) || [llength $points] < 2 * $minimum} {
        return [list $points]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 0 $points]]
    set cut {}
    set widest -1
    for {set index $minimum} {$index <= [llength $sorted] - $minimum} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [split_registers [lrange $sorted 0 $cut-1] $span $minimum $maximum] \
                [split_registers [lrange $sorted $cut end] $span $minimum $maximum]]
}
