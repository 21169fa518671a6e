{
  "top": "afc_top",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/sync_3ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/reset_catch.sv",
    "build/eco/rtl/sram_2p_256x32.sv",
    "build/eco/rtl/sram_2p_512x32.sv",
    "build/eco/rtl/band_clkctl.sv",
    "build/eco/rtl/band_seq.sv",
    "build/eco/rtl/lms_update.sv",
    "build/eco/rtl/fir_lane.sv",
    "build/eco/rtl/cancel_path.sv",
    "build/eco/rtl/osc_detector.sv",
    "build/eco/rtl/capture_ctl.sv",
    "build/eco/rtl/afc_band.sv",
    "build/eco/rtl/band_supervisor.sv",
    "build/eco/rtl/correlator.sv",
    "build/eco/rtl/gain_loop.sv",
    "build/eco/rtl/reg_clock.sv",
    "build/eco/rtl/axi_slave.sv",
    "build/eco/rtl/reg_file.sv",
    "build/eco/rtl/afc_top.sv"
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
