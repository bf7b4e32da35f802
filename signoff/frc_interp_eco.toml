include = ["signoff/frc_interp.limits.toml", "signoff/frc_interp_sources.toml"]
name = "frc_interp-eco"
design = "design_eco.json"
patience = 4

[vars]
eco = "build/eco_flow"
flow = "build/flow"

[files]
synth = "$eco/synth/results/frc_interp/base/1_2_yosys.v"
odb = "$eco/final/frc_interp.odb"
gds = "$eco/final/frc_interp.gds"

# The routed base with the pins, outline and clock tree that the change keeps
[frozen]
start = "$flow/final/frc_interp.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
    "u_cross_check.check_cv_data[27]_reg",
    "u_cross_check.check_cv_data[28]_reg",
    "u_cross_check.from_left_reg",
    "u_cross_check.fvec_data[27]_reg",
    "u_cross_check.fvec_data[28]_reg",
    "u_cross_check.occlusion[0]_reg",
    "u_cross_check.occlusion[1]_reg",
    "u_cross_check.out_near[0]_reg",
    "u_cross_check.stage_data0[27]_reg",
    "u_cross_check.stage_data0[28]_reg",
    "u_cross_check.stage_data1[27]_reg",
    "u_cross_check.stage_data1[28]_reg",
]
reason = "the occlusion rule adds twelve registers, each on an existing leaf of its own clock that has room: the neighbour choice, the two label bits, one bit of the nearer disparity, and the label bits of the checked word, the stage registers and the finished vector, which the base folds to 0; the checked word holds by a data enable, so no register changes its clock"

# Cells added, moved or resized: at most 1% of the base's instances, fill
# left out, rounded down. The final base of this flow has 38,445
# instances without fill (run T20), so 384.
[[goal]]
figure = "cells_added"
max = 384

[[goal]]
figure = "cells_moved"
max = 384

[[goal]]
figure = "cells_resized"
max = 384

# Power at the specification's workload: the base's 42.99 mW in run C15
# (the base's sign-off workload and parasitics) plus 2%, so that a later
# change cannot give back the clock power recovered for release 1.2 unseen.
[[goal]]
figure = "power_mw"
max = 43.84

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
workload = "test=workload,seed=1,rule=eco"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by placement order after global placement"

# Crossings between clk_core and clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake_sync.config_loaded_reg", "u_handshake_sync.config_seen_reg", "u_handshake_sync.config_toggle_reg", "u_handshake_sync.status_seen_reg", "u_handshake_sync.status_toggle_reg"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_release_sync.data_out_reg", "u_core_reset_sync.u_release_sync.sync_stage1_reg"]
reason = "the core reset pin is asserted at once and released through the core's own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.u_release_sync.data_out_reg", "u_reg_reset_sync.u_release_sync.sync_stage1_reg"]
reason = "the register reset pin is asserted at once and released through the register side's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_sync.config_source[*]_reg"]
to = ["u_handshake_sync.check_config[*]_reg"]
reason = "the register side loads the configuration word only at the edge that flips the request toggle and, having no reset, holds it until the next transfer starts; the core loads it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_sync.status_source[*]_reg"]
to = ["u_handshake_sync.snapshot_block_count[*]_reg", "u_handshake_sync.snapshot_frame_count[*]_reg", "u_handshake_sync.snapshot_held_cycles[*]_reg", "u_handshake_sync.snapshot_work_cycles[*]_reg"]
reason = "the core loads the status words only at the edge that flips the status toggle and, having no reset, holds them until the next transfer starts; the register side loads them when the synchronized toggle changes"

# Port bits that the interface specification fixes or reserves
[[allow]]
what = "constant_output"
names = ["fvec_data[31]", "ref_req_prior_addr[22]", "ref_req_prior_addr[23]", "ref_req_current_addr[22]", "ref_req_current_addr[23]"]
reason = "bit 31 of a finished vector and bits 23:22 of a reference address read 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["fill_tag[3]", "fill_tag[4]", "fill_tag[5]", "fill_tag[6]", "fill_tag[7]", "tvec_data[25]", "tvec_data[26]", "tvec_data[27]", "tvec_data[28]", "tvec_data[29]", "tvec_data[30]", "tvec_data[31]"]
reason = "reserved and ignored bits of the fill tag and of a temporal vector, by the interface specification"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable register, CHECK, holds bits 11:0; the others read 0"
