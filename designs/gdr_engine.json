{
  "top": "gdr_engine",
  "files": [
    "rtl/gdr_pkg.sv",
    "rtl/gdr_apb_bridge.sv",
    "rtl/gdr_chunk_monitor.sv",
    "rtl/gdr_apb_registers.sv",
    "rtl/gdr_reset_sync.sv",
    "rtl/gdr_sync.sv",
    "rtl/gdr_apb.sv",
    "rtl/gdr_egress.sv",
    "rtl/gdr_ingress.sv",
    "rtl/gdr_clock_gate.sv",
    "rtl/gdr_exp_table.sv",
    "rtl/gdr_fp32_mul.sv",
    "rtl/gdr_exp.sv",
    "rtl/gdr_decay.sv",
    "rtl/gdr_fp32_add.sv",
    "rtl/gdr_bf16_round.sv",
    "rtl/gdr_gram_solve.sv",
    "rtl/gdr_prep.sv",
    "rtl/gdr_bf16_product.sv",
    "rtl/gdr_row_scaler.sv",
    "rtl/gdr_sequencer_sets.sv",
    "rtl/gdr_sequencer.sv",
    "rtl/gdr_slice_hold.sv",
    "rtl/gdr_accumulator_file.sv",
    "rtl/gdr_dot_array.sv",
    "rtl/gdr_slice_checks.sv",
    "rtl/gdr_slice_serializer.sv",
    "rtl/gdr_sram_256x64.sv",
    "rtl/gdr_state_bank.sv",
    "rtl/gdr_slice_tile_port.sv",
    "rtl/gdr_sram_64x256.sv",
    "rtl/gdr_tile_bank.sv",
    "rtl/gdr_slice.sv",
    "rtl/gdr_spine_station.sv",
    "rtl/gdr_sram_256x128.sv",
    "rtl/gdr_swap_engine.sv",
    "rtl/gdr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    }
  ],
  "bench": {
    "top": "gdr_engine_tb",
    "files": [
      "models/gdr_sram_access.sv",
      "models/ICGx1_ASAP7_75t_L.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram_256x128.sv",
      "models/fakeram_256x64.sv",
      "tb/gdr_chunk_driver.sv",
      "tb/gdr_out_checker.sv",
      "tb/gdr_swap_partner.sv",
      "tb/gdr_apb_master.sv",
      "tb/gdr_port_monitor.sv",
      "tb/gdr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=onechunk",
      "+test=heads",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_traffic",
      "+test=carry",
      "+test=clamp",
      "+test=reset_link",
      "+test=open_chunks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gdr_model.py",
  "macros": [
    "gdr_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/gdr_engine.sdc",
      "constraints/gdr_engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "chunk_cycle_width",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
