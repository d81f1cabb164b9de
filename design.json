{
  "top": "wcb",
  "files": [
    "rtl/wcb_clock_mux.sv",
    "rtl/wcb_clock_gate.sv",
    "rtl/wcb_sync.sv",
    "rtl/wcb_reset_sync.sv",
    "rtl/wcb_sram_64x64.sv",
    "rtl/wcb_async_fifo.sv",
    "rtl/wcb_ingress.sv",
    "rtl/wcb_merge.sv",
    "rtl/wcb_flush_select.sv",
    "rtl/wcb_slots.sv",
    "rtl/wcb_fence.sv",
    "rtl/wcb_buffer_write.sv",
    "rtl/wcb_regs.sv",
    "rtl/wcb_egress_sched.sv",
    "rtl/wcb_order.sv",
    "rtl/wcb_buffer_read.sv",
    "rtl/wcb_egress.sv",
    "rtl/wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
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
    "top": "wcb_tb",
    "files": [
      "tb/fakeregfile_64x64.sv",
      "tb/wcb_tb_if.sv",
      "tb/wcb_tb_pkg.sv",
      "tb/wcb_tb_fabric.sv",
      "tb/wcb_tb_ahb.sv",
      "tb/wcb_tb_adapter.sv",
      "tb/wcb_tb_tests.sv",
      "tb/wcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=fences",
      "+test=partial",
      "+test=evict",
      "+test=ahb",
      "+test=reset_fab",
      "+test=reset_link",
      "+test=reset_both",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wcb_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fab_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
