{
  "top": "redm_antenna",
  "files": [
    "rtl/redm_antenna_lane_class.sv",
    "rtl/redm_write_assembler.sv",
    "rtl/redm_command_input.sv",
    "rtl/redm_burst_sequencer.sv",
    "rtl/redm_bank_read.sv",
    "rtl/redm_rotator.sv",
    "rtl/redm_packer.sv",
    "rtl/redm_output_fifo.sv",
    "rtl/redm_sram_256x128.sv",
    "rtl/redm_mbist_engine.sv",
    "rtl/redm_clock_gate.sv",
    "rtl/redm_antenna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "redm_tb",
    "files": [
      "rtl/redm_apb_bridge.sv",
      "rtl/redm_burst_issuer.sv",
      "rtl/redm_comparator_tree.sv",
      "rtl/redm_control.sv",
      "rtl/redm_core_registers.sv",
      "rtl/redm_descriptor_store.sv",
      "rtl/redm_interval_generator.sv",
      "rtl/redm_list_ring.sv",
      "rtl/redm_mbist_sequencer.sv",
      "rtl/redm_merge.sv",
      "rtl/redm_reset_sync.sv",
      "rtl/redm_sram_128x64.sv",
      "rtl/redm_sram_256x32.sv",
      "rtl/redm_sync.sv",
      "rtl/redm_tap.sv",
      "rtl/redm_top.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_antenna0"
  },
  "spec": "doc/specification.rst",
  "model": "model/redm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/redm_antenna_1_5/config.mk",
    "sdc": [
      "constraints/redm_antenna/func.sdc"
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