{
  "top": "alcester_ldpc",
  "files": [
    "rtl/alcester_pkg.sv",
    "rtl/alcester_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tree.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/schedule_rom.sv",
    "rtl/hazard_control.sv",
    "rtl/rotator.sv",
    "rtl/posterior_memory.sv",
    "rtl/variable_message_memory.sv",
    "rtl/check_state_memory.sv",
    "rtl/check_lane.sv",
    "rtl/message_generator.sv",
    "rtl/decode_core.sv",
    "rtl/stream_input.sv",
    "rtl/input_converter.sv",
    "rtl/output_stage.sv",
    "rtl/slot_controller.sv",
    "rtl/alcester_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "alcester_ldpc_tb",
    "files": [
      "tb/alcester_ldpc_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=convergence",
      "+test=config",
      "+test=budgets",
      "+test=backpressure",
      "+test=framing",
      "+test=reset",
      "+test=tie",
      "+test=testmode",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Performance and Energy-Efficient Decoder Design for Non-Binary LDPC Codes"
    ]
  }
}
