# frc_interp hand-off constraint load

# Check the settings and files
foreach variable {FRC_LIBERTY FRC_NETLIST FRC_TOP FRC_SPEF FRC_SDC} {
    if {![info exists ::env($variable)]} {
        puts "error: setting $variable is not given (run through make handoff-sdc-check)"
        exit 1
    }
}
set sdc $::env(FRC_SDC)
set files [list {*}$::env(FRC_LIBERTY) $::env(FRC_NETLIST) $sdc]
if {$::env(FRC_SPEF) ne ""} {
    lappend files $::env(FRC_SPEF)
}
foreach file $files {
    if {![file isfile $file]} {
        puts "error: no file $file"
        exit 1
    }
}

# Refuse a file read from outside the folder
# A file that exists elsewhere on this machine, such as the project's own
# constraints, would load here and then be missing at the integrator's site.
# Both Tcl's source and the timer's read_sdc and include are covered.
set folder [file normalize [pwd]]
proc refuse_outside {file} {
    set file [file normalize $file]
    if {[string first $::folder/ $file] != 0} {
        error "reads $file from outside $::folder"
    }
}

# Build each call in a variable first. OpenSTA reads the calling frame's
# text as a list to find an exception's file and line, and {*} there breaks
# that parse.
rename ::source ::load_sdc_source
proc ::source {args} {
    refuse_outside [lindex $args end]
    set command [linsert $args 0 ::load_sdc_source]
    uplevel 1 $command
}
rename ::sta::include_file ::sta::load_sdc_include_file
proc ::sta::include_file {file args} {
    ::refuse_outside $file
    set command [linsert $args 0 ::sta::load_sdc_include_file $file]
    uplevel 1 $command
}

# Read the kit's Liberty, the netlist and the parasitics
foreach file $::env(FRC_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(FRC_NETLIST)
link_design $::env(FRC_TOP)
if {$::env(FRC_SPEF) ne ""} {
    read_spef $::env(FRC_SPEF)
}

# Record the ports that get a delay
set delayed {input {} output {}}
foreach side {input output} {
    rename ::sta::set_${side}_delay_cmd ::sta::load_sdc_${side}_delay_cmd
    proc ::sta::set_${side}_delay_cmd {pin args} [format {
        dict set ::delayed %1$s [get_full_name $pin] 1
        set command [linsert $args 0 ::sta::load_sdc_%1$s_delay_cmd $pin]
        uplevel 1 $command
    } $side]
}

# Read the constraints
# OpenSTA only warns about a name that matches nothing, so every warning and
# error fails here. Its with_output_to_variable swallows errors, so the
# output is redirected here instead.
puts "== $sdc"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
    puts "error: $sdc: $message"
    exit 1
}
set problems [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
if {[llength $problems]} {
    foreach problem $problems {
        puts "error: $sdc: [string trim $problem]"
    }
    exit 1
}

# Count the clocks and the ports with a delay
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set inputs [llength [all_inputs -no_clocks]]
set outputs [llength [all_outputs]]
set delayed_inputs [dict size [dict get $delayed input]]
set delayed_outputs [dict size [dict get $delayed output]]
puts "== [llength $clocks] clocks ([join $clocks {, }]), $delayed_inputs of $inputs inputs and $delayed_outputs of $outputs outputs with a delay"
if {![llength $clocks] || !$delayed_inputs || !$delayed_outputs} {
    puts "error: $sdc defines no clock or no port delay"
    exit 1
}

# Time the corner of the parasitics
if {$::env(FRC_SPEF) ne ""} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "== worst slack on %s with %s: setup %.3f ns, hold %.3f ns" $::env(FRC_SPEF) [lindex $::env(FRC_LIBERTY) 0] $setup $hold]
}
puts "load_sdc: $sdc loaded"
