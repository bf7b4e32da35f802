# Clock power breakdown

set start [clock milliseconds]
proc progress {message} {
    puts [format "clock_power: %6.1f s  %s" [expr {([clock milliseconds] - $::start) / 1000.0}] $message]
}
proc fail {message} {
    puts "clock_power: ERROR $message"
    exit 1
}

# Check the inputs
foreach name {FLOW_HOME FRC_INPUT FRC_ACTIVITY FRC_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[info exists ::env(FRC_SRAM_LIB)] && $::env(FRC_SRAM_LIB) ne ""} {
    set sram_lib $::env(FRC_SRAM_LIB)
} else {
    set sram_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
}
set spef [expr {[info exists ::env(FRC_SPEF)] ? $::env(FRC_SPEF) : ""}]
set global_route [expr {[info exists ::env(FRC_GLOBAL_ROUTE)] && $::env(FRC_GLOBAL_ROUTE) eq "1"}]
set minimum_annotated [expr {[info exists ::env(FRC_ACTIVITY_MIN)] ? $::env(FRC_ACTIVITY_MIN) : 0.95}]
set threads [expr {[info exists ::env(FRC_THREADS)] ? $::env(FRC_THREADS) : 4}]
foreach file [list $cell_lib $sram_lib $::env(FRC_INPUT) $::env(FRC_ACTIVITY) {*}$spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$spef ne "" && $global_route} {
    fail "FRC_SPEF and FRC_GLOBAL_ROUTE=1 are both set"
}
set_thread_count $threads

# Typical corner values
set supply 1.2
set core_period 7.518
set reg_period 20.0

# Read the design
suppress_message STA 1212
read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(FRC_INPUT)
set block [ord::get_db_block]
progress "read [$block getName] from $::env(FRC_INPUT)"

# Read or estimate the parasitics
# The SPEF is read with the divider it declares and the divider is set back
# afterwards, since the database's names use dots for the hierarchy.
if {$spef ne ""} {
    if {[catch {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
    } message]} {
        fail "cannot read SPEF $spef: $message"
    }
    set parasitics "extracted ([file tail $spef])"
} else {
    set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
            eval $line
        }
    }
    close $handle
    if {$global_route} {
        estimate_parasitics -global_routing
        set parasitics "global route estimate"
    } else {
        set wire_rc [expr {[info exists ::env(FRC_CLOCK_WIRE_RC)] ? $::env(FRC_CLOCK_WIRE_RC) : "0.83 0.18"}]
        lassign $wire_rc resistance capacitance
        set_wire_rc -clock -resistance [expr {$resistance / 1000.0}] -capacitance [expr {$capacitance / 1000.0}]
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
}
progress "parasitics: $parasitics"

# Port drivers and loads as in the constraints
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Find the clock network with the clocks defined
# Every cell with a clocked output belongs to the clock network, as in the
# sign-off grouping. The clocks are deleted again before the power is found,
# because OpenSTA gives every pin of a clock network the full clock rate and
# drops the workload activity there, which would open every clock gate.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_propagated_clock [all_clocks]
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_property $pin clocks]] && ![string match RM_* [get_property $cell ref_name]]} {
        dict set clock_cells [get_full_name $cell] 1
    }
}
set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}

# Add the SRAM clock pins
# The SRAM view that sign-off reads for power times the data outputs as
# combinational from the clock, so the SRAMs are neither registers nor
# clock cells for the timer and their clock pin is found by name.
set sram_clock_pin [expr {[info exists ::env(FRC_SRAM_CLOCK_PIN)] ? $::env(FRC_SRAM_CLOCK_PIN) : "A_CLK"}]
foreach cell [get_cells -hierarchical -filter {ref_name =~ RM_*}] {
    set pin [get_pins -quiet [get_full_name $cell]/$sram_clock_pin]
    if {$pin eq ""} {
        fail "SRAM [get_full_name $cell] has no pin $sram_clock_pin"
    }
    dict set clock_pins [get_full_name $pin] 1
}
foreach clock [all_clocks] {
    delete_clock $clock
}
progress "[dict size $clock_cells] clock network cells, [dict size $register_cells] registers, [dict size $clock_pins] register and SRAM clock pins"

# Check the clock nets' parasitics
set bare 0
foreach name [dict keys $clock_cells] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter {direction == output}] {
        set net [$pin net]
        if {$net ne "NULL" && [$net wire_capacitance [sta::cmd_scene] max] <= 0.0} {
            incr bare
        }
    }
}
if {$bare > 0} {
    fail "$bare clock nets have no wire capacitance from the $parasitics"
}

# Apply the workload activity
# The file sets ::so::activity(PIN) to {density duty} with dots for the
# hierarchy, and the pins and ports take it as user activity.
namespace eval ::so {}
if {[catch {source $::env(FRC_ACTIVITY)} message]} {
    fail "cannot apply $::env(FRC_ACTIVITY): $message"
}
if {![array exists ::so::activity]} {
    fail "$::env(FRC_ACTIVITY) set no ::so::activity"
}
progress "activity of [array size ::so::activity] pins read"

# Count the annotated pins
set origins [dict create]
set pins 0
set clock_unannotated 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ne "user" && [dict exists $clock_cells [get_full_name $inst]]} {
            incr clock_unannotated
        }
    }
}
set annotated [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
set fraction [expr {$pins ? double($annotated) / $pins : 0.0}]
set unannotated [expr {$pins - $annotated}]
progress [format "%d of %d pins annotated (%.2f%%), origins %s, %d unannotated pins on clock cells" \
              $annotated $pins [expr {100.0 * $fraction}] $origins $clock_unannotated]
if {$fraction < $minimum_annotated} {
    fail [format "only %.2f%% of pins are annotated, %.0f%% needed (FRC_ACTIVITY_MIN)" \
              [expr {100.0 * $fraction}] [expr {100.0 * $minimum_annotated}]]
}

# Find every instance's power
set powers [dict create]
set masters [dict create]
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        continue
    }
    set name [get_full_name $inst]
    dict set powers $name [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
    dict set masters $name [get_name $cell]
}
progress "power of [dict size $powers] instances found"

# Sum a list of instances
proc add_up {names} {
    set sum {0.0 0.0 0.0}
    foreach name $names {
        set sum [lmap part $sum value [dict get $::powers $name] {expr {$part + $value}}]
    }
    return $sum
}

# Group the instances as sign-off does
set groups [dict create macro {} clock {} sequential {} combinational {}]
dict for {name master} $masters {
    if {[string match RM_* $master]} {
        dict lappend groups macro $name
    } elseif {[dict exists $clock_cells $name]} {
        dict lappend groups clock $name
    } elseif {[dict exists $register_cells $name]} {
        dict lappend groups sequential $name
    } else {
        dict lappend groups combinational $name
    }
}

# Walk the clock tree from the ports
# A cell's level counts the clock cells from the port down to it, the root
# buffer being level 1. Each cell also notes its clock, whether a clock gate
# lies above it, and whether only the root and delay buffers do.
set level [dict create]
set domain [dict create]
set gated [dict create]
set chain [dict create]
set loads [dict create]
set front {}
foreach port {clk_core clk_reg} {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        fail "no net named after the port $port"
    }
    lappend front [list $net $port 0 1]
}
set depth 0
while {[llength $front]} {
    incr depth
    set next {}
    foreach entry $front {
        lassign $entry net clock below_gate on_chain
        foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $clock_cells $name] || [dict exists $level $name]} {
                continue
            }
            dict set level $name $depth
            dict set domain $name $clock
            dict set gated $name $below_gate
            dict set chain $name $on_chain
            set gate [string match sg13g2_slgcp* [get_property [get_cells $name] ref_name]]
            set link [expr {$on_chain && ($name eq "clock_root" || [string match delaybuf_* $name])}]
            foreach output [get_pins -of_objects [get_cells $name] -filter {direction == output}] {
                set branch [$output net]
                if {$branch ne "NULL"} {
                    lappend next [list $branch $clock [expr {$below_gate || $gate}] $link]
                }
            }
        }
    }
    set front $next
}

# Note what each clock cell drives
foreach name [dict get $groups clock] {
    set kinds {}
    foreach output [get_pins -of_objects [get_cells $name] -filter {direction == output}] {
        set net [$output net]
        if {$net eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
            set load [get_full_name [get_cells -of_objects $pin]]
            set master [dict get $masters $load]
            if {[string match RM_* $master]} {
                lappend kinds sram
            } elseif {[string match sg13g2_slgcp* $master]} {
                lappend kinds gate
            } elseif {[dict exists $register_cells $load]} {
                lappend kinds register
            } else {
                lappend kinds other
            }
        }
    }
    dict set loads $name [lsort -unique $kinds]
}

# Sort the clock cells into classes
proc clock_class {name} {
    set master [dict get $::masters $name]
    if {![dict exists $::level $name]} {
        return "off the port trees ($master)"
    }
    set depth [dict get $::level $name]
    set kinds [dict get $::loads $name]
    set place [expr {[dict get $::domain $name] eq "clk_reg" ? "clk_reg tree" : [dict get $::gated $name] ? "below gates" : "ungated"}]
    if {[string match sg13g2_slgcp* $master]} {
        if {[regexp {_clone_\d+$} $name]} {
            return "clock gate copies ($master)"
        }
        return "RTL clock gates ($master)"
    }
    switch -glob -- $name {
        clock_root { return "root buffer ($master)" }
        delaybuf_* {
            if {[dict get $::chain $name]} {
                return "root delay chain ($master)"
            }
            return "builder delay buffers, $place ($master)"
        }
        clock_band_delay_* { return "band delay chains ($master)" }
        clkload* { return "dummy loads ($master)" }
        clock_outlier_* { return "outlier buffers ($master)" }
        *_split_* { return "split buffers ($master)" }
        *_clock_buffer* { return "SRAM clock buffers ($master)" }
    }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        if {"register" in $kinds || "gate" in $kinds} {
            return [format "leaf buffers, %s, level %2d (%s)" $place $depth $master]
        }
        return [format "tree buffers, %s, level %2d (%s)" $place $depth $master]
    }
    return "other clock cells ($master)"
}
set classes [dict create]
foreach name [dict get $groups clock] {
    dict lappend classes [clock_class $name] $name
}

# Show where the delay chains sit
foreach pattern {delaybuf_* clock_band_delay_*} {
    set depths [lsort -integer -unique [lmap name [dict get $groups clock] {
        if {![string match $pattern $name] || ![dict exists $level $name]} continue
        dict get $level $name
    }]]
    progress "$pattern at levels $depths"
}

# Register and SRAM clock pins
# Every other pin of a register or SRAM keeps its duty, so that the
# Liberty's when conditions still see the enables, and loses its toggles.
# The internal power that is left is what the clock edges cost.
set before [add_up [concat [dict get $groups sequential] [dict get $groups macro]]]
foreach name [concat [dict get $groups sequential] [dict get $groups macro]] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [dict exists $clock_pins [get_full_name $pin]]} {
            continue
        }
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($key)]} {
            set duty [lindex $::so::activity($key) 1]
        } else {
            set duty [lindex [get_property $pin activity] 1]
        }
        sta::set_power_pin_activity $pin 0.0 $duty
    }
}
set clock_pin_power [dict create]
foreach group {sequential macro} {
    set internal 0.0
    foreach name [dict get $groups $group] {
        set inst [get_cells $name]
        set internal [expr {$internal + [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]}]
    }
    dict set clock_pin_power $group $internal
}
progress "clock pin power of registers and SRAMs found"

# Split the clock nets' switching power into wire and pin capacitance
set wire_power 0.0
set pin_power 0.0
set wire_cap 0.0
set pin_cap 0.0
set clock_nets 0
foreach name [dict get $groups clock] {
    foreach output [get_pins -of_objects [get_cells $name] -filter {direction == output}] {
        set net [$output net]
        if {$net eq "NULL"} {
            continue
        }
        incr clock_nets
        set density [lindex [get_property $output activity] 0]
        set wire [$net wire_capacitance [sta::cmd_scene] max]
        set load [$net pin_capacitance [sta::cmd_scene] max]
        set wire_cap [expr {$wire_cap + $wire}]
        set pin_cap [expr {$pin_cap + $load}]
        set wire_power [expr {$wire_power + 0.5 * $wire * $supply * $supply * $density}]
        set pin_power [expr {$pin_power + 0.5 * $load * $supply * $supply * $density}]
    }
}

# Clock gate activity against the core clock
set clock_rate [expr {2.0 / ($core_period * 1e-9)}]
set gate_stats [dict create]
foreach name [dict get $groups clock] {
    if {![string match sg13g2_slgcp* [dict get $masters $name]]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter {lib_pin_name == GATE || lib_pin_name == GCLK}] {
        lassign [get_property $pin activity] density duty origin
        dict lappend gate_stats "[get_property $pin lib_pin_name] duty" $duty
        dict lappend gate_stats "[get_property $pin lib_pin_name] toggle rate / clk_core" [expr {$density / $clock_rate}]
    }
}

# Write the table
set mw 1e3
set handle [open $::env(FRC_TABLE) w]
puts $handle "Clock power of [$block getName] from [file tail $::env(FRC_INPUT)]"
puts $handle "Typical corner 1.2 V 25 C, $parasitics, activity [file tail $::env(FRC_ACTIVITY)]"
puts $handle [format "Pins annotated %d of %d (%.2f%%), %d unannotated (%d on clock cells)" \
                  $annotated $pins [expr {100.0 * $fraction}] $unannotated $clock_unannotated]
set row_format "%-58s %6s %10s %10s %10s %10s"
proc row {handle label count sum} {
    lassign $sum internal switching leakage
    puts $handle [format $::row_format $label $count [format %.3f [expr {$internal * $::mw}]] \
                      [format %.3f [expr {$switching * $::mw}]] [format %.4f [expr {$leakage * $::mw}]] \
                      [format %.3f [expr {($internal + $switching + $leakage) * $::mw}]]]
}
puts $handle ""
puts $handle [format $row_format "Group (mW)" count internal switching leakage total]
row $handle total [dict size $powers] [add_up [dict keys $powers]]
foreach group {clock sequential combinational macro} {
    row $handle $group [llength [dict get $groups $group]] [add_up [dict get $groups $group]]
}

puts $handle ""
puts $handle [format $row_format "Clock network by class (mW)" count internal switching leakage total]
foreach class [lsort -dictionary [dict keys $classes]] {
    row $handle $class [llength [dict get $classes $class]] [add_up [dict get $classes $class]]
}
row $handle "sum of classes" [llength [dict get $groups clock]] [add_up [dict get $groups clock]]

puts $handle ""
puts $handle [format $row_format "Clock pins outside the network (mW)" count internal switching leakage total]
foreach {group label} {sequential "register clock pins" macro "SRAM clock pins"} {
    set count [llength [dict get $groups $group]]
    row $handle $label $count [list [dict get $clock_pin_power $group] 0.0 0.0]
}
row $handle "clock network and clock pins" - [list [expr {[lindex [add_up [dict get $groups clock]] 0] \
    + [dict get $clock_pin_power sequential] + [dict get $clock_pin_power macro]}] \
    [lindex [add_up [dict get $groups clock]] 1] [lindex [add_up [dict get $groups clock]] 2]]

puts $handle ""
puts $handle [format "%-58s %6s %10s %10s" "Clock net switching" nets "C (pF)" "P (mW)"]
puts $handle [format "%-58s %6d %10.2f %10.3f" "wire capacitance" $clock_nets [expr {$wire_cap * 1e12}] [expr {$wire_power * $mw}]]
puts $handle [format "%-58s %6d %10.2f %10.3f" "pin capacitance" $clock_nets [expr {$pin_cap * 1e12}] [expr {$pin_power * $mw}]]

puts $handle ""
puts $handle [format "%-58s %6s %10s %10s %10s" "Clock gate activity" pins mean min max]
foreach key [lsort [dict keys $gate_stats]] {
    set values [dict get $gate_stats $key]
    puts $handle [format "%-58s %6d %10.3f %10.3f %10.3f" $key [llength $values] \
                      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $handle
progress "wrote $::env(FRC_TABLE)"
