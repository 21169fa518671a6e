// Coefficient write skip check

module write_skip_check #(
  parameter int ADDR_BITS = 6
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 stage_valid,
  input logic                 coef_clearing,
  input logic [ADDR_BITS-1:0] stage_addr,
  input logic [15:0]          new_i,
  input logic [15:0]          new_q,
  input logic                 write_en,
  input logic [ADDR_BITS-1:0] write_addr,
  input logic [31:0]          write_data
);

  logic [31:0]          held [2**ADDR_BITS];
  logic                 update_due;
  logic [ADDR_BITS-1:0] update_addr;
  logic [31:0]          update_word;
  int                   writes;
  int                   skips;
  int                   failures;

  // Start with every word unknown
  initial begin
    foreach (held[word]) begin
      held[word] = 'x;
    end
    update_due = 1'b0;
    writes     = 0;
    skips      = 0;
    failures   = 0;
  end

  // Keep a copy of every write that the port makes
  always @(posedge clk) begin
    if (rst_n && write_en) begin
      held[write_addr] <= write_data;
      writes <= writes + 1;
    end
  end

  // Check that an update is written as computed, or that the word it leaves
  // out is held already
  always @(posedge clk) begin
    if (rst_n && update_due && write_en && {write_addr, write_data} !== {update_addr, update_word}) begin
      failures <= failures + 1;
      $error("write_skip: FAIL %m: wrote %h to word %0d for an update of %h to word %0d",
             write_data, write_addr, update_word, update_addr);
    end
    if (rst_n && update_due && !write_en) begin
      skips <= skips + 1;
      if (held[update_addr] !== update_word) begin
        failures <= failures + 1;
        $error("write_skip: FAIL %m: skipped the write of %h to word %0d, which holds %h",
               update_word, update_addr, held[update_addr]);
      end
    end
    update_due  <= rst_n && stage_valid && !coef_clearing;
    update_addr <= stage_addr;
    update_word <= {new_i, new_q};
  end

  // Drop an update that the band's reset cuts off
  always @(negedge rst_n) begin
    update_due <= 1'b0;
  end

  final begin
    $display("write_skip: %m writes %0d skipped %0d failed %0d", writes, skips, failures);
  end

endmodule

bind lms_update write_skip_check #(
  .ADDR_BITS (COEF_BITS)
) u_write_skip_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .stage_valid   (stage_valid),
  .coef_clearing (coef_clearing),
  .stage_addr    (stage_addr),
  .new_i         (new_i),
  .new_q         (new_q),
  .write_en      (write_en),
  .write_addr    (write_addr),
  .write_data    (write_data)
);
