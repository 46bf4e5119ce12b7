{
  "top": "rrs_sector",
  "files": [
    "rtl/rrs_pkg.sv",
    "rtl/rrs_nco_table_pkg.sv",
    "rtl/rrs_sync.sv",
    "rtl/rrs_reset_sync.sv",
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
    "rtl/rrs_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lnk_clk",
      "period_ns": 1.9999,
      "target_ns": 1.9999
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrs_sector_tb",
    "files": [
      "model/rrs_model_pkg.sv",
      "tb/rrs_sector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=frozen",
      "+test=frozen +seed=2 +lnk_period_ns=2.0001",
      "+test=latency",
      "+test=resync",
      "+test=rearm",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=gaps",
      "+test=gaps +seed=4 +lnk_period_ns=2.0001",
      "+test=cfg"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrs_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/rrs_sector.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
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
