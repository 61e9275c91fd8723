{
  "top": "ppmd",
  "files": [
    "rtl/ppmd_pkg.sv",
    "rtl/ppmd_clock_gate.sv",
    "rtl/ppmd_sync.sv",
    "rtl/ppmd_reset_sync.sv",
    "rtl/ppmd_sram_256x128.sv",
    "rtl/ppmd_sram_256x64.sv",
    "rtl/ppmd_lane_rx.sv",
    "rtl/ppmd_deskew.sv",
    "rtl/ppmd_reassembly.sv",
    "rtl/ppmd_sample_window.sv",
    "rtl/ppmd_nco.sv",
    "rtl/ppmd_farrow.sv",
    "rtl/ppmd_slot_assembly.sv",
    "rtl/ppmd_framer.sv",
    "rtl/ppmd_equalizer.sv",
    "rtl/ppmd_decision.sv",
    "rtl/ppmd_ted.sv",
    "rtl/ppmd_loop_filter.sv",
    "rtl/ppmd_tap_estimator.sv",
    "rtl/ppmd_metric.sv",
    "rtl/ppmd_symbol_buffer.sv",
    "rtl/ppmd_output_stage.sv",
    "rtl/ppmd_reg_port.sv",
    "rtl/ppmd_registers.sv",
    "rtl/ppmd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane0_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lane1_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lane2_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lane3_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "hk_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "hk_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ppmd_tb",
    "files": ["tb/ppmd_tb_clock.sv", "tb/ppmd_tb_lane.sv", "tb/ppmd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=markers",
      "+test=slow",
      "+test=offsets",
      "+test=tail",
      "+test=scintillation",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=hk_reset",
      "+test=lane_reset",
      "+test=overrun"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppmd_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ppmd_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_1000_symbols", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Gardner timing error detector", "Synchronization in MPSK modems"]}
}
