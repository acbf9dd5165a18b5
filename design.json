{
  "top": "fulda_ddc",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "clk_sub0",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_sub1",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_sub2",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_sub3",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sub0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sub1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sub2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sub3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fulda_ddc_tb",
    "files": [
      "tb/fulda_ddc_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=startup",
      "+test=loop",
      "+test=disable",
      "+test=gaps",
      "+test=resets",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=fullscale",
      "+test=snapshot",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "fakeram_256x128",
    "ddc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fulda_ddc/config.mk",
    "sdc": [
      "constraints/fulda_ddc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Computer Arithmetic, chapter 2"
    ]
  }
}
