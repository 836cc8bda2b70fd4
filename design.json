{
  "top": "lunette_dsk",
  "files": [
    "rtl/lunette_dsk_pkg.sv",
    "rtl/lunette_dsk_sync.sv",
    "rtl/lunette_dsk_reset_sync.sv",
    "rtl/lunette_dsk_clock_gate.sv",
    "rtl/lunette_dsk_clock_mux.sv",
    "rtl/lunette_dsk_sram.sv",
    "rtl/lunette_dsk_occ.sv",
    "rtl/lunette_dsk_lane_front.sv",
    "rtl/lunette_dsk_correlator.sv",
    "rtl/lunette_dsk_lock.sv",
    "rtl/lunette_dsk_arm.sv",
    "rtl/lunette_dsk_fifo.sv",
    "rtl/lunette_dsk_fifo_clear.sv",
    "rtl/lunette_dsk_deskew.sv",
    "rtl/lunette_dsk_crossbar.sv",
    "rtl/lunette_dsk_ring_line_port.sv",
    "rtl/lunette_dsk_ring_host_port.sv",
    "rtl/lunette_dsk_ring.sv",
    "rtl/lunette_dsk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "line_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "line_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lunette_dsk_tb",
    "files": [
      "tb/lunette_dsk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=overflow",
      "+test=latency",
      "+test=groups",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=two_words",
      "+test=swaps",
      "+test=errors",
      "+test=ring",
      "+test=occ"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lunette_dsk_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lunette_dsk_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fifofum: FIFO generator"
    ]
  }
}
