{
  "top": "txc_top",
  "files": [
    "rtl/txc_pkg.sv",
    "rtl/txc_sync.sv",
    "rtl/txc_reset_sync.sv",
    "rtl/txc_clock_gate.sv",
    "rtl/txc_clock_mux.sv",
    "rtl/txc_sram_2clk_64x64.sv",
    "rtl/txc_sram_sp_256x128.sv",
    "rtl/txc_ingress_write.sv",
    "rtl/txc_ingress_read.sv",
    "rtl/txc_quad_write_control.sv",
    "rtl/txc_quad_wait.sv",
    "rtl/txc_quad_read_control.sv",
    "rtl/txc_prefetch.sv",
    "rtl/txc_merge.sv",
    "rtl/txc_front.sv",
    "rtl/txc_queue_storage.sv",
    "rtl/txc_input_queue.sv",
    "rtl/txc_table.sv",
    "rtl/txc_pair_format.sv",
    "rtl/txc_output_queue.sv",
    "rtl/txc_back.sv",
    "rtl/txc_ahb_bridge_core.sv",
    "rtl/txc_ahb_slave.sv",
    "rtl/txc_registers.sv",
    "rtl/txc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tap_a_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tap_b_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txc_tb",
    "files": [
      "tb/txc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pairing",
      "+test=aging,aging_in_queue",
      "+test=half_share",
      "+test=stall",
      "+test=core_reset,order_after_reset",
      "+test=tap_reset,reset_race",
      "+test=hclk_reset",
      "+test=clock_stop",
      "+test=wrap,long_stall,stall_below_wrap,stall_below_two_wraps,stall_short_of_wrap,stall_short_of_two_wraps,jump_short_of_wrap,jump_short_of_two_wraps",
      "+test=registers",
      "+test=enable,late_join,order_after_idle,join_in_stall,rejoin_in_stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
