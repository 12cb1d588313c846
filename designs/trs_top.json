{
  "top": "trs_top",
  "files": [
    "rtl/trs_pkg.sv",
    "rtl/trs_fifo.sv",
    "rtl/trs_rr_pick.sv",
    "rtl/trs_mem_geom.sv",
    "rtl/trs_mem_state.sv",
    "rtl/trs_mem_stack.sv",
    "rtl/trs_slot_table.sv",
    "rtl/trs_pick.sv",
    "rtl/trs_request.sv",
    "rtl/trs_dispatch.sv",
    "rtl/trs_result.sv",
    "rtl/trs_ray_in.sv",
    "rtl/trs_ray_out.sv",
    "rtl/trs_slice.sv",
    "rtl/trs_sync.sv",
    "rtl/trs_reset_sync.sv",
    "rtl/trs_cache_rr.sv",
    "rtl/trs_mem_tag.sv",
    "rtl/trs_mem_data.sv",
    "rtl/trs_bank_arb.sv",
    "rtl/trs_bank.sv",
    "rtl/trs_xbar.sv",
    "rtl/trs_fill.sv",
    "rtl/trs_mem_arb.sv",
    "rtl/trs_cache.sv",
    "rtl/trs_ray_dist.sv",
    "rtl/trs_throttle.sv",
    "rtl/trs_csr.sv",
    "rtl/trs_csr_port.sv",
    "rtl/trs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "csr_clk",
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
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trs_tb",
    "files": [
      "tb/trs_tb_pkg.sv",
      "tb/trs_tb_boxtest.sv",
      "tb/trs_tb_memory.sv",
      "tb/trs_tb_ray_source.sv",
      "tb/trs_tb_ray_sink.sv",
      "tb/trs_tb_csr_driver.sv",
      "tb/trs_tb_port_checker.sv",
      "tb/trs_tb_scoreboard.sv",
      "tb/trs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=review_slice,review_cache",
      "+test=model_cases",
      "+test=overflow",
      "+test=invalidate,invalidate_slots",
      "+test=backpressure",
      "+test=registers",
      "+test=csr_core_reset,csr_read_capture",
      "+test=status_idle"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/trs_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "trs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trs_top.func.sdc",
      "constraints/trs_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "dispatch_per_bank_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
