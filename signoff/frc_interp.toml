include = "signoff/frc_interp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/frc_interp/base/1_2_yosys.v"
odb = "build/flow/final/frc_interp.odb"
gds = "build/flow/final/frc_interp.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/frc_interp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_interp_shift.sdc"]

[power]
mode = "func"
workload = "test=workload,seed=1"
