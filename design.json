{
  "top": "afc_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_3ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_catch.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/band_clkctl.sv",
    "rtl/band_seq.sv",
    "rtl/lms_update.sv",
    "rtl/fir_lane.sv",
    "rtl/cancel_path.sv",
    "rtl/osc_detector.sv",
    "rtl/capture_ctl.sv",
    "rtl/afc_band.sv",
    "rtl/band_supervisor.sv",
    "rtl/correlator.sv",
    "rtl/gain_loop.sv",
    "rtl/reg_clock.sv",
    "rtl/axi_slave.sv",
    "rtl/rev_tie.sv",
    "rtl/reg_file.sv",
    "rtl/afc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_band0",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_band1",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "band1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afc_tb",
    "files": [
      "tb/afc_tb_pkg.sv",
      "tb/corr_ref.sv",
      "tb/axi_master.sv",
      "tb/band_stream.sv",
      "tb/afc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 80,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_band0",
      "+test=reset_band1",
      "+test=delay",
      "+test=ckpt",
      "+test=capture",
      "+test=corr",
      "+test=margin20",
      "+test=carrier"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/afc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
