{
  "top": "redm_top",
  "files": [
    "build/eco18/src/rtl/redm_antenna.sv",
    "build/eco18/src/rtl/redm_antenna_lane_class.sv",
    "build/eco18/src/rtl/redm_apb_bridge.sv",
    "build/eco18/src/rtl/redm_bank_read.sv",
    "build/eco18/src/rtl/redm_burst_issuer.sv",
    "build/eco18/src/rtl/redm_burst_sequencer.sv",
    "build/eco18/src/rtl/redm_clock_gate.sv",
    "build/eco18/src/rtl/redm_command_input.sv",
    "build/eco18/src/rtl/redm_comparator_tree.sv",
    "build/eco18/src/rtl/redm_control.sv",
    "build/eco18/src/rtl/redm_core_registers.sv",
    "build/eco18/src/rtl/redm_descriptor_store.sv",
    "build/eco18/src/rtl/redm_interval_generator.sv",
    "build/eco18/src/rtl/redm_list_ring.sv",
    "build/eco18/src/rtl/redm_mbist_engine.sv",
    "build/eco18/src/rtl/redm_mbist_sequencer.sv",
    "build/eco18/src/rtl/redm_merge.sv",
    "build/eco18/src/rtl/redm_output_fifo.sv",
    "build/eco18/src/rtl/redm_packer.sv",
    "build/eco18/src/rtl/redm_reset_sync.sv",
    "build/eco18/src/rtl/redm_rotator.sv",
    "build/eco18/src/rtl/redm_sram_128x64.sv",
    "build/eco18/src/rtl/redm_sram_256x128.sv",
    "build/eco18/src/rtl/redm_sram_256x32.sv",
    "build/eco18/src/rtl/redm_sync.sv",
    "build/eco18/src/rtl/redm_tap.sv",
    "build/eco18/src/rtl/redm_top.sv",
    "build/eco18/src/rtl/redm_write_assembler.sv"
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
      "build/eco18/src/tb/redm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 19,
    "plusargs": [
      "+test=workload",
      "+test=random_ready,ring_fill +seed=7",
      "+test=two_slots,slot_stop",
      "+test=reset_core,slot_stop_resets",
      "+test=apb_regs,reset_apb,reset_tap",
      "+test=mbist_pass",
      "+test=mbist_fail +stuck_macro=h1_b2 +stuck_low_macro=h0_b3 +all_stuck_until_ns=24000",
      "+test=tap_reset,num_rb_guard",
      "+test=slot_stop_cases,test_mode",
      "+test=slot_stop_edges,num_rb_stop",
      "+test=merge_pilot_skip,merge_skip_gap,merge_random +seed=3"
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
    "config": "flow/redm_top_1_8/config.mk",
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
