// Clock-gate coverage input with too few gated flops: 4 of 10 behind a gate
module gating_bad (clk, test_mode, scan_en, enable, d, q);
  input clk;
  input test_mode;
  input scan_en;
  input enable;
  input [9:0] d;
  output [9:0] q;

  wire clk_buf;
  wire clk_root;
  wire gclk;
  wire gclk_buf;

  // Gated group: a gate behind the test-mode mux, then a buffer
  sg13g2_buf_4 u_clk_buf (.A(clk), .X(clk_buf));
  sg13g2_mux2_2 u_clk_mux (.A0(clk_buf), .A1(clk), .S(test_mode), .X(clk_root));
  sg13g2_slgcp_1 u_gate (.CLK(clk_root), .GATE(enable), .SCE(scan_en), .GCLK(gclk));
  sg13g2_buf_2 u_gclk_buf (.A(gclk), .X(gclk_buf));
  sg13g2_dfrbpq_1 u_gated0 (.CLK(gclk), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 u_gated1 (.CLK(gclk), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_dfrbpq_1 u_gated2 (.CLK(gclk_buf), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_dfrbpq_1 u_gated3 (.CLK(gclk_buf), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));

  // Ungated group: straight from the clock root
  sg13g2_dfrbpq_1 u_plain0 (.CLK(clk_root), .D(d[4]), .RESET_B(1'b1), .Q(q[4]));
  sg13g2_dfrbpq_1 u_plain1 (.CLK(clk_root), .D(d[5]), .RESET_B(1'b1), .Q(q[5]));
  sg13g2_dfrbpq_1 u_plain2 (.CLK(clk_buf), .D(d[6]), .RESET_B(1'b1), .Q(q[6]));
  sg13g2_dfrbpq_1 u_plain3 (.CLK(clk_buf), .D(d[7]), .RESET_B(1'b1), .Q(q[7]));
  sg13g2_dfrbpq_1 u_sync_stage1 (.CLK(clk), .D(d[8]), .RESET_B(1'b1), .Q(q[8]));
  sg13g2_dfrbpq_1 u_divide_q (.CLK(clk), .D(d[9]), .RESET_B(1'b1), .Q(q[9]));
endmodule
