// Reset synchroniser: asynchronous assert, two-flop release, bypassed in test mode
module skagit_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  skagit_clock_mux u_bypass (
    .clk0(stage2),
    .clk1(rst_n),
    .select(test_mode),
    .clk_out(rst_sync_n)
  );

endmodule
