# frc_interp constraints common to all modes

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Scan state
# The implementation constraints leave both free, so that repair buffers the
# scan enable tree and shift paths are timed at the functional clock.
if {$scan_state ne "free"} {
    # Hold the mode's scan enable and scan mode, so that only its own paths
    # are timed (functional capture at 0, shift at 1).
    set_case_analysis $scan_state [get_ports scan_en]
    set_case_analysis $scan_state [get_ports scan_mode]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Window fill and vector streams
set stream_inputs [get_ports {fill_valid fill_data[*] fill_tag[*] tvec_valid tvec_data[*] fvec_ready}]
set stream_outputs [get_ports {fill_ready tvec_ready fvec_valid fvec_data[*]}]
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# Reference request and response
set reference_inputs [get_ports {ref_req_ready ref_rsp_valid ref_rsp_data[*]}]
set reference_outputs [get_ports {ref_req_valid ref_req_prior_addr[*] ref_req_current_addr[*]}]
set_input_delay {*}$core_clock -max $reference_budget $reference_inputs
set_input_delay {*}$core_clock -min 0.0 $reference_inputs
set_output_delay {*}$core_clock -max $reference_budget $reference_outputs
set_output_delay {*}$core_clock -min 0.0 $reference_outputs

# Pixels out
set pixel_inputs [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data[*] pix_frame_start pix_line_end}]
set_input_delay {*}$core_clock -max $pixel_budget $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max $pixel_budget $pixel_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max $register_budget $register_inputs
set_input_delay {*}$reg_clock -min 0.0 $register_inputs
set_output_delay {*}$reg_clock -max $register_budget $register_outputs
set_output_delay {*}$reg_clock -min 0.0 $register_outputs

# Scan chains 0 to 6 on the core clock, chain 7 on the register clock
set core_scan_budget [expr {0.2 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set reg_scan_budget [expr {0.2 * $reg_period}]
set_input_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[7]}]

# Scan controls reach both domains
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max $core_scan_budget $scan_controls
set_input_delay {*}$core_clock -min 0.0 $scan_controls
set_input_delay {*}$reg_clock -max $reg_scan_budget -add_delay $scan_controls
set_input_delay {*}$reg_clock -min 0.0 -add_delay $scan_controls

# Resets
# The reset pins are asynchronous to both clocks. Bound each from its pin
# into its reset synchronizer (and into every flop through the scan mode
# bypass) instead of timing it to a clock edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Removal is met by the two synchronizer stages, so a hold bound is not needed.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Crossings
# Every crossing between the two asynchronous clocks ends on a synchronizer
# first stage or on a handshake register that is loaded only after its
# synchronized toggle (check_config in the core, the snapshots on the register
# side). Bound the data from the other clock to one core period instead of
# timing it to an edge. Paths from a register's own clock keep their checks.
set core_crossing_ends [get_pins {*u_config_request_sync.sync_stage1_reg/D *u_status_ack_sync.sync_stage1_reg/D *check_config*_reg/D}]
set reg_crossing_ends [get_pins {*u_config_ack_sync.sync_stage1_reg/D *u_loaded_sync.sync_stage1_reg/D *u_status_request_sync.sync_stage1_reg/D *snapshot_*_reg/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to $core_crossing_ends
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $reg_crossing_ends
# The synchronizers and the handshake hold the sampled value, so a hold check across the crossing is meaningless.
set_false_path -hold -from [get_clocks clk_reg] -to $core_crossing_ends
set_false_path -hold -from [get_clocks clk_core] -to $reg_crossing_ends
