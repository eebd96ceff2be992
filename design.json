{
  "top": "interleave_cal",
  "files": [
    "rtl/cal_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_controller.sv",
    "rtl/async_fifo.sv",
    "rtl/tap_ingress.sv",
    "rtl/hist_ram.sv",
    "rtl/hist_lane.sv",
    "rtl/ensemble_ram.sv",
    "rtl/ensemble_builder.sv",
    "rtl/interp_divider.sv",
    "rtl/interp_lane.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_solver.sv",
    "rtl/table_formatter.sv",
    "rtl/packet_decoder.sv",
    "rtl/sequencer.sv",
    "rtl/link_inbound.sv",
    "rtl/link_outbound.sv",
    "rtl/interleave_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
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
    "top": "interleave_cal_tb",
    "files": [
      "tb/cal_reference_pkg.sv",
      "tb/cal_bench_if.sv",
      "tb/cal_bench_pkg.sv",
      "tb/outbound_checker.sv",
      "tb/interleave_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=saturation",
      "+test=saturation_word",
      "+test=masks",
      "+test=backpressure",
      "+test=commands",
      "+test=abort",
      "+test=reset_smp",
      "+test=reset_fab",
      "+test=reset_sweep",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cal_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/interleave_cal.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cal_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
