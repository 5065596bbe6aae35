{
  "top": "chondrite_ofe",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/chondrite_ofe.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_config_sync.sv",
    "rtl/ofe_convert.sv",
    "rtl/ofe_cost.sv",
    "rtl/ofe_fallback.sv",
    "rtl/ofe_hamming.sv",
    "rtl/ofe_input.sv",
    "rtl/ofe_left_path.sv",
    "rtl/ofe_min_tree.sv",
    "rtl/ofe_output.sv",
    "rtl/ofe_path_update.sv",
    "rtl/ofe_regfile.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_select.sv",
    "rtl/ofe_sram_256x128.sv",
    "rtl/ofe_sram_256x64.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_upper_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "chondrite_ofe_tb",
    "files": [
      "model/ofe_model.sv",
      "tb/ofe_stimulus.sv",
      "tb/chondrite_ofe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers +seed=3",
      "+test=core_reset +seed=4",
      "+test=fabric_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=config_reset +seed=7",
      "+test=order +seed=8",
      "+test=edges +seed=9",
      "+test=mixed +seed=10",
      "+test=mixed +seed=11"
    ],
    "defines": {
      "OFE_NUM_PATHS": "4"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/ofe_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "OFE_NUM_PATHS": "4"
  }
}
