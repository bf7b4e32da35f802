{
  "top": "frc_interp",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x64.v",
    "rtl/handshake_sync.v",
    "rtl/reg_file.v",
    "rtl/window_fill.v",
    "rtl/candidate_gen.v",
    "rtl/sad_engine.v",
    "rtl/cross_check.v",
    "rtl/compensator.v",
    "rtl/frc_interp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frc_interp_tb",
    "files": [
      "tb/frc_interp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=taps +seed=1",
      "+test=edges +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset +seed=1",
      "+test=domain_reset +seed=1",
      "+test=frame +seed=1",
      "+test=moving_object +seed=1",
      "+test=inconsistent +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frc_interp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
