// Clock roots, egress divider and reset synchronisers
//
// The egress clock is clk_core divided by two in one flop, and that clock is
// also forwarded to the eg_clk pad, so data and clock leave from one source.
// Test mode puts clk_core on every clock root and bypasses every reset
// synchroniser. The ingress domain is held in reset by rst_n or by the SPI
// ingress hold, which clears the core side of its FIFOs synchronously.
module skagit_clkrst (
  input  logic clk_core,
  input  logic ing_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ingress_hold,
  output logic clk,
  output logic clk_ing,
  output logic clk_eg,
  output logic eg_clk_out,
  output logic eg_phase,
  output logic core_rst_n,
  output logic ing_rst_n,
  output logic eg_rst_n,
  output logic ingress_ready
);

  logic divide_q;
  logic eg_clk_div;
  logic ingress_rst_n;
  logic ing_out_of_reset;

  assign clk = clk_core;

  // Egress divider
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= ~divide_q;
    end
  end

  skagit_clock_buf u_eg_clk_div (
    .clk_in(divide_q),
    .clk_out(eg_clk_div)
  );

  // The divider rises at the end of every cycle in which it is low
  assign eg_phase = ~divide_q;

  // Clock roots
  skagit_clock_mux u_clk_ing_mux (
    .clk0(ing_clk),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_ing)
  );

  skagit_clock_mux u_clk_eg_mux (
    .clk0(eg_clk_div),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(clk_eg)
  );

  assign eg_clk_out = clk_eg;

  // Reset synchronisers
  skagit_reset_sync u_core_rst (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  skagit_reset_sync u_eg_rst (
    .clk(clk_eg),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(eg_rst_n)
  );

  // The hold comes from a scanned register, so test mode masks it to keep
  // the ingress resets under the control of the rst_n pad during scan.
  assign ingress_rst_n = rst_n & ~(ingress_hold & ~test_mode);

  skagit_reset_sync u_ing_rst (
    .clk(clk_ing),
    .rst_n(ingress_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ing_rst_n)
  );

  // Ingress seen out of reset by the core
  skagit_sync u_ing_ready_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(ing_rst_n),
    .q(ing_out_of_reset)
  );

  assign ingress_ready = ing_out_of_reset & ~ingress_hold;

endmodule
