# frc_interp electrical repair

source flow/open.tcl

# Buffer the ports
# buffer_ports skips the inputs held by case analysis, so the scan controls
# get their buffers by insert_buffer.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    set net [[$block findBTerm $port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
            set buffered 1
        }
    }
    if {!$buffered} {
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name ${port}_input
    }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -match_cell_footprint

# Repair setup
# Hold waits for the clock tree, so only setup is repaired here. The margin
# covers what legalisation costs.
repair_timing -setup -setup_margin $::env(FRC_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint

source flow/report_timing.tcl

write_db $::env(FRC_OUTPUT)
