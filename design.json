{
  "top": "regent_sova",
  "files": [
    "rtl/sova_sync.sv",
    "rtl/sova_reset_sync.sv",
    "rtl/sova_gated_sync.sv",
    "rtl/sova_clock_mux.sv",
    "rtl/sova_sram_rel.sv",
    "rtl/sova_sram_hard.sv",
    "rtl/sova_input_stage.sv",
    "rtl/sova_branch_metric.sv",
    "rtl/sova_acs_array.sv",
    "rtl/sova_survivor.sv",
    "rtl/sova_packer.sv",
    "rtl/sova_crossing_fifo.sv",
    "rtl/sova_config_receiver.sv",
    "rtl/sova_channel.sv",
    "rtl/sova_buffer_manager.sv",
    "rtl/sova_decision_output.sv",
    "rtl/sova_report_parser.sv",
    "rtl/sova_grader.sv",
    "rtl/sova_rewrite_queue.sv",
    "rtl/sova_config_registers.sv",
    "rtl/sova_core.sv",
    "rtl/regent_sova.sv"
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
      "+test=stop_restart +seed=2 +channel_ns=15.06 +channel1_ns=24.1",
      "+test=reset_chip",
      "+test=reset_lock",
      "+test=reset_soft +channel_ns=20 +channel1_ns=27",
      "+test=config +channel1_ns=40",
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
