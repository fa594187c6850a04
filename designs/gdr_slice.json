{
  "top": "gdr_slice",
  "files": [
    "rtl/gdr_pkg.sv",
    "rtl/gdr_clock_gate.sv",
    "rtl/gdr_slice_hold.sv",
    "rtl/gdr_accumulator_file.sv",
    "rtl/gdr_bf16_round.sv",
    "rtl/gdr_bf16_product.sv",
    "rtl/gdr_fp32_add.sv",
    "rtl/gdr_dot_array.sv",
    "rtl/gdr_fp32_mul.sv",
    "rtl/gdr_slice_checks.sv",
    "rtl/gdr_slice_serializer.sv",
    "rtl/gdr_sram_256x64.sv",
    "rtl/gdr_state_bank.sv",
    "rtl/gdr_slice_tile_port.sv",
    "rtl/gdr_sram_64x256.sv",
    "rtl/gdr_tile_bank.sv",
    "rtl/gdr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gdr_slice_tb",
    "files": [
      "models/gdr_sram_access.sv",
      "models/ICGx1_ASAP7_75t_L.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram_256x64.sv",
      "tb/gdr_slice_rules.sv",
      "tb/gdr_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=slice_follow +timing=tight",
      "+case=slice_workload +timing=replay",
      "+case=slice_swap +timing=tight",
      "+case=slice_swap +timing=random +seed=1",
      "+case=slice_swap +timing=gap +gap=3",
      "+case=slice_sets +timing=gap +gap=1",
      "+case=slice_sets +timing=random +seed=2",
      "+case=slice_reset +timing=tight",
      "+case=slice_reset +timing=random +seed=3",
      "+case=slice_reset +timing=gap +gap=6",
      "+case=slice_clamp +timing=tight",
      "+case=slice_clamp +timing=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gdr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/gdr_slice.sdc",
      "constraints/gdr_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
