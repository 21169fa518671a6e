// Albiorix-AFC top level

module afc_top #(
  parameter int LANES = 2
) (
  // core clock and resets
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  // band 0 converter interface
  input  logic        clk_band0,
  input  logic        band0_rst_n,
  input  logic        band0_rx_valid,
  input  logic [11:0] band0_rx_i,
  input  logic [11:0] band0_rx_q,
  output logic        band0_tx_valid,
  output logic [11:0] band0_tx_i,
  output logic [11:0] band0_tx_q,

  // band 1 converter interface
  input  logic        clk_band1,
  input  logic        band1_rst_n,
  input  logic        band1_rx_valid,
  input  logic [11:0] band1_rx_i,
  input  logic [11:0] band1_rx_q,
  output logic        band1_tx_valid,
  output logic [11:0] band1_tx_i,
  output logic [11:0] band1_tx_q,

  // register port, AXI4-Lite on clk_reg
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        reg_phase,

  // front-end controller
  output logic [7:0]  fe_gain0,
  output logic [7:0]  fe_gain1,
  output logic [1:0]  fe_mute,
  input  logic        fe_mute_req,

  // test
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,        // scan shift, and the test enable of the register clock gates
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);


  localparam logic [2:0] STATE_RUNNING = 3'd2;

  logic        core_rst_sync_n;
  logic        core_in_reset;
  logic        core_caught_n;
  logic        reg_rst_sync_n;
  logic        clk_reg;
  logic        fe_mute_req_sync;

  // band 0 crossings
  logic        soft_rst0;
  logic        set_req0;
  logic [7:0]  set_delay0;
  logic [3:0]  set_mu0;
  logic        set_adapt0;
  logic [7:0]  set_gain0;
  logic [23:0] set_osc_thresh0;
  logic [3:0]  set_ckpt_log20;
  logic        set_det_enable0;
  logic        set_stop_on_osc0;
  logic        set_ack0;
  logic        mute_req0;
  logic        stop_cmd0;
  logic        unmute_cmd0;
  logic        cap_arm0;
  logic        start_cold0;
  logic        start_base0;
  logic        heartbeat0;
  logic [1:0]  band_state0;
  logic        det_muted0;
  logic        base0;
  logic        osc_trip0;
  logic        cap_done0;
  logic        cap_clk0;
  logic        cap_we0;
  logic [8:0]  cap_addr0;
  logic [31:0] cap_wdata0;

  // band 1 crossings
  logic        soft_rst1;
  logic        set_req1;
  logic [7:0]  set_delay1;
  logic [3:0]  set_mu1;
  logic        set_adapt1;
  logic [7:0]  set_gain1;
  logic [23:0] set_osc_thresh1;
  logic [3:0]  set_ckpt_log21;
  logic        set_det_enable1;
  logic        set_stop_on_osc1;
  logic        set_ack1;
  logic        mute_req1;
  logic        stop_cmd1;
  logic        unmute_cmd1;
  logic        cap_arm1;
  logic        start_cold1;
  logic        start_base1;
  logic        heartbeat1;
  logic [1:0]  band_state1;
  logic        det_muted1;
  logic        base1;
  logic        osc_trip1;
  logic        cap_done1;
  logic        cap_clk1;
  logic        cap_we1;
  logic [8:0]  cap_addr1;
  logic [31:0] cap_wdata1;

  // supervisors, band b in bits [w*b +: w]
  logic [5:0]  status_state;
  logic [1:0]  status_det_muted;
  logic [1:0]  status_base;
  logic [1:0]  status_cold;
  logic [1:0]  osc_trip_pulse;
  logic [3:0]  cap_state;
  logic [1:0]  cap_done_pulse;
  logic [1:0]  band_in_reset;
  logic [1:0]  band_mute;
  logic [1:0]  mute_status;
  logic [1:0]  band_running;
  logic [1:0]  mute_in;

  // register file outputs
  logic        corr_run;
  logic        corr_hold;
  logic [3:0]  noise_k;
  logic [1:0]  software_mute;
  logic [15:0] cfg_delay;
  logic [7:0]  cfg_mu;
  logic [1:0]  cfg_adapt;
  logic [47:0] cfg_osc_thresh;
  logic [7:0]  cfg_ckpt_log2;
  logic [1:0]  cfg_det_enable;
  logic [1:0]  cfg_stop_on_osc;
  logic [1:0]  cfg_update;
  logic [1:0]  auto_mode;
  logic [15:0] manual_gain;
  logic [15:0] margin;
  logic [15:0] gain_min;
  logic [15:0] gain_max;
  logic [15:0] gain_step;
  logic [5:0]  avg_search;
  logic [5:0]  avg_track;
  logic [5:0]  avg_guard;
  logic [15:0] lowest_lag;
  logic [1:0]  cmd_stop;
  logic [1:0]  cmd_restart;
  logic [1:0]  cmd_unmute;
  logic [1:0]  cmd_arm;

  // correlator and gain loop
  logic [1:0]  arm_request;
  logic [1:0]  cap_read_en;
  logic [17:0] cap_read_addr;
  logic [63:0] cap_read_data;
  logic [1:0]  cap_read_valid;
  logic        reg_cap_req;
  logic        reg_cap_band;
  logic [8:0]  reg_cap_word;
  logic        reg_cap_ack;
  logic [31:0] reg_cap_data;
  logic [15:0] est_delay;
  logic [19:0] est_iso;
  logic [1:0]  est_seen;
  logic [1:0]  est_confirm;
  logic [53:0] corr_status;
  logic        corr_held;
  logic        last_band;
  logic [1:0]  band_muted;
  logic [15:0] gain_code;
  logic [1:0]  gain_update;

  // AXI slave to register file
  logic        write_en;
  logic [15:2] write_addr;
  logic [23:0] write_data;
  logic [2:0]  write_strb;
  logic        write_error;
  logic        read_en;
  logic [15:2] read_addr;
  logic        read_ready;
  logic [31:0] read_data;
  logic        read_error;

  // Synchronize the core and register resets
  reset_sync u_core_reset (
    .clk       (clk_core),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  // Catch the core reset on clk_core for every core register that the
  // register domain, the band crossings or registers with other resets read.
  // Such a register then changes only on a core edge when the core reset
  // asserts, on the edge at which register reads of core status start to end
  // with SLVERR. Only the mutes take the core reset at once.
  reset_catch u_core_catch (
    .clk       (clk_core),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .in_reset  (core_in_reset)
  );

  assign core_caught_n = !core_in_reset;

  reg_clock u_reg_clock (
    .clk_core  (clk_core),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .clk_reg   (clk_reg),
    .reg_phase (reg_phase)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // Synchronize the front-end mute request, which reads as mute during a core reset
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_fe_mute_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .async_in (fe_mute_req),
    .sync_out (fe_mute_req_sync)
  );

  assign mute_in = software_mute | {2{fe_mute_req_sync}};

  // Band 0
  afc_band #(
    .LANES (LANES)
  ) u_band0 (
    .clk_band        (clk_band0),
    .port_rst_n      (band0_rst_n),
    .soft_rst        (soft_rst0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rx_valid        (band0_rx_valid),
    .rx_i            (band0_rx_i),
    .rx_q            (band0_rx_q),
    .tx_valid        (band0_tx_valid),
    .tx_i            (band0_tx_i),
    .tx_q            (band0_tx_q),
    .set_req         (set_req0),
    .set_delay       (set_delay0),
    .set_mu          (set_mu0),
    .set_adapt       (set_adapt0),
    .set_gain        (set_gain0),
    .set_osc_thresh  (set_osc_thresh0),
    .set_ckpt_log2   (set_ckpt_log20),
    .set_det_enable  (set_det_enable0),
    .set_stop_on_osc (set_stop_on_osc0),
    .set_ack         (set_ack0),
    .mute_req        (mute_req0),
    .stop_cmd        (stop_cmd0),
    .unmute_cmd      (unmute_cmd0),
    .cap_arm         (cap_arm0),
    .start_cold      (start_cold0),
    .start_base      (start_base0),
    .heartbeat       (heartbeat0),
    .state           (band_state0),
    .det_muted       (det_muted0),
    .base            (base0),
    .osc_trip        (osc_trip0),
    .cap_done        (cap_done0),
    .cap_clk         (cap_clk0),
    .cap_we          (cap_we0),
    .cap_addr        (cap_addr0),
    .cap_wdata       (cap_wdata0)
  );

  band_supervisor u_supervisor0 (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_sync_n),
    .core_caught_n    (core_caught_n),
    .band_port_rst_n  (band0_rst_n),
    .test_mode        (test_mode),
    .soft_rst         (soft_rst0),
    .set_req          (set_req0),
    .set_delay        (set_delay0),
    .set_mu           (set_mu0),
    .set_adapt        (set_adapt0),
    .set_gain         (set_gain0),
    .set_osc_thresh   (set_osc_thresh0),
    .set_ckpt_log2    (set_ckpt_log20),
    .set_det_enable   (set_det_enable0),
    .set_stop_on_osc  (set_stop_on_osc0),
    .mute_req         (mute_req0),
    .stop_cmd         (stop_cmd0),
    .unmute_cmd       (unmute_cmd0),
    .cap_arm          (cap_arm0),
    .start_cold       (start_cold0),
    .start_base       (start_base0),
    .set_ack          (set_ack0),
    .heartbeat        (heartbeat0),
    .band_state       (band_state0),
    .det_muted        (det_muted0),
    .base             (base0),
    .osc_trip         (osc_trip0),
    .cap_done         (cap_done0),
    .cfg_delay        (cfg_delay[7:0]),
    .cfg_mu           (cfg_mu[3:0]),
    .cfg_adapt        (cfg_adapt[0]),
    .cfg_osc_thresh   (cfg_osc_thresh[23:0]),
    .cfg_ckpt_log2    (cfg_ckpt_log2[3:0]),
    .cfg_det_enable   (cfg_det_enable[0]),
    .cfg_stop_on_osc  (cfg_stop_on_osc[0]),
    .cfg_update       (cfg_update[0]),
    .gain_code        (gain_code[7:0]),
    .gain_update      (gain_update[0]),
    .cmd_stop         (cmd_stop[0]),
    .cmd_restart      (cmd_restart[0]),
    .cmd_unmute       (cmd_unmute[0]),
    .cmd_arm          (cmd_arm[0] || arm_request[0]),
    .mute_in          (mute_in[0]),
    .status_state     (status_state[2:0]),
    .status_det_muted (status_det_muted[0]),
    .status_base      (status_base[0]),
    .status_cold      (status_cold[0]),
    .osc_trip_pulse   (osc_trip_pulse[0]),
    .cap_state        (cap_state[1:0]),
    .cap_done_pulse   (cap_done_pulse[0]),
    .band_in_reset    (band_in_reset[0]),
    .band_mute        (band_mute[0])
  );

  sram_2p_512x32 u_capture0 (
    .clk_a      (cap_clk0),
    .write_en   (cap_we0),
    .write_addr (cap_addr0),
    .write_data (cap_wdata0),
    .clk_b      (clk_core),
    .read_en    (cap_read_en[0]),
    .read_addr  (cap_read_addr[8:0]),
    .read_data  (cap_read_data[31:0]),
    .read_valid (cap_read_valid[0]),
    .scan_en    (scan_en)
  );

  // Band 1
  afc_band #(
    .LANES (LANES)
  ) u_band1 (
    .clk_band        (clk_band1),
    .port_rst_n      (band1_rst_n),
    .soft_rst        (soft_rst1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rx_valid        (band1_rx_valid),
    .rx_i            (band1_rx_i),
    .rx_q            (band1_rx_q),
    .tx_valid        (band1_tx_valid),
    .tx_i            (band1_tx_i),
    .tx_q            (band1_tx_q),
    .set_req         (set_req1),
    .set_delay       (set_delay1),
    .set_mu          (set_mu1),
    .set_adapt       (set_adapt1),
    .set_gain        (set_gain1),
    .set_osc_thresh  (set_osc_thresh1),
    .set_ckpt_log2   (set_ckpt_log21),
    .set_det_enable  (set_det_enable1),
    .set_stop_on_osc (set_stop_on_osc1),
    .set_ack         (set_ack1),
    .mute_req        (mute_req1),
    .stop_cmd        (stop_cmd1),
    .unmute_cmd      (unmute_cmd1),
    .cap_arm         (cap_arm1),
    .start_cold      (start_cold1),
    .start_base      (start_base1),
    .heartbeat       (heartbeat1),
    .state           (band_state1),
    .det_muted       (det_muted1),
    .base            (base1),
    .osc_trip        (osc_trip1),
    .cap_done        (cap_done1),
    .cap_clk         (cap_clk1),
    .cap_we          (cap_we1),
    .cap_addr        (cap_addr1),
    .cap_wdata       (cap_wdata1)
  );

  band_supervisor u_supervisor1 (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_sync_n),
    .core_caught_n    (core_caught_n),
    .band_port_rst_n  (band1_rst_n),
    .test_mode        (test_mode),
    .soft_rst         (soft_rst1),
    .set_req          (set_req1),
    .set_delay        (set_delay1),
    .set_mu           (set_mu1),
    .set_adapt        (set_adapt1),
    .set_gain         (set_gain1),
    .set_osc_thresh   (set_osc_thresh1),
    .set_ckpt_log2    (set_ckpt_log21),
    .set_det_enable   (set_det_enable1),
    .set_stop_on_osc  (set_stop_on_osc1),
    .mute_req         (mute_req1),
    .stop_cmd         (stop_cmd1),
    .unmute_cmd       (unmute_cmd1),
    .cap_arm          (cap_arm1),
    .start_cold       (start_cold1),
    .start_base       (start_base1),
    .set_ack          (set_ack1),
    .heartbeat        (heartbeat1),
    .band_state       (band_state1),
    .det_muted        (det_muted1),
    .base             (base1),
    .osc_trip         (osc_trip1),
    .cap_done         (cap_done1),
    .cfg_delay        (cfg_delay[15:8]),
    .cfg_mu           (cfg_mu[7:4]),
    .cfg_adapt        (cfg_adapt[1]),
    .cfg_osc_thresh   (cfg_osc_thresh[47:24]),
    .cfg_ckpt_log2    (cfg_ckpt_log2[7:4]),
    .cfg_det_enable   (cfg_det_enable[1]),
    .cfg_stop_on_osc  (cfg_stop_on_osc[1]),
    .cfg_update       (cfg_update[1]),
    .gain_code        (gain_code[15:8]),
    .gain_update      (gain_update[1]),
    .cmd_stop         (cmd_stop[1]),
    .cmd_restart      (cmd_restart[1]),
    .cmd_unmute       (cmd_unmute[1]),
    .cmd_arm          (cmd_arm[1] || arm_request[1]),
    .mute_in          (mute_in[1]),
    .status_state     (status_state[5:3]),
    .status_det_muted (status_det_muted[1]),
    .status_base      (status_base[1]),
    .status_cold      (status_cold[1]),
    .osc_trip_pulse   (osc_trip_pulse[1]),
    .cap_state        (cap_state[3:2]),
    .cap_done_pulse   (cap_done_pulse[1]),
    .band_in_reset    (band_in_reset[1]),
    .band_mute        (band_mute[1])
  );

  sram_2p_512x32 u_capture1 (
    .clk_a      (cap_clk1),
    .write_en   (cap_we1),
    .write_addr (cap_addr1),
    .write_data (cap_wdata1),
    .clk_b      (clk_core),
    .read_en    (cap_read_en[1]),
    .read_addr  (cap_read_addr[17:9]),
    .read_data  (cap_read_data[63:32]),
    .read_valid (cap_read_valid[1]),
    .scan_en    (scan_en)
  );

  // Correlator and gain loop
  assign band_running[0] = status_state[2:0] == STATE_RUNNING;
  assign band_running[1] = status_state[5:3] == STATE_RUNNING;
  assign band_muted      = mute_status | status_det_muted;

  correlator u_correlator (
    .clk_core       (clk_core),
    .rst_n          (core_caught_n),
    .scan_en        (scan_en),
    .corr_run       (corr_run),
    .corr_hold      (corr_hold),
    .noise_k        (noise_k),
    .avg_search     (avg_search),
    .avg_track      (avg_track),
    .avg_guard      (avg_guard),
    .lowest_lag     (lowest_lag),
    .band_running   (band_running),
    .band_muted     (band_muted),
    .gain_update    (gain_update),
    .cap_state      (cap_state),
    .cap_done_pulse (cap_done_pulse),
    .arm_request    (arm_request),
    .cap_read_en    (cap_read_en),
    .cap_read_addr  (cap_read_addr),
    .cap_read_data  (cap_read_data),
    .cap_read_valid (cap_read_valid),
    .reg_cap_req    (reg_cap_req),
    .reg_cap_band   (reg_cap_band),
    .reg_cap_word   (reg_cap_word),
    .reg_cap_ack    (reg_cap_ack),
    .reg_cap_data   (reg_cap_data),
    .est_delay      (est_delay),
    .est_iso        (est_iso),
    .est_seen       (est_seen),
    .est_confirm    (est_confirm),
    .corr_status    (corr_status),
    .corr_held      (corr_held),
    .last_band      (last_band)
  );

  gain_loop u_gain_loop (
    .clk_core    (clk_core),
    .rst_n       (core_caught_n),
    .front_rst_n (core_rst_sync_n),
    .scan_en     (scan_en),
    .auto_mode   (auto_mode),
    .manual_gain (manual_gain),
    .margin      (margin),
    .gain_min    (gain_min),
    .gain_max    (gain_max),
    .gain_step   (gain_step),
    .est_iso     (est_iso),
    .est_update  (est_confirm),
    .gain_code   (gain_code),
    .gain_update (gain_update),
    .band_mute   (band_mute),
    .mute_status (mute_status),
    .fe_gain0    (fe_gain0),
    .fe_gain1    (fe_gain1),
    .fe_mute     (fe_mute)
  );

  // Register port
  axi_slave u_axi_slave (
    .clk_reg       (clk_reg),
    .rst_n         (reg_rst_sync_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .write_error   (write_error),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_ready    (read_ready),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  reg_file u_reg_file (
    .clk_reg          (clk_reg),
    .rst_n            (reg_rst_sync_n),
    .write_en         (write_en),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_strb       (write_strb),
    .write_error      (write_error),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .read_ready       (read_ready),
    .read_data        (read_data),
    .read_error       (read_error),
    .clk_core         (clk_core),
    .core_in_reset    (core_in_reset),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .reg_phase        (reg_phase),
    .corr_run         (corr_run),
    .corr_hold        (corr_hold),
    .noise_k          (noise_k),
    .software_mute    (software_mute),
    .cfg_delay        (cfg_delay),
    .cfg_mu           (cfg_mu),
    .cfg_adapt        (cfg_adapt),
    .cfg_osc_thresh   (cfg_osc_thresh),
    .cfg_ckpt_log2    (cfg_ckpt_log2),
    .cfg_det_enable   (cfg_det_enable),
    .cfg_stop_on_osc  (cfg_stop_on_osc),
    .cfg_update       (cfg_update),
    .auto_mode        (auto_mode),
    .manual_gain      (manual_gain),
    .margin           (margin),
    .gain_min         (gain_min),
    .gain_max         (gain_max),
    .gain_step        (gain_step),
    .avg_search       (avg_search),
    .avg_track        (avg_track),
    .avg_guard        (avg_guard),
    .lowest_lag       (lowest_lag),
    .cmd_stop         (cmd_stop),
    .cmd_restart      (cmd_restart),
    .cmd_unmute       (cmd_unmute),
    .cmd_arm          (cmd_arm),
    .status_state     (status_state),
    .status_det_muted (status_det_muted),
    .status_base      (status_base),
    .status_cold      (status_cold),
    .cap_state        (cap_state),
    .osc_trip_pulse   (osc_trip_pulse),
    .band_in_reset    (band_in_reset),
    .mute_status      (mute_status),
    .gain_code        (gain_code),
    .est_delay        (est_delay),
    .est_iso          (est_iso),
    .est_seen         (est_seen),
    .corr_status      (corr_status),
    .corr_held        (corr_held),
    .last_band        (last_band),
    .reg_cap_req      (reg_cap_req),
    .reg_cap_band     (reg_cap_band),
    .reg_cap_word     (reg_cap_word),
    .reg_cap_ack      (reg_cap_ack),
    .reg_cap_data     (reg_cap_data)
  );

  // Tie off the scan outputs until the chains are stitched in the layout
  assign scan_out = '0;

endmodule
