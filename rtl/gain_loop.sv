// Gain loop and front-end outputs, core clock domain

module gain_loop (
  input  logic        clk_core,
  input  logic        rst_n,          // core reset caught on clk_core
  input  logic        front_rst_n,    // synchronized core reset, for the front-end outputs
  input  logic        scan_en,

  // per band settings, 8 bits per band unless stated
  input  logic [1:0]  auto_mode,
  input  logic [15:0] manual_gain,
  input  logic [15:0] margin,
  input  logic [15:0] gain_min,
  input  logic [15:0] gain_max,
  input  logic [15:0] gain_step,

  // estimates
  input  logic [19:0] est_iso,
  input  logic [1:0]  est_update,     // pulse on each confirmed estimate

  // gain codes in use
  output logic [15:0] gain_code,
  output logic [1:0]  gain_update,    // one-cycle pulse when a code changes

  // front end
  input  logic [1:0]  band_mute,      // from the supervisors
  output logic [1:0]  mute_status,    // fe_mute as the core and the register file see it
  output logic [7:0]  fe_gain0,
  output logic [7:0]  fe_gain1,
  output logic [1:0]  fe_mute
);

  // Clamp to the limits, gain_min winning when they cross
  function automatic logic [7:0] clamp_code(input logic signed [11:0] value,
                                            input logic [7:0] low,
                                            input logic [7:0] high);
    logic signed [11:0] lowered;
    lowered = (value > $signed({4'd0, high})) ? $signed({4'd0, high}) : value;
    return (lowered < $signed({4'd0, low})) ? low : lowered[7:0];
  endfunction

  // Move toward the target by at most the step
  function automatic logic [7:0] step_toward(input logic [7:0] code,
                                             input logic [7:0] target,
                                             input logic [7:0] step);
    logic [8:0] up;
    logic [8:0] down;
    up   = {1'b0, code} + {1'b0, step};
    down = {1'b0, code} - {1'b0, step};
    if (target > code) begin
      return (up >= {1'b0, target}) ? target : up[7:0];
    end
    return (down[8] || down[7:0] <= target) ? target : down[7:0];
  endfunction

  // Load gain_min into the codes on every edge while in_reset is set,
  // because a reset value can't follow a register setting. The first cycle
  // after the reset then loads the manual code in either mode, beside the
  // compare below so that the restart stays off its path.
  logic in_reset;
  logic in_reset_delayed;
  logic restart;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_reset         <= 1'b1;
      in_reset_delayed <= 1'b1;
    end else begin
      in_reset         <= 1'b0;
      in_reset_delayed <= in_reset;
    end
  end

  assign restart = in_reset_delayed && !in_reset;

  // The front-end codes have registers of their own, which load gain_min
  // from the first core edge of a core reset. The codes that the bands and
  // the register file read follow the caught reset above.
  logic        front_in_reset;
  logic [15:0] front_code;

  always_ff @(posedge clk_core or negedge front_rst_n) begin
    if (!front_rst_n) begin
      front_in_reset <= 1'b1;
    end else begin
      front_in_reset <= 1'b0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_band
    logic [7:0]         manual;
    logic [7:0]         low;
    logic [7:0]         high;
    logic [7:0]         step;
    logic [7:0]         band_margin;
    logic [9:0]         iso;
    logic [2:0]         update_delay;
    logic signed [11:0] raw_target;
    logic [7:0]         target;
    logic [7:0]         stepped;
    logic [7:0]         code;
    logic signed [11:0] clamp_in;
    logic [7:0]         code_next;
    logic [7:0]         restart_code;
    logic [7:0]         code_load;
    logic [7:0]         front;

    assign manual      = manual_gain[8*b +: 8];
    assign low         = gain_min[8*b +: 8];
    assign high        = gain_max[8*b +: 8];
    assign step        = gain_step[8*b +: 8];
    assign band_margin = margin[8*b +: 8];
    assign iso         = est_iso[10*b +: 10];

    // Gate each stage on the step of the estimate that it carries
    // Each stage loads on the edge before the next one reads it, and the code
    // reads stepped only under update_delay[2], so a value held between
    // estimates is never read.
    logic clk_raw_target;
    logic clk_target;
    logic clk_stepped;

    clock_gate u_gate_raw_target (
      .clk         (clk_core),
      .enable      (est_update[b]),
      .test_enable (scan_en),
      .gated_clk   (clk_raw_target)
    );

    clock_gate u_gate_target (
      .clk         (clk_core),
      .enable      (update_delay[0]),
      .test_enable (scan_en),
      .gated_clk   (clk_target)
    );

    clock_gate u_gate_stepped (
      .clk         (clk_core),
      .enable      (update_delay[1]),
      .test_enable (scan_en),
      .gated_clk   (clk_stepped)
    );

    // Target a margin below the isolation, one stage per operation
    always_ff @(posedge clk_raw_target) begin
      raw_target <= 12'sd128 + $signed({2'd0, iso}) - $signed({4'd0, band_margin});
    end

    always_ff @(posedge clk_target) begin
      target <= clamp_code(raw_target, low, high);
    end

    always_ff @(posedge clk_stepped) begin
      stepped <= step_toward(code, target, step);
    end

    // Apply an estimate once its step has passed the stages above
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        update_delay <= '0;
      end else begin
        update_delay <= {update_delay[1:0], est_update[b]};
      end
    end

    // Select the code: manual, stepped on an estimate, or held
    always_comb begin
      if (!auto_mode[b]) begin
        clamp_in = $signed({4'd0, manual});
      end else if (update_delay[2]) begin
        clamp_in = $signed({4'd0, stepped});
      end else begin
        clamp_in = $signed({4'd0, code});
      end
      code_next = clamp_code(clamp_in, low, high);
    end

    assign restart_code = clamp_code($signed({4'd0, manual}), low, high);

    always_comb begin
      if (in_reset) begin
        code_load = low;
      end else if (restart) begin
        code_load = restart_code;
      end else begin
        code_load = code_next;
      end
    end

    always_ff @(posedge clk_core) begin
      code <= code_load;
    end

    always_ff @(posedge clk_core) begin
      front <= front_in_reset ? low : code_load;
    end

    assign front_code[8*b +: 8] = front;

    // Report a change, and every code once after a core reset
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        gain_update[b] <= 1'b0;
      end else begin
        gain_update[b] <= !in_reset && (restart || code_next != code);
      end
    end

    assign gain_code[8*b +: 8] = code;
  end

  assign fe_gain0 = front_code[7:0];
  assign fe_gain1 = front_code[15:8];

  // Mute both bands at the front end at once when the core reset asserts
  always_ff @(posedge clk_core or negedge front_rst_n) begin
    if (!front_rst_n) begin
      fe_mute <= 2'b11;
    end else begin
      fe_mute <= band_mute;
    end
  end

  // Keep a copy of the mute on the caught reset for the correlator and the
  // status register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mute_status <= 2'b11;
    end else begin
      mute_status <= band_mute;
    end
  end

endmodule
