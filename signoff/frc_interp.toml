include = ["signoff/frc_interp.limits.toml", "signoff/frc_interp_sources.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/frc_interp/base/1_2_yosys.v"
odb = "$flow/final/frc_interp.odb"
gds = "$flow/final/frc_interp.gds"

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
