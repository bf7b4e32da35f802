# frc_interp constraint check

set expected_clocks {clk_core clk_reg}

set failures 0
proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL $name"
        foreach problem [lrange $problems 0 19] {
            puts "     $problem"
        }
        if {[llength $problems] > 20} {
            puts "     and [expr {[llength $problems] - 20}] more"
        }
    } else {
        puts "ok   $name"
    }
}

# Read the design and the mode's constraints
foreach variable {FRC_INPUT SDC_FILE FRC_SLOW_LIBS FRC_FAST_LIBS} {
    if {![info exists ::env($variable)]} {
        puts "FAIL setting $variable is not given (run through make)"
        exit 1
    }
}
foreach file [list $::env(FRC_INPUT) $::env(SDC_FILE)] {
    if {![file exists $file]} {
        puts "FAIL $file does not exist"
        exit 1
    }
}
define_corners slow fast
foreach file $::env(FRC_SLOW_LIBS) {
    read_liberty -corner slow $file
}
foreach file $::env(FRC_FAST_LIBS) {
    read_liberty -corner fast $file
}
read_db $::env(FRC_INPUT)
puts "Checking $::env(SDC_FILE) on $::env(FRC_INPUT)"

# Keep every message of the SDC
# OpenSTA only warns about a pattern that matches nothing and then drops or
# narrows the constraint, so every warning fails here.
if {[catch {tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]} message]} {
    puts "FAIL reading $::env(SDC_FILE): $message"
    exit 1
}
set problems {}
foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend problems [string trim $line]
    }
}
verdict "every pattern of the SDC matches an object" $problems

# Clocks
set problems {}
set described {}
foreach name $expected_clocks {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        lappend problems "clock $name is not defined"
        continue
    }
    set sources [$clock sources]
    if {![llength $sources]} {
        lappend problems "clock $name has no source"
    }
    lappend described [format "%s %.3f ns" $name [expr {[$clock period] * 1e9}]]
}
foreach clock [all_clocks] {
    if {[get_name $clock] ni $expected_clocks} {
        lappend problems "clock [get_name $clock] is not one of $expected_clocks"
    }
}
tee -quiet -variable clock_messages {check_setup -verbose -no_clock -generated_clocks -multiple_clock}
foreach line [split $clock_messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend problems [string trim $line]
    }
}
verdict "clocks [join $described {, }], every register clocked by one of them" $problems

# Unconstrained endpoints and loops
set problems {}
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -loops}
foreach line [split $setup_messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend problems [string trim $line]
    }
}
verdict "every endpoint constrained, no combinational loop" $problems

# Inputs without a delay
# An asynchronous input (the resets) has no input delay, so it passes only
# when a set_max_delay bounds every path from it.
set problems {}
set bounded {}
tee -quiet -variable input_messages {check_setup -verbose -no_input_delay}
foreach line [split $input_messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There (is|are) \d+ input ports? missing set_input_delay} $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        lappend problems "unexpected line: $name"
        continue
    }
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set unbounded {}
    foreach end $ends {
        if {![$end is_path_delay]} {
            set unbounded [get_full_name [$end pin]]
            break
        }
    }
    if {![llength $ends]} {
        lappend problems "$name has no input delay and no bounded path"
    } elseif {$unbounded ne {}} {
        lappend problems "$name reaches $unbounded with no input delay"
    } else {
        lappend bounded $name
    }
}
if {[llength $bounded]} {
    set name "every input with a delay, or bounded by set_max_delay alone ([join $bounded {, }])"
} else {
    set name "every input with a delay"
}
verdict $name $problems

# Verdict
if {$failures} {
    puts "check_constraints: $failures checks failed"
    exit 1
}
puts "check_constraints: all checks passed"
