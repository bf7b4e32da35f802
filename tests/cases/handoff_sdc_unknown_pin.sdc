# Hand-off constraints with a hierarchy slash that the flat netlist lacks

create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_input_delay -clock clk_core 3.75 [get_ports fill_valid]
set_output_delay -clock clk_core 3.75 [get_ports fill_ready]
set_false_path -hold -to [get_pins {u_handshake_sync/check_config*_reg/D}]
