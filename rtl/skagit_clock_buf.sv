// Clock buffer cell, a fixed point for generated clocks
module skagit_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_buf (
    .X(clk_out),
    .A(clk_in)
  );

endmodule
