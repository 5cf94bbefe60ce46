{
  "top": "moissanite_hpd",
  "files": [
    "rtl/hpd_clock_gate.sv",
    "rtl/hpd_fdec.sv",
    "rtl/hpd_fifo_ram_64x64.sv",
    "rtl/hpd_hsyn.sv",
    "rtl/hpd_hsyn_accumulator.sv",
    "rtl/hpd_hsyn_lane.sv",
    "rtl/hpd_hsyn_requant.sv",
    "rtl/hpd_hsyn_seq.sv",
    "rtl/hpd_ingress.sv",
    "rtl/hpd_ldec.sv",
    "rtl/hpd_ldec_egress.sv",
    "rtl/hpd_ldec_stream.sv",
    "rtl/hpd_parser.sv",
    "rtl/hpd_parser_slice.sv",
    "rtl/hpd_pmap.sv",
    "rtl/hpd_ram_256x128.sv",
    "rtl/hpd_ram_256x64.sv",
    "rtl/hpd_ram_64x256.sv",
    "rtl/hpd_rans_product.sv",
    "rtl/hpd_reset_sync.sv",
    "rtl/hpd_sq.sv",
    "rtl/hpd_sync2.sv",
    "rtl/moissanite_hpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moissanite_hpd_tb",
    "files": [
      "tb/moissanite_hpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=escapes",
      "+test=smallest",
      "+test=malformed",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=malformed",
      "+test=fabric_reset +seed=3",
      "+test=core_reset_packet",
      "+test=core_reset_boundary",
      "+test=idle_reset",
      "+test=bank_reset +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hpd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_b0.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latents_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
