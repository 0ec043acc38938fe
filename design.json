{
  "top": "rance_egr",
  "files": [
    "rtl/egr_sync.sv",
    "rtl/egr_reset_sync.sv",
    "rtl/egr_clock_gate.sv",
    "rtl/egr_sram_64x256.sv",
    "rtl/egr_rf_64x64.sv",
    "rtl/egr_rf_32x46.sv",
    "rtl/egr_ahb_regs.sv",
    "rtl/egr_cfg_sync.sv",
    "rtl/egr_count_sync.sv",
    "rtl/egr_desc_fifo.sv",
    "rtl/egr_walker.sv",
    "rtl/egr_link_port.sv",
    "rtl/egr_prefetch.sv",
    "rtl/egr_issue_arb.sv",
    "rtl/egr_ret_in.sv",
    "rtl/egr_ring.sv",
    "rtl/egr_retire.sv",
    "rtl/rance_egr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rance_egr_tb",
    "files": [
      "model/egr_ref_model.sv",
      "tb/rance_egr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=max_length +seed=2",
      "+test=latency +seed=3",
      "+test=cut_through +seed=4",
      "+test=backpressure +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=registers +seed=9",
      "+test=random +seed=10",
      "+test=link_reuse +seed=11",
      "+test=port_rate +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/egr_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rance_egr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
