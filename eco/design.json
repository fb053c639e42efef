{
  "top": "ratid",
  "files": [
    "build/ratid-2.0.1/src/rtl/ratid_bin_bank.v",
    "build/ratid-2.0.1/src/rtl/ratid_bin_memory.v",
    "build/ratid-2.0.1/src/rtl/ratid_bit_sync.v",
    "build/ratid-2.0.1/src/rtl/ratid_capture.v",
    "build/ratid-2.0.1/src/rtl/ratid_capture_bank.v",
    "build/ratid-2.0.1/src/rtl/ratid_capture_buffer.v",
    "build/ratid-2.0.1/src/rtl/ratid_clock_gate.v",
    "build/ratid-2.0.1/src/rtl/ratid_clock_mux.v",
    "build/ratid-2.0.1/src/rtl/ratid_clocking.v",
    "build/ratid-2.0.1/src/rtl/ratid_config_copy.v",
    "build/ratid-2.0.1/src/rtl/ratid_context.v",
    "build/ratid-2.0.1/src/rtl/ratid_cross_fifo.v",
    "build/ratid-2.0.1/src/rtl/ratid_decimator.v",
    "build/ratid-2.0.1/src/rtl/ratid_decision.v",
    "build/ratid-2.0.1/src/rtl/ratid_ingest.v",
    "build/ratid-2.0.1/src/rtl/ratid_line_detector.v",
    "build/ratid-2.0.1/src/rtl/ratid_narrowband.v",
    "build/ratid-2.0.1/src/rtl/ratid_narrowband_tests.v",
    "build/ratid-2.0.1/src/rtl/ratid_prefix.v",
    "build/ratid-2.0.1/src/rtl/ratid_prefix_correlator.v",
    "build/ratid-2.0.1/src/rtl/ratid_prefix_scorer.v",
    "build/ratid-2.0.1/src/rtl/ratid_replay.v",
    "build/ratid-2.0.1/src/rtl/ratid_reset_sync.v",
    "build/ratid-2.0.1/src/rtl/ratid_result_queue.v",
    "build/ratid-2.0.1/src/rtl/ratid_ring.v",
    "build/ratid-2.0.1/src/rtl/ratid.v"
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
      "build/ratid-2.0.1/src/tb/models/ICGx1_ASAP7_75t_R.v",
      "build/ratid-2.0.1/src/tb/ratid_bench_pkg.sv",
      "build/ratid-2.0.1/src/tb/ratid_capture_source.sv",
      "build/ratid-2.0.1/src/tb/ratid_ring_driver.sv",
      "build/ratid-2.0.1/src/tb/ratid_result_checker.sv",
      "build/ratid-2.0.1/src/tb/ratid_tb.sv"
    ],
    "inc": [
      "build/ratid-2.0.1/src/tests/cases"
    ],
    "data": [
      "build/ratid-2.0.1/src/tests/cases"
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
      "+test=all_resets +seed=60",
      "+test=backpressure",
      "+test=phases",
      "+test=edges",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ratid-2.0.1/src/model/ratid_model.py",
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