// Single-port SRAM wrapper: kit macro, read capture register at the pins, BIST port
//
// Every input must come from a register in the client, because the macro
// leaves less than 2 ns of the period after its clock-to-output. Read data
// appears on dout_q in the second cycle after the cycle that presents the
// request. Test mode holds both enables low so that scan never writes the
// array. The macro and the capture registers are clocked only in a cycle with
// an access, or with read data to capture or to clear, so that an idle
// memory takes no clock.
module skagit_sram_1p #(
  parameter int WORDS = 1024,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic chip_idle,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0] din,
  output logic [BITS-1:0] dout_q,
  input  skagit_pkg::bist_req_t bist,
  output logic bist_mismatch
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic macro_men;
  logic macro_bist_men;
  logic [BITS-1:0] macro_dout;
  logic read_q;
  logic bist_en_q;
  logic gclk;

  assign macro_men = men & ~test_mode;
  assign macro_bist_men = bist.men & ~test_mode;

  // The macro acts only on an edge with an enable high; read_q changes only
  // after such an edge or to clear, and dout_q loads only with read_q. The
  // datasheet switches BIST_EN with both enables low in the cycles before and
  // after, so the macro also gets the edge that ends the cycle of each change.
  skagit_cg u_cg (
    .clk(clk),
    .enable(macro_men | macro_bist_men | read_q | (bist.en != bist_en_q)),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (bist.en != bist_en_q) begin
      bist_en_q <= bist.en;
    end
  end

  // Capture only after a read
  always_ff @(posedge gclk) begin
    if (((macro_men & ren & ~bist.en) | (macro_bist_men & bist.ren & bist.en)) != read_q) begin
      read_q <= (macro_men & ren & ~bist.en) | (macro_bist_men & bist.ren & bist.en);
    end
  end

  always_ff @(posedge gclk) begin
    if (read_q) begin
      dout_q <= macro_dout;
    end
  end

  assign bist_mismatch = bist.check & (dout_q != {BITS{bist.expect_value}});

  generate
    if (WORDS == 1024 && BITS == 64) begin : g_1024x64
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK(gclk), .A_MEN(macro_men), .A_WEN(wen), .A_REN(ren),
        .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(gclk), .A_BIST_EN(bist.en), .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(bist.wen), .A_BIST_REN(bist.ren), .A_BIST_ADDR(bist.addr[ADDR_BITS-1:0]),
        .A_BIST_DIN({BITS{bist.data}}), .A_BIST_BM({BITS{1'b1}})
      );
    end else if (WORDS == 1024 && BITS == 16) begin : g_1024x16
      RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
        .A_CLK(gclk), .A_MEN(macro_men), .A_WEN(wen), .A_REN(ren),
        .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(gclk), .A_BIST_EN(bist.en), .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(bist.wen), .A_BIST_REN(bist.ren), .A_BIST_ADDR(bist.addr[ADDR_BITS-1:0]),
        .A_BIST_DIN({BITS{bist.data}}), .A_BIST_BM({BITS{1'b1}})
      );
    end else if (WORDS == 64 && BITS == 64) begin : g_64x64
      RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK(gclk), .A_MEN(macro_men), .A_WEN(wen), .A_REN(ren),
        .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(macro_dout),
        .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(gclk), .A_BIST_EN(bist.en), .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(bist.wen), .A_BIST_REN(bist.ren), .A_BIST_ADDR(bist.addr[ADDR_BITS-1:0]),
        .A_BIST_DIN({BITS{bist.data}}), .A_BIST_BM({BITS{1'b1}})
      );
    end
  endgenerate

  // No memory access while the chip is idle
  always_ff @(posedge clk) begin
    if (chip_idle) begin
      assert (!macro_men && !macro_bist_men)
        else $error("SRAM enabled while the chip is idle");
    end
  end

endmodule
