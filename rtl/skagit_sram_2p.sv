// Two-port 256x32 SRAM wrapper: port A writes, port B reads, read capture at the pins
//
// As in the single-port wrapper, every input must come from a register. The
// March controller writes through port A and reads through port B, so both
// ports' paths are tested. The macro and the capture registers are clocked
// only in a cycle with an access, or with read data to capture or to clear.
module skagit_sram_2p (
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic chip_idle,
  input  logic write_men,
  input  logic [7:0] write_addr,
  input  logic [31:0] write_data,
  input  logic read_men,
  input  logic [7:0] read_addr,
  output logic [31:0] dout_q,
  input  skagit_pkg::bist_req_t bist,
  output logic bist_mismatch
);

  logic macro_a_men;
  logic macro_b_men;
  logic macro_a_bist_men;
  logic macro_b_bist_men;
  logic [31:0] unused_a_dout;
  logic [31:0] macro_dout;
  logic read_q;
  logic bist_en_q;
  logic gclk;

  assign macro_a_men = write_men & ~test_mode;
  assign macro_b_men = read_men & ~test_mode;
  assign macro_a_bist_men = bist.men & bist.wen & ~test_mode;
  assign macro_b_bist_men = bist.men & bist.ren & ~test_mode;

  // The macro acts only on an edge with an enable high; read_q changes only
  // after such an edge or to clear, and dout_q loads only with read_q. The
  // datasheet switches BIST_EN with both enables low in the cycles before and
  // after, so the macro also gets the edge that ends the cycle of each change.
  skagit_cg u_cg (
    .clk(clk),
    .enable(macro_a_men | macro_b_men | macro_a_bist_men | macro_b_bist_men | read_q | (bist.en != bist_en_q)),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (bist.en != bist_en_q) begin
      bist_en_q <= bist.en;
    end
  end

  always_ff @(posedge gclk) begin
    if (((macro_b_men & ~bist.en) | (macro_b_bist_men & bist.en)) != read_q) begin
      read_q <= (macro_b_men & ~bist.en) | (macro_b_bist_men & bist.en);
    end
  end

  always_ff @(posedge gclk) begin
    if (read_q) begin
      dout_q <= macro_dout;
    end
  end

  assign bist_mismatch = bist.check & (dout_q != {32{bist.expect_value}});

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(gclk), .A_MEN(macro_a_men), .A_WEN(1'b1), .A_REN(1'b0),
    .A_ADDR(write_addr), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(unused_a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(gclk), .A_BIST_EN(bist.en), .A_BIST_MEN(macro_a_bist_men),
    .A_BIST_WEN(1'b1), .A_BIST_REN(1'b0), .A_BIST_ADDR(bist.addr[7:0]),
    .A_BIST_DIN({32{bist.data}}), .A_BIST_BM({32{1'b1}}),
    .B_CLK(gclk), .B_MEN(macro_b_men), .B_WEN(1'b0), .B_REN(1'b1),
    .B_ADDR(read_addr), .B_DIN(32'h0), .B_DLY(1'b1), .B_DOUT(macro_dout),
    .B_BM(32'h0),
    .B_BIST_CLK(gclk), .B_BIST_EN(bist.en), .B_BIST_MEN(macro_b_bist_men),
    .B_BIST_WEN(1'b0), .B_BIST_REN(1'b1), .B_BIST_ADDR(bist.addr[7:0]),
    .B_BIST_DIN(32'h0), .B_BIST_BM(32'h0)
  );

  always_ff @(posedge clk) begin
    if (chip_idle) begin
      assert (!macro_a_men && !macro_b_men && !macro_a_bist_men && !macro_b_bist_men)
        else $error("SRAM enabled while the chip is idle");
    end
  end

endmodule
