# Netlist from a database

read_db $::env(FRC_INPUT)
write_verilog $::env(FRC_OUTPUT)
