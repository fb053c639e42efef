{
  "top": "ratid",
  "files": [
    "rtl/ratid_bin_bank.v",
    "rtl/ratid_bin_memory.v",
    "rtl/ratid_bit_sync.v",
    "rtl/ratid_capture.v",
    "rtl/ratid_capture_bank.v",
    "rtl/ratid_capture_buffer.v",
    "rtl/ratid_clock_gate.v",
    "rtl/ratid_clock_mux.v",
    "rtl/ratid_clocking.v",
    "rtl/ratid_config_copy.v",
    "rtl/ratid_context.v",
    "rtl/ratid_cross_fifo.v",
    "rtl/ratid_decimator.v",
    "rtl/ratid_decision.v",
    "rtl/ratid_ingest.v",
    "rtl/ratid_line_detector.v",
    "rtl/ratid_narrowband.v",
    "rtl/ratid_narrowband_tests.v",
    "rtl/ratid_prefix.v",
    "rtl/ratid_prefix_correlator.v",
    "rtl/ratid_prefix_scorer.v",
    "rtl/ratid_replay.v",
    "rtl/ratid_reset_sync.v",
    "rtl/ratid_result_queue.v",
    "rtl/ratid_ring.v",
    "rtl/ratid.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "cap_clk",
      "period_ns": 3.6168,
      "target_ns": 3.6168
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ratid_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/ratid_bench_pkg.sv",
      "tb/ratid_capture_source.sv",
      "tb/ratid_ring_driver.sv",
      "tb/ratid_result_checker.sv",
      "tb/ratid_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=core_reset",
      "+test=cap_reset",
      "+test=ring_reset",
      "+test=all_resets +seed=5",
      "+test=backpressure",
      "+test=phases",
      "+test=edges",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ratid_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ratid_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}