{
  "top": "massicot_rrs",
  "files": [
    "rtl/rrs_pkg.sv",
    "rtl/rrs_nco_table_pkg.sv",
    "rtl/rrs_sync.sv",
    "rtl/rrs_reset_sync.sv",
    "rtl/rrs_clock_gate.sv",
    "rtl/rrs_ring_ram.sv",
    "rtl/rrs_gray_fifo.sv",
    "rtl/rrs_link_stream.sv",
    "rtl/rrs_core_stream.sv",
    "rtl/rrs_ingress.sv",
    "rtl/rrs_sector_regs.sv",
    "rtl/rrs_slot_sum.sv",
    "rtl/rrs_slot_saturate.sv",
    "rtl/rrs_slot_multiplier.sv",
    "rtl/rrs_slot_position.sv",
    "rtl/rrs_slot_fetch.sv",
    "rtl/rrs_farrow.sv",
    "rtl/rrs_nco.sv",
    "rtl/rrs_derotator.sv",
    "rtl/rrs_gain.sv",
    "rtl/rrs_loops.sv",
    "rtl/rrs_slot.sv",
    "rtl/rrs_canceller.sv",
    "rtl/rrs_power_meter.sv",
    "rtl/rrs_sector.sv",
    "rtl/rrs_ahb_slave.sv",
    "rtl/rrs_commit_engine.sv",
    "rtl/rrs_capture_engine.sv",
    "rtl/rrs_gate_control.sv",
    "rtl/rrs_crossbar.sv",
    "rtl/rrs_ring.sv",
    "rtl/massicot_rrs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lnk_clk0",
      "period_ns": 1.9999,
      "target_ns": 1.9999
    },
    {
      "port": "lnk_clk1",
      "period_ns": 1.9999,
      "target_ns": 1.9999
    },
    {
      "port": "lnk_clk2",
      "period_ns": 1.9999,
      "target_ns": 1.9999
    },
    {
      "port": "lnk_clk3",
      "period_ns": 1.9999,
      "target_ns": 1.9999
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "massicot_rrs_tb",
    "files": [
      "model/rrs_model_pkg.sv",
      "tb/massicot_rrs_tb_pkg.sv",
      "tb/massicot_rrs_scoreboard_pkg.sv",
      "tb/massicot_rrs_ahb_master.sv",
      "tb/massicot_rrs_link_driver.sv",
      "tb/massicot_rrs_residual_monitor.sv",
      "tb/massicot_rrs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frozen",
      "+test=tracking",
      "+test=gaps,restart_lap",
      "+test=ahb,meter_change",
      "+test=reset_core",
      "+test=reset_link,link_reset_gated",
      "+test=reset_ahb,reset_ahb_queued",
      "+test=reset_min +seed=1",
      "+test=gating",
      "+test=rearm,remap_running",
      "+test=frozen +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrs_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "rrs_sector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/massicot_rrs.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_residual_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
