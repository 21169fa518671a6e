{
  "top": "afc_top",
  "files": [
    "build/rev/rtl/clock_gate.sv",
    "build/rev/rtl/sync_2ff.sv",
    "build/rev/rtl/sync_3ff.sv",
    "build/rev/rtl/reset_sync.sv",
    "build/rev/rtl/reset_catch.sv",
    "build/rev/rtl/sram_2p_256x32.sv",
    "build/rev/rtl/sram_2p_512x32.sv",
    "build/rev/rtl/band_clkctl.sv",
    "build/rev/rtl/band_seq.sv",
    "build/rev/rtl/lms_update.sv",
    "build/rev/rtl/fir_lane.sv",
    "build/rev/rtl/cancel_path.sv",
    "build/rev/rtl/osc_detector.sv",
    "build/rev/rtl/capture_ctl.sv",
    "build/rev/rtl/afc_band.sv",
    "build/rev/rtl/band_supervisor.sv",
    "build/rev/rtl/correlator.sv",
    "build/rev/rtl/gain_loop.sv",
    "build/rev/rtl/reg_clock.sv",
    "build/rev/rtl/axi_slave.sv",
    "build/rev/rtl/rev_tie.sv",
    "build/rev/rtl/reg_file.sv",
    "build/rev/rtl/afc_top.sv"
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
      "build/rev/tb/afc_tb_pkg.sv",
      "build/rev/tb/corr_ref.sv",
      "build/rev/tb/axi_master.sv",
      "build/rev/tb/band_stream.sv",
      "build/rev/tb/afc_tb.sv"
    ],
    "inc": [
      "build/rev/tb"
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
  "model": "build/rev/model/afc_model.py",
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
