{
  "top": "korcula_rrx",
  "files": [
    "rtl/krx_clock_gate.sv",
    "rtl/krx_sync.sv",
    "rtl/krx_cir_bank_compact.sv",
    "rtl/krx_ingress.sv",
    "rtl/krx_aes_sbox.sv",
    "rtl/krx_sts_gen.sv",
    "rtl/krx_tap_slice.sv",
    "rtl/krx_detector.sv",
    "rtl/krx_report.sv",
    "rtl/krx_readback.sv",
    "rtl/krx_core_ctrl.sv",
    "rtl/krx_ring_if.sv",
    "rtl/korcula_rrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.009,
      "target_ns": 6.009
    },
    {
      "port": "clk_ring",
      "period_ns": 26.04,
      "target_ns": 26.04
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "korcula_rrx_tb",
    "files": [
      "tb/korcula_rrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=b2b",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=ring_reset +seed=2",
      "+test=abort",
      "+test=limits",
      "+test=registers",
      "+test=underrun"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/krx_model.py",
  "macros": [
    "RM_IHPSG13_2P_64x32_c2"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/korcula_rrx_func.sdc"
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
