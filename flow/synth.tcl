# frc_interp synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate, keeping the units apart
# Each unit is mapped on its own and flattened only at the end, so every cell
# keeps its unit's instance name. Placement fences and reports find a unit's
# cells by that name.
synth -top $::env(DESIGN_NAME) -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic for area
# A late change maps with a script of its own (FRC_ABC_SCRIPT), because its
# budget counts cells and its paths have nanoseconds of slack.
if { [env_var_exists_and_non_empty FRC_ABC_SCRIPT] } {
  set abc_args [lreplace $abc_args 1 1 $::env(FRC_ABC_SCRIPT)]
}
abc {*}$abc_args
splitnets
opt_clean -purge

# Flatten into unit-named cells
# Mapped cells carry private names, which flatten would not prefix.
yosys rename -enumerate -pattern n%
flatten
opt_clean -purge

# Tie constants
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Check and report
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
