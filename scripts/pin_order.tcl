# frc_interp pin order

foreach variable {FRC_INPUT FRC_OUTPUT} {
    if {![info exists ::env($variable)]} {
        error "pin_order: $variable is not given"
    }
}
if {![file exists $::env(FRC_INPUT)]} {
    error "pin_order: $::env(FRC_INPUT) does not exist"
}
read_db $::env(FRC_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

# Find the notch
# The die area is stored as a rectangle, so the notch is read from the hard
# placement blockage in its upper right corner. The routing obstructions must
# cover the same box, or the notch edges are not the ones the router kept free.
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMax] == $die_right && [$box yMax] == $die_top} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$notch eq {}} {
    error "pin_order: no hard placement blockage in the upper right corner of the die, so the notch is unknown"
}
lassign $notch notch_left notch_bottom notch_right notch_top
set covered 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_left && [$box yMin] <= $notch_bottom && [$box xMax] >= $notch_right && [$box yMax] >= $notch_top} {
        incr covered
    }
}
if {!$covered} {
    error "pin_order: no routing obstruction covers the notch from ($notch_left, $notch_bottom)"
}
puts [format "Die %.2f x %.2f um, notch from (%.2f, %.2f) um" \
    [expr {($die_right - $die_left) / double($dbu)}] [expr {($die_top - $die_bottom) / double($dbu)}] \
    [expr {$notch_left / double($dbu)}] [expr {$notch_bottom / double($dbu)}]]

# Name the outline edges a pin shape touches
proc shape_edges {box} {
    global die_left die_bottom die_right die_top notch_left notch_bottom notch_right notch_top
    set edges {}
    if {[$box xMin] == $die_left} {
        lappend edges west
    }
    if {[$box yMin] == $die_bottom} {
        lappend edges south
    }
    if {[$box xMax] == $die_right && [$box yMax] <= $notch_bottom} {
        lappend edges east
    }
    if {[$box yMax] == $die_top && [$box xMax] <= $notch_left} {
        lappend edges north
    }
    if {[$box yMax] == $notch_bottom && [$box xMin] >= $notch_left && [$box xMax] <= $notch_right} {
        lappend edges notch_south
    }
    if {[$box xMax] == $notch_left && [$box yMin] >= $notch_bottom && [$box yMax] <= $notch_top} {
        lappend edges notch_west
    }
    return $edges
}

# Sort the signal pins onto edges
# Supply pins are stripes over the core, not edge pins, and are only named
# in the file's header.
set edge_names {west south east north notch_south notch_west}
foreach edge $edge_names {
    set pins($edge) {}
}
set supply {}
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply $name
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    if {![llength $boxes]} {
        lappend problems "$name has no placed shape"
        continue
    }
    if {[llength $boxes] > 1} {
        lappend problems "$name has [llength $boxes] placed shapes"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMin] < $notch_right && [$box xMax] > $notch_left && [$box yMin] < $notch_top && [$box yMax] > $notch_bottom} {
        lappend problems "$name lies in the notch"
        continue
    }
    set edges [shape_edges $box]
    if {[llength $edges] != 1} {
        set where [expr {[llength $edges] ? "touches [join $edges { and }]" : "touches no edge"}]
        lappend problems [format "%s at (%.3f, %.3f) um %s" $name \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $where]
        continue
    }
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    lappend pins($edges) [list $name [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
        [string tolower [$bterm getIoType]] $net_name]
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "pin_order: $problem"
    }
    error "pin_order: [llength $problems] pins cannot be written"
}

# Order each edge
# Horizontal edges count west to east and vertical edges south to north.
set rows {}
foreach edge $edge_names {
    set key [expr {$edge in {south north notch_south} ? 2 : 3}]
    set ordered [lsort -real -index $key $pins($edge)]
    set index 0
    foreach pin $ordered {
        incr index
        lassign $pin name layer x y direction net
        lappend rows [list $edge $index $name $layer \
            [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $direction $net]
    }
    puts "== $edge: [llength $ordered] pins"
}

# Write the file
set header {edge order pin layer x_um y_um direction net}
set widths {}
foreach column $header {
    lappend widths [string length $column]
}
foreach row $rows {
    set column 0
    foreach field $row {
        lset widths $column [expr {max([lindex $widths $column], [string length $field])}]
        incr column
    }
}
set partial $::env(FRC_OUTPUT).partial
set file [open $partial w]
puts $file "# Generated by scripts/pin_order.tcl from $::env(FRC_INPUT)"
if {[llength $supply]} {
    puts $file "# Supply pins [join [lsort $supply] {, }] are stripes over the core and have no edge"
}
foreach row [linsert $rows 0 $header] {
    set fields {}
    foreach field $row width $widths {
        lappend fields [format "%-*s" $width $field]
    }
    puts $file [string trimright [join $fields "  "]]
}
close $file
file rename -force $partial $::env(FRC_OUTPUT)
puts "Wrote [llength $rows] pins to $::env(FRC_OUTPUT)"
