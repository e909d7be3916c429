{
  "top": "rmd",
  "files": [
    "rtl/rmd_pkg.sv",
    "rtl/rmd_clock_gate.sv",
    "rtl/rmd_sync.sv",
    "rtl/rmd_reset_sync.sv",
    "rtl/rmd_bank_ram.sv",
    "rtl/rmd_line_ram.sv",
    "rtl/rmd_result_ram.sv",
    "rtl/rmd_config.sv",
    "rtl/rmd_src_loader.sv",
    "rtl/rmd_sequencer.sv",
    "rtl/rmd_ref_fetch.sv",
    "rtl/rmd_tile_path.sv",
    "rtl/rmd_front.sv",
    "rtl/rmd_projection.sv",
    "rtl/rmd_interp_lane.sv",
    "rtl/rmd_predictor.sv",
    "rtl/rmd_satd_lane.sv",
    "rtl/rmd_ranker.sv",
    "rtl/rmd_cost.sv",
    "rtl/rmd_result_port.sv",
    "rtl/rmd.sv"
  ],
  "inc": [],
  "defines": {"SATD_LANES": "2"},
  "clocks": [
    {"port": "core_clk", "period_ns": 12.82, "target_ns": 12.82},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rmd_tb",
    "files": ["tb/rmd_tb.sv"],
    "inc": [],
    "defines": {"SATD_LANES": "2"},
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=ring_reset +phase=short_reset",
      "+test=config",
      "+test=limits",
      "+test=narrow +then=rounding",
      "+test=borders +then=lambda_max",
      "+test=withdrawn",
      "+test=half_row",
      "+test=above_rows",
      "+test=reset_update"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rmd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rmd_func.sdc"]},
  "goal": {"figure": "bench_ctu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
