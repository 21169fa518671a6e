// Converter stream of one band
module band_stream #(
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rx_valid,
  output logic [11:0] rx_i,
  output logic [11:0] rx_q,
  input  logic        tx_valid,
  input  logic [11:0] tx_i,
  input  logic [11:0] tx_q,
  input  int          pass_gain,
  input  int          pass_alt[2],
  input  bit          mute_allowed,
  input  bit          mute_required
);
  timeunit 1ns;
  timeprecision 1ps;
  import afc_tb_pkg::*;

  localparam int MAX_SAMPLES = 2048;
  localparam int LOG_SIZE = 4096;
  localparam int LATENCY = 6;

  // Case vectors
  logic [31:0] params[PARAM_WORDS];
  logic [24:0] signal_mem[MAX_SAMPLES];
  logic [24:0] expect_mem[MAX_SAMPLES];
  string case_name = "";
  int nsamples = 0;
  int chan_delay = 1;
  longint tap_i[4];
  longint tap_q[4];

  // Samples since the last start, indexed by sample number
  logic [23:0] tx_log[LOG_SIZE];
  logic [23:0] rx_log[LOG_SIZE];
  int count = 0;

  // Checking of transmitted samples. The reference steps with every sample the band sends and
  // is known while every sample since a cold start was checked exactly.
  int mode = CHECK_NONE;
  band_reference reference = new();
  bit reference_known = 0;
  bit vector_check = 0;
  int exact_total = 0;
  int pass_total = 0;
  int loose_total = 0;
  int unchecked_total = 0;
  int mismatches = 0;

  // Checkpoint interval that a run programs instead of its case's, -1 for the case's. The case
  // file then no longer applies and the reference alone is compared.
  int ckpt_log2_override = -1;

  // Driver and pairing of received and transmitted samples
  int cycle = 0;
  int spacing_min = 32;
  int spacing_max = 32;
  int next_offer = 8;
  bit offer_pending = 0;
  int offer_edge = 0;
  logic [23:0] offer_word = '0;
  int offers_since_start = 0;
  int start_edge = 0;

  // Draw spacing and idle data from an own generator, so that the stimulus does not depend
  // on the order in which a simulator runs processes
  int unsigned noise_state = 32'h2545_F491 + BAND;

  function automatic int unsigned noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Run state
  bit armed = 0;
  bit starting = 0;
  bit running = 0;
  bit tx_forbidden = 0;
  int last_tx_edge = 0;
  int max_latency = 0;
  int max_interval = 0;
  int max_restart = 0;
  int last_restart = 0;
  bit last_start_cold = 0;

  // White signal made by the bench instead of the case's while signal_level is above 0. Each
  // component is drawn from -signal_level to signal_level by a hash of the sample number, so
  // a run longer than a case never repeats its signal.
  int signal_level = 0;
  int unsigned signal_seed = 0;

  function automatic int white_part(int index, int part);
    int unsigned h = signal_seed ^ (index * 32'h9E37_79B1) ^ (part * 32'h85EB_CA77) ^
                     (BAND * 32'h27D4_EB2F);
    h ^= h >> 16;
    h *= 32'h7FEB_352D;
    h ^= h >> 15;
    h *= 32'h846C_A68B;
    h ^= h >> 16;
    return int'(h % (2 * signal_level + 1)) - signal_level;
  endfunction

  // Band-limited carrier: the white signal through a low-pass filter whose taps carry 14
  // fraction bits, used while carrier_length is above 0
  localparam int CARRIER_MAX = 65;
  int carrier_length = 0;
  int carrier_tap[CARRIER_MAX];

  function automatic int carrier_part(int index, int part);
    longint acc = 0;
    for (int j = 0; j < carrier_length; j++)
      acc += longint'(carrier_tap[j]) * white_part(index - j, part);
    return int'(saturate((acc + 8192) >>> 14, 12));
  endfunction

  // Read one case from tests/cases or the folder that +cases= gives
  task automatic load_case(string name);
    string folder;
    string path;
    int handle;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    foreach (params[i])
      params[i] = '0;

    // Mark every word unread, as bit 24, to find a short file
    foreach (signal_mem[i])
      signal_mem[i] = 25'h100_0000;
    foreach (expect_mem[i])
      expect_mem[i] = 25'h100_0000;
    case_name = name;
    path = {folder, "/", name, "_p.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("band %0d: case file %s is missing", BAND, path));
      nsamples = 0;
      return;
    end
    $fclose(handle);
    $readmemh(path, params);
    $readmemh({folder, "/", name, "_s.hex"}, signal_mem);
    $readmemh({folder, "/", name, "_x.hex"}, expect_mem);
    nsamples = int'(params[P_NSAMPLES]);
    if (nsamples < 1 || nsamples > MAX_SAMPLES) begin
      fail($sformatf("band %0d: case %s has %0d samples", BAND, name, nsamples));
      nsamples = 0;
    end else if (signal_mem[nsamples - 1][24] !== 1'b0 || expect_mem[nsamples - 1][24] !== 1'b0)
      fail($sformatf("band %0d: case %s is shorter than its %0d samples", BAND, name, nsamples));
    chan_delay = int'(params[P_CHAN_DELAY]);
    for (int j = 0; j < 4; j++) begin
      tap_i[j] = sext16(params[P_CHAN_TAPS + j][31:16]);
      tap_q[j] = sext16(params[P_CHAN_TAPS + j][15:0]);
    end
    $display("%0.1f ns: band %0d loads case %s, %0d samples", $realtime, BAND, name, nsamples);
  endtask

  // Load cases on request
  string load_name = "";
  bit load_request = 0;

  initial
    forever begin
      wait (load_request);
      load_case(load_name);
      load_request = 0;
    end

  // Begin a new run of the case at a reset release, clock return or restart. A cold start
  // replays the case from sample 0, so its file is compared too; a warm start goes on from the
  // coefficients and base bit that the band held when it stopped.
  task automatic start(int new_mode, bit cold);
    count = 0;
    start_edge = cycle + 1;
    offers_since_start = 0;
    starting = 1;
    running = 0;
    tx_forbidden = 0;
    armed = 1;
    mode = new_mode;
    last_start_cold = cold;
    if (mode == CHECK_EXACT && !cold && !reference_known)
      fail($sformatf("band %0d: warm start with coefficients that the reference does not know",
                     BAND));
    reference.configure(params);
    if (ckpt_log2_override >= 0)
      reference.ckpt_log2 = ckpt_log2_override;
    reference.start(cold);
    if (cold)
      reference_known = 1;
    vector_check = cold && ckpt_log2_override < 0 && signal_level == 0;
  endtask

  // Apply an unmute command to sample n since the start
  task automatic unmute_at(int n);
    reference.unmute_at = n;
  endtask

  // Allow dropped samples from now on, as a stop or reset follows
  task automatic expect_stop();
    running = 0;
    starting = 0;
  endtask

  // No transmitted sample may appear until the next start
  task automatic forbid_tx();
    running = 0;
    starting = 0;
    tx_forbidden = 1;
  endtask

  function automatic logic [23:0] received_word(int index);
    logic [23:0] desired;
    longint acc_i = 0;
    longint acc_q = 0;
    longint r_i;
    longint r_q;
    desired = (nsamples > 0) ? signal_mem[index % nsamples][23:0] : '0;
    if (signal_level > 0)
      desired = {12'(white_part(index, 0)), 12'(white_part(index, 1))};
    if (signal_level > 0 && carrier_length > 0)
      desired = {12'(carrier_part(index, 0)), 12'(carrier_part(index, 1))};

    // Add the leakage of earlier transmitted samples
    for (int j = 0; j < 4; j++) begin
      int k = index - chan_delay - j;
      if (k >= 0) begin
        longint x_i = sext12(tx_log[k % LOG_SIZE][23:12]);
        longint x_q = sext12(tx_log[k % LOG_SIZE][11:0]);
        acc_i += tap_i[j] * x_i - tap_q[j] * x_q;
        acc_q += tap_i[j] * x_q + tap_q[j] * x_i;
      end
    end
    r_i = saturate(sext12(desired[23:12]) + ((acc_i + 8192) >>> 14), 12);
    r_q = saturate(sext12(desired[11:0]) + ((acc_q + 8192) >>> 14), 12);
    return {12'(r_i), 12'(r_q)};
  endfunction

  initial begin
    rx_valid = 0;
    rx_i = '0;
    rx_q = '0;
  end

  // Drive received samples 1.5 ns after the band edge
  always @(posedge clk) begin
    cycle++;
    #1.5;
    if (cycle >= next_offer) begin
      offer_word = received_word(count);
      rx_valid = 1;
      rx_i = offer_word[23:12];
      rx_q = offer_word[11:0];
      offer_pending = 1;
      offer_edge = cycle + 1;
      offers_since_start++;
      next_offer = cycle + spacing_min + int'(noise() % (spacing_max - spacing_min + 1));
      if (starting && offers_since_start > 64) begin
        fail($sformatf("band %0d: no transmitted sample within 64 samples of its start", BAND));
        starting = 0;
      end
    end else begin
      rx_valid = 0;
      rx_i = 12'(noise());
      rx_q = 12'(noise());
    end
  end

  // Take transmitted samples at the falling edge
  always @(negedge clk) begin
    int edge_now;
    edge_now = cycle + 1;
    if (armed) begin
      if ($isunknown(tx_valid))
        fail($sformatf("band %0d: tx_valid is unknown", BAND));
      else if (tx_valid)
        take_sample(edge_now);
      else begin
        if (tx_i !== '0 || tx_q !== '0)
          fail($sformatf("band %0d: tx data %h %h while tx_valid is low", BAND, tx_i, tx_q));
        if (offer_pending && edge_now - offer_edge > LATENCY + 2) begin
          offer_pending = 0;
          if (running)
            fail($sformatf("band %0d: received sample %0d of %s was dropped", BAND, count,
                           case_name));
        end
      end
    end
  end

  task automatic take_sample(int edge_now);
    logic [23:0] word;
    logic [23:0] expected;
    int latency;
    bit matched;
    bit checked;
    word = {tx_i, tx_q};
    if (rst_n !== 1'b1)
      fail($sformatf("band %0d: tx_valid high during the port reset", BAND));
    if (tx_forbidden)
      fail($sformatf("band %0d: transmitted while stopped", BAND));
    if (!offer_pending) begin
      fail($sformatf("band %0d: transmitted sample with no received sample", BAND));
      return;
    end

    // Let a sample taken before a restart command leave unchecked
    if (offer_edge <= start_edge && !tx_forbidden) begin
      offer_pending = 0;
      return;
    end
    latency = edge_now - offer_edge;
    if (latency > max_latency)
      max_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("band %0d: receive to transmit latency %0d cycles, not %0d", BAND,
                     latency, LATENCY));
    offer_pending = 0;
    if ($isunknown(word))
      fail($sformatf("band %0d: sample %0d is unknown", BAND, count));

    // Compare with the reference, with the case file from a cold start, or with the loop gain
    expected = reference.step(offer_word);
    matched = 0;
    checked = mode != CHECK_NONE;
    if (mode == CHECK_EXACT) begin
      if (vector_check && count < nsamples && expect_mem[count][23:0] !== expected)
        fail($sformatf("band %0d: bench reference gives %h for case %s sample %0d, the file %h",
                       BAND, expected, case_name, count, expect_mem[count][23:0]));
      exact_total++;
      matched = word === expected;
      if (!matched) begin
        mismatches++;
        fail($sformatf("band %0d: case %s sample %0d after a %s start is %h, the model gives %h",
                       BAND, case_name, count, last_start_cold ? "cold" : "warm", word,
                       expected));
        mode = CHECK_NONE;
        reference_known = 0;
      end
    end else if (mode == CHECK_PASS) begin
      reference_known = 0;
      expected = {apply_gain(offer_word[23:12], pass_gain),
                  apply_gain(offer_word[11:0], pass_gain)};
      matched = !mute_required && word === expected;
      for (int a = 0; a < 2; a++)
        if (!matched && !mute_required && pass_alt[a] >= 0)
          matched = word === {apply_gain(offer_word[23:12], pass_alt[a]),
                              apply_gain(offer_word[11:0], pass_alt[a])};
      if (!matched && (mute_allowed || mute_required))
        matched = word === '0;
      pass_total++;
      if (mute_allowed || pass_alt[0] >= 0 || pass_alt[1] >= 0)
        loose_total++;
      if (!matched)
        fail($sformatf("band %0d: sample %0d is %h, gain %0d gives %h%s", BAND, count, word,
                       pass_gain, expected, mute_required ? " and a mute 0" : ""));
    end else begin
      reference_known = 0;
      unchecked_total++;
    end

    tx_log[count % LOG_SIZE] = word;
    rx_log[count % LOG_SIZE] = offer_word;

    // Count the start-up to the first sample that is valid and, where checked, exact
    if (starting && (matched || !checked)) begin
      starting = 0;
      running = 1;
      last_restart = offers_since_start;
      if (offers_since_start > max_restart)
        max_restart = offers_since_start;
      $display("%0.1f ns: band %0d transmits, %0d samples after its %s start", $realtime, BAND,
               offers_since_start, last_start_cold ? "cold" : "warm");
    end else if (running && count > 0) begin
      if (edge_now - last_tx_edge > max_interval)
        max_interval = edge_now - last_tx_edge;
    end
    last_tx_edge = edge_now;
    count++;
  endtask

  // Find the sample from first to last at which the first words of a capture start
  function automatic int find_capture_start(logic [31:0] words[512], int length, int first,
                                            int last);
    for (int n0 = first; n0 <= last && n0 + length <= count; n0++) begin
      bit same = 1;
      for (int c = 0; c < length && same; c++) begin
        logic [23:0] x = tx_log[(n0 + c) % LOG_SIZE];
        if (words[c] !== {16'(sext12(x[23:12])), 16'(sext12(x[11:0]))})
          same = 0;
      end
      if (same)
        return n0;
    end
    return -1;
  endfunction

  // Find the start of a capture in the samples since the last start
  function automatic int find_capture(logic [31:0] words[512], int first);
    for (int n0 = (first < 0 ? 0 : first); n0 + 384 <= count; n0++) begin
      bit same = 1;
      if (count - n0 > LOG_SIZE)
        continue;
      for (int c = 0; c < 384 && same; c++) begin
        logic [23:0] x = tx_log[(n0 + c) % LOG_SIZE];
        if (words[c] !== {16'(sext12(x[23:12])), 16'(sext12(x[11:0]))})
          same = 0;
      end
      for (int c = 256; c < 384 && same; c++) begin
        logic [23:0] r = rx_log[(n0 + c) % LOG_SIZE];
        if (words[128 + c] !== {16'(sext12(r[23:12])), 16'(sext12(r[11:0]))})
          same = 0;
      end
      if (same)
        return n0;
    end
    return -1;
  endfunction

endmodule
