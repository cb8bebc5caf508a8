{
  "top": "pbu",
  "files": [
    "rtl/pbu_pkg.sv",
    "rtl/pbu.sv",
    "rtl/pbu_apb_bridge.sv",
    "rtl/pbu_apb_slave.sv",
    "rtl/pbu_clock_gate.sv",
    "rtl/pbu_cpl_lane.sv",
    "rtl/pbu_egress_buffer.sv",
    "rtl/pbu_egress_insert.sv",
    "rtl/pbu_rebind_seq.sv",
    "rtl/pbu_regs.sv",
    "rtl/pbu_req_lane.sv",
    "rtl/pbu_reset_sync.sv",
    "rtl/pbu_route_lookup.sv",
    "rtl/pbu_shadow.sv",
    "rtl/pbu_shadow_bank.sv",
    "rtl/pbu_skid_buffer.sv",
    "rtl/pbu_sram_128x64.sv",
    "rtl/pbu_sync.sv",
    "rtl/pbu_tracker.sv",
    "rtl/pbu_tracker_bank.sv",
    "rtl/pbu_valid_array.sv",
    "rtl/pbu_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbu_tb",
    "files": [
      "tb/pbu_ref_model.sv",
      "tb/pbu_tb_if.sv",
      "tb/pbu_bench.sv",
      "tb/pbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=rebind",
      "+test=timeout",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=errors",
      "+test=contention",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pbu_ref_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pbu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
