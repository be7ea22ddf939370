{
  "top": "arlb",
  "files": [
    "rtl/arlb_pkg.sv",
    "rtl/arlb_sync.sv",
    "rtl/arlb_reset_sync.sv",
    "rtl/arlb_clock_gate.sv",
    "rtl/arlb_cdc_fifo.sv",
    "rtl/arlb_link_rx.sv",
    "rtl/arlb_path_ram.sv",
    "rtl/arlb_forward.sv",
    "rtl/arlb_table_writer.sv",
    "rtl/arlb_intake.sv",
    "rtl/arlb_lane.sv",
    "rtl/arlb_pair_queue.sv",
    "rtl/arlb_inflight.sv",
    "rtl/arlb_metal_revision.sv",
    "rtl/arlb_config.sv",
    "rtl/arlb_seq_ram.sv",
    "rtl/arlb_seq.sv",
    "rtl/arlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_link",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arlb_tb",
    "files": [
      "tb/arlb_ref.sv",
      "tb/arlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=regmap",
      "+test=visibility",
      "+test=window",
      "+test=link_reset +seed=2",
      "+test=core_reset +seed=3",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=sweep",
      "+test=inflight",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/arlb_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/arlb_func.sdc"
    ]
  },
  "goal": {
    "figure": "decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}