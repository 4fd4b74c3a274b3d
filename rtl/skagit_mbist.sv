// March C- controller for one memory group
//
// A rising edge of the synchronised START level raises a request, and the
// run begins once the datapath is drained. The controller then walks
// {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0) over every word,
// one access a cycle on all memories of the group in parallel, and compares
// each read two cycles later in the wrappers. BIST_EN rises one cycle before
// the first access and falls one cycle after the last, with MEN low around
// both changes.
module skagit_mbist
  import skagit_pkg::*;
#(
  parameter int NUM_MEMS = 4,
  parameter int ADDR_BITS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start_level,
  input  logic drained,
  output logic active,
  output bist_req_t req,
  input  logic [NUM_MEMS-1:0] mismatch,
  output logic done,
  output logic [NUM_MEMS-1:0] fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FINISHED = 3'd6;

  // Start request. Both stages reset to 1, so a reset never shows a rising edge.
  logic start_sync;
  logic start_q;
  logic pending;
  logic running;
  logic start;

  skagit_sync #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_level),
    .q(start_sync)
  );

  // The request registers change only with a new synchroniser value or a
  // pending request, and are clocked only then
  logic start_clk;

  skagit_cg u_start_cg (
    .clk(clk),
    .enable((start_sync != start_q) | pending),
    .scan_en(scan_en),
    .gclk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b1;
    end else begin
      if (start_sync != start_q) begin
        start_q <= start_sync;
      end
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (start_sync && !start_q) begin
      pending <= 1'b1;
    end
  end

  assign start = pending & drained & ~running;

  // Sequencer, clocked only while a run is requested or in progress
  logic run_clk;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic bist_data;
  logic [ADDR_BITS-1:0] address;
  logic [2:0] element;
  logic second;
  logic read_sampled;
  logic expect_sampled;
  logic check;
  logic expect_value;
  logic final_check;

  assign running = bist_en | check | final_check;

  skagit_cg u_run_cg (
    .clk(clk),
    .enable(pending | running),
    .scan_en(scan_en),
    .gclk(run_clk)
  );

  // Next access
  logic pair;
  logic down;
  logic address_done;
  logic last_address;
  logic [2:0] element_next;
  logic second_next;
  logic [ADDR_BITS-1:0] address_next;
  logic men_next;
  logic write_next;

  assign pair = element != 3'd0 && element != LAST_ELEMENT;
  assign down = element >= 3'd3;
  assign address_done = ~pair | second;
  assign last_address = address == {ADDR_BITS{~down}};

  always_comb begin
    element_next = element;
    second_next = second;
    address_next = address;
    if (start) begin
      element_next = 3'd0;
      second_next = 1'b0;
      address_next = '0;
    end else if (bist_men) begin
      second_next = pair & ~second;
      if (address_done && last_address) begin
        // The next element starts at its own first address
        element_next = element + 3'd1;
        address_next = {ADDR_BITS{element >= 3'd2}};
      end else if (address_done) begin
        address_next = down ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  assign men_next = bist_en & (element_next != FINISHED);
  assign write_next = element_next == 3'd0 || second_next;

  // Enables and compare pipeline. The last read is compared in the cycle
  // after BIST_EN has fallen, which marks the end of the run.
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      read_sampled <= 1'b0;
      check <= 1'b0;
      final_check <= 1'b0;
    end else begin
      bist_en <= start | bist_men | men_next;
      bist_men <= men_next;
      read_sampled <= bist_men & bist_ren;
      check <= read_sampled;
      final_check <= check & ~bist_en;
    end
  end

  // Access fields
  always_ff @(posedge run_clk) begin
    element <= element_next;
    second <= second_next;
    address <= address_next;
    bist_wen <= write_next;
    bist_ren <= ~write_next;
    bist_data <= element_next[0];
    expect_sampled <= ~element[0];
    expect_value <= expect_sampled;
  end

  // Results. FAIL settles at least one cycle before DONE rises, so a tck
  // capture that sees DONE also sees the final FAIL bits.
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      done <= done | final_check;
      fail <= fail | mismatch;
    end
  end

  assign active = bist_en;

  assign req.en = bist_en;
  assign req.men = bist_men;
  assign req.wen = bist_wen;
  assign req.ren = bist_ren;
  assign req.addr = 10'(address);
  assign req.data = bist_data;
  assign req.check = check;
  assign req.expect_value = expect_value;

endmodule
