{
  "top": "pinega_bsu",
  "files": [
    "rtl/bsu_sync.sv",
    "rtl/bsu_reset_sync.sv",
    "rtl/bsu_clock_gate.sv",
    "rtl/bsu_sram.sv",
    "rtl/bsu_cdc_handshake.sv",
    "rtl/bsu_regs.sv",
    "rtl/bsu_ingress.sv",
    "rtl/bsu_dft8.sv",
    "rtl/bsu_egress.sv",
    "rtl/bsu_lane.sv",
    "rtl/bsu_sequencer.sv",
    "rtl/bsu_isqrt.sv",
    "rtl/bsu_selector.sv",
    "rtl/pinega_bsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pinega_bsu_tb",
    "files": [
      "tb/pinega_bsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slot_constant",
      "+test=ready_random",
      "+test=subband_symbol",
      "+test=rounding",
      "+test=overrun",
      "+test=reset_compute",
      "+test=reset_config",
      "+test=registers",
      "+test=long_sums",
      "+test=restart",
      "+test=drops"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarriers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
