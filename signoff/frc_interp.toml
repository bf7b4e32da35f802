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
reason = "the configuration word is held by the register side until acknowledged, and the core loads it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_sync.status_source[*]_reg"]
to = ["u_handshake_sync.snapshot_block_count[*]_reg", "u_handshake_sync.snapshot_frame_count[*]_reg", "u_handshake_sync.snapshot_held_cycles[*]_reg", "u_handshake_sync.snapshot_work_cycles[*]_reg"]
reason = "the status words are held by the core until acknowledged, and the register side loads them when the synchronized status toggle changes"
