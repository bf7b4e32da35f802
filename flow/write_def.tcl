# DEF beside a database

read_db $::env(FRC_INPUT)
write_def [file rootname $::env(FRC_INPUT)].def
