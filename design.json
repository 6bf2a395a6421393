{
  "top": "halong_tcu",
  "files": [
    "rtl/tcu_pkg.sv",
    "rtl/halong_tcu.sv",
    "rtl/tcu_ahb_bridge.sv",
    "rtl/tcu_axi_rd.sv",
    "rtl/tcu_cfg_cache.sv",
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_cmdq.sv",
    "rtl/tcu_egress.sv",
    "rtl/tcu_ingress.sv",
    "rtl/tcu_lookup.sv",
    "rtl/tcu_mbist.sv",
    "rtl/tcu_regs.sv",
    "rtl/tcu_s2_cache.sv",
    "rtl/tcu_sib.sv",
    "rtl/tcu_sram_256x128.sv",
    "rtl/tcu_sram_256x34.sv",
    "rtl/tcu_sync.sv",
    "rtl/tcu_tap.sv",
    "rtl/tcu_tdr.sv",
    "rtl/tcu_test_access.sv",
    "rtl/tcu_walk_cache.sv",
    "rtl/tcu_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_0",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_2",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk_3",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halong_tcu_tb",
    "files": [
      "tb/halong_tcu_tb_memory.sv",
      "tb/halong_tcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random2",
      "+test=faults",
      "+test=inval",
      "+test=resets",
      "+test=registers",
      "+test=tap",
      "+test=burst",
      "+test=bist_stuck +sram_stuck=u_walk_cache.u_way2.u_macro +sram_stuck_addr=77 +sram_stuck_bit=93",
      "+test=bist_traffic",
      "+test=scan_wait"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/halong_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/halong_tcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walk_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
