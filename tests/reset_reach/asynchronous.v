module reach_top(clk_a, clk_b, rst_n, test_mode, d, q);
  input clk_a;
  input clk_b;
  input rst_n;
  input test_mode;
  input d;
  output q;
  wire high;
  wire \u_reset.stage1 ;
  wire \u_reset.stage2 ;
  wire rst_sync_n;
  wire status;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 \u_reset.stage1$_DFF_PN0_  (.CLK(clk_a), .D(high), .RESET_B(rst_n), .Q(\u_reset.stage1 ));
  sg13g2_dfrbpq_1 \u_reset.stage2$_DFF_PN0_  (.CLK(clk_a), .D(\u_reset.stage1 ), .RESET_B(rst_n), .Q(\u_reset.stage2 ));
  sg13g2_mux2_1 test_mux (.A0(\u_reset.stage2 ), .A1(rst_n), .S(test_mode), .X(rst_sync_n));
  sg13g2_dfrbpq_1 \status$_DFF_PN0_  (.CLK(clk_a), .D(d), .RESET_B(rst_sync_n), .Q(status));
  sg13g2_dfrbpq_1 \q$_DFF_P_  (.CLK(clk_b), .D(status), .RESET_B(high), .Q(q));
endmodule
