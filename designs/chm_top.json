{
  "top": "chm_top",
  "files": [
    "rtl/chm_pkg.sv",
    "rtl/chm_band_pkg.sv",
    "rtl/chm_sync.sv",
    "rtl/chm_live_sync.sv",
    "rtl/chm_clock_gate.sv",
    "rtl/chm_sram_ring.sv",
    "rtl/chm_sram_256x64.sv",
    "rtl/chm_sram_512x64.sv",
    "rtl/chm_ring.sv",
    "rtl/chm_carrier.sv",
    "rtl/chm_replica.sv",
    "rtl/chm_correlator.sv",
    "rtl/chm_sequencer.sv",
    "rtl/chm_band.sv",
    "rtl/chm_apb.sv",
    "rtl/chm_code_store.sv",
    "rtl/chm_ctl_arbiter.sv",
    "rtl/chm_observables.sv",
    "rtl/chm_reset_sync.sv",
    "rtl/chm_time_base.sv",
    "rtl/chm_top.sv",
    "rtl/chm_tracking.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "smp_clk",
      "period_ns": 48.876,
      "target_ns": 48.876
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chm_tb",
    "files": [
      "tb/chm_model.sv",
      "tb/chm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lock",
      "+test=codestore",
      "+test=backpressure",
      "+test=epoch",
      "+test=commit",
      "+test=enable",
      "+test=boundary",
      "+test=resets",
      "+test=overtake",
      "+test=doppler",
      "+test=reassign"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/chm_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "chm_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chm_top/config.mk",
    "sdc": [
      "flow/sdc/chm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AGGA-4 GNSS core chapter",
      "Compass-M1 tracking article"
    ]
  }
}
