{
  "top": "regent_sova",
  "files": [
    "build/regent_sova_reset_eco/rtl/sova_sync.sv",
    "build/regent_sova_reset_eco/rtl/sova_reset_sync.sv",
    "build/regent_sova_reset_eco/rtl/sova_clock_mux.sv",
    "build/regent_sova_reset_eco/rtl/sova_sram_rel.sv",
    "build/regent_sova_reset_eco/rtl/sova_sram_hard.sv",
    "build/regent_sova_reset_eco/rtl/sova_input_stage.sv",
    "build/regent_sova_reset_eco/rtl/sova_branch_metric.sv",
    "build/regent_sova_reset_eco/rtl/sova_acs_array.sv",
    "build/regent_sova_reset_eco/rtl/sova_survivor.sv",
    "build/regent_sova_reset_eco/rtl/sova_packer.sv",
    "build/regent_sova_reset_eco/rtl/sova_crossing_fifo.sv",
    "build/regent_sova_reset_eco/rtl/sova_config_receiver.sv",
    "build/regent_sova_reset_eco/rtl/sova_channel.sv",
    "build/regent_sova_reset_eco/rtl/sova_buffer_manager.sv",
    "build/regent_sova_reset_eco/rtl/sova_decision_output.sv",
    "build/regent_sova_reset_eco/rtl/sova_report_parser.sv",
    "build/regent_sova_reset_eco/rtl/sova_grader.sv",
    "build/regent_sova_reset_eco/rtl/sova_rewrite_queue.sv",
    "build/regent_sova_reset_eco/rtl/sova_config_registers.sv",
    "build/regent_sova_reset_eco/rtl/sova_core.sv",
    "build/regent_sova_reset_eco/rtl/regent_sova.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ch0_clk", "period_ns": 12.048, "target_ns": 12.048},
    {"port": "ch1_clk", "period_ns": 12.048, "target_ns": 12.048},
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "regent_sova_tb",
    "files": ["tb/sova_reference_model.sv", "tb/regent_sova_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart +seed=1",
      "+test=stop_restart +seed=2",
      "+test=reset_chip",
      "+test=reset_lock",
      "+test=reset_soft",
      "+test=config",
      "+test=backpressure",
      "+test=malformed",
      "+test=slots",
      "+test=turns",
      "+test=grading"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sova_reference_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/regent_sova_func.sdc"]},
  "goal": {"figure": "bench_throughput_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
