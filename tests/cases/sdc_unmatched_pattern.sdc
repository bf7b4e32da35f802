# Functional mode with a dead pattern

source constraints/frc_interp_func.sdc

# Name the handshake registers with a hierarchy dot that the flat netlist lacks
set_false_path -hold -to [get_pins {*.check_configuration*_reg/D}]
