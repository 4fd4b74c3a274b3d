// Clock gate with scan test enable
module skagit_cg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .GCLK(gclk),
    .GATE(enable),
    .CLK(clk),
    .SCE(scan_en)
  );

endmodule
