{
  "top": "ddc_lane",
  "files": [
    "rtl/ddc_lane.v",
    "rtl/ddc_accumulators.v",
    "rtl/ddc_clock_gate.v",
    "rtl/ddc_csa.v",
    "rtl/ddc_csa_tree.v",
    "rtl/ddc_derivative_filter.v",
    "rtl/ddc_elastic_buffer.v",
    "rtl/ddc_enable_sequence.v",
    "rtl/ddc_mixer.v",
    "rtl/ddc_multiplier.v",
    "rtl/ddc_nco.v",
    "rtl/ddc_offset_gain.v",
    "rtl/ddc_prefix_adder.v",
    "rtl/ddc_reset_sync.v",
    "rtl/ddc_saturate.v",
    "rtl/ddc_skew_correction.v",
    "rtl/ddc_sync.v"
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
      "port": "clk_sub",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "ctl_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_sub_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fulda_ddc_tb",
    "files": [
      "rtl/ddc_align.v",
      "rtl/ddc_axi_slave.v",
      "rtl/ddc_core_reset.v",
      "rtl/ddc_decimator.v",
      "rtl/ddc_estimator.v",
      "rtl/ddc_exchange.v",
      "rtl/ddc_halfband_sum.v",
      "rtl/ddc_lane_control.v",
      "rtl/ddc_nco_control.v",
      "rtl/ddc_output.v",
      "rtl/ddc_registers.v",
      "rtl/ddc_snapshot.v",
      "rtl/ddc_snapshot_ram.v",
      "rtl/fulda_ddc.v",
      "tb/fulda_ddc_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddc_lane/config.mk",
    "sdc": [
      "constraints/ddc_lane.func.sdc"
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
