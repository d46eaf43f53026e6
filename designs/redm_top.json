{
  "top": "redm_top",
  "files": [
    "rtl/redm_antenna.sv",
    "rtl/redm_antenna_lane_class.sv",
    "rtl/redm_apb_bridge.sv",
    "rtl/redm_bank_read.sv",
    "rtl/redm_burst_issuer.sv",
    "rtl/redm_burst_sequencer.sv",
    "rtl/redm_clock_gate.sv",
    "rtl/redm_command_input.sv",
    "rtl/redm_comparator_tree.sv",
    "rtl/redm_control.sv",
    "rtl/redm_core_registers.sv",
    "rtl/redm_descriptor_store.sv",
    "rtl/redm_interval_generator.sv",
    "rtl/redm_list_ring.sv",
    "rtl/redm_mbist_engine.sv",
    "rtl/redm_mbist_sequencer.sv",
    "rtl/redm_merge.sv",
    "rtl/redm_output_fifo.sv",
    "rtl/redm_packer.sv",
    "rtl/redm_reset_sync.sv",
    "rtl/redm_rotator.sv",
    "rtl/redm_sram_128x64.sv",
    "rtl/redm_sram_256x128.sv",
    "rtl/redm_sram_256x32.sv",
    "rtl/redm_sync.sv",
    "rtl/redm_tap.sv",
    "rtl/redm_top.sv",
    "rtl/redm_write_assembler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "redm_tb",
    "files": [
      "tb/redm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random_ready +seed=7",
      "+test=ring_fill",
      "+test=two_slots",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=apb_regs",
      "+test=mbist_pass",
      "+test=mbist_fail +stuck_macro=h1_b2 +stuck_low_macro=h0_b3 +all_stuck_until_ns=24000",
      "+test=tap_reset",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/redm_model.py",
  "macros": [
    "redm_antenna",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/redm_top/config.mk",
    "sdc": [
      "constraints/redm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}