// Grant-to-header latency measured inside the chip, at both eg_clk_div phases
//
// The top-level bench derives the grant queue write from the pins. Here we
// watch the grant queue's write enable and the egress register directly, and
// check both the fixed ingress latency that the interface states (the write at
// the fifth clk_core edge after the grant FIFO write) and the nine-cycle limit.
`timescale 1ns/1ps
module latency_tb;

  localparam real CORE_PERIOD = 9.765625;
  localparam real ING_PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic ing_clk = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_sof = 1'b0;
  logic [15:0] ing_data = 16'h0000;
  logic ing_xoff;
  logic eg_clk;
  logic eg_valid;
  logic eg_sos;
  logic [15:0] eg_data;
  logic spi_miso;
  logic irq_n;
  logic tdo;

  skagit_chip dut (
    .clk_core(clk_core), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .ing_clk(ing_clk), .ing_valid(ing_valid), .ing_sof(ing_sof), .ing_data(ing_data),
    .ing_xoff(ing_xoff),
    .eg_clk(eg_clk), .eg_valid(eg_valid), .eg_sos(eg_sos), .eg_data(eg_data),
    .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso), .irq_n(irq_n),
    .tck(1'b0), .tms(1'b1), .tdi(1'b0), .trst_n(1'b0), .tdo(tdo)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(ING_PERIOD / 2.0) ing_clk = ~ing_clk;
  end

  // Core edge counter and the edges of interest. At each edge the registers
  // still show the values that the edge samples.
  int core_edge = 0;
  int write_edge = -1;
  int header_edge = -1;
  real fifo_write_time = -1.0;

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (dut.u_frag.u_grantq.write_men && write_edge < 0) begin
      write_edge = core_edge;
    end
    if (dut.core_eg_sos && write_edge >= 0 && header_edge < 0) begin
      header_edge = core_edge - 1;
    end
  end

  int limit = 9;
  int errors = 0;
  int worst = 0;
  int phases_seen[2];

  // One grant message, and the time of the ing_clk edge that writes the grant FIFO
  task automatic send_grant(input int flow, input int bytes);
    @(posedge ing_clk);
    #1.0;
    ing_valid = 1'b1;
    ing_sof = 1'b1;
    ing_data = {4'h2, 4'h0, 8'(flow)};
    @(posedge ing_clk);
    #1.0;
    ing_sof = 1'b0;
    ing_data = 16'(bytes);
    @(posedge ing_clk);
    #1.0;
    ing_valid = 1'b0;
    @(posedge ing_clk);
    fifo_write_time = $realtime;
  endtask

  // Edge k of clk_core rises at (k - 0.5) periods, so this is the count of
  // edges after a time, up to and including edge_index
  function automatic int edges_after(input real start, input int edge_index);
    int first;
    first = int'($floor(start / CORE_PERIOD + 0.5)) + 1;
    return edge_index - first + 1;
  endfunction

  task automatic measure(input int flow, input real delay_ns);
    int ingress;
    int latency;
    int phase;
    write_edge = -1;
    header_edge = -1;
    #(delay_ns);
    send_grant(flow, 16);
    wait (header_edge >= 0);
    $display("flow %0d: grant queue write at edge %0d, %0d edges after the FIFO write; first header beat %0d edges later",
             flow, write_edge, edges_after(fifo_write_time, write_edge), header_edge - write_edge);
    ingress = edges_after(fifo_write_time, write_edge);
    latency = header_edge - write_edge;
    phase = latency % 2;
    phases_seen[phase]++;
    if (latency > worst) begin
      worst = latency;
    end
    if (ingress != 5) begin
      $display("LATENCY FAIL: grant queue written %0d clk_core edges after the grant FIFO write, expected 5", ingress);
      errors++;
    end
    if (latency > limit) begin
      $display("LATENCY FAIL: first header beat %0d edges after the grant queue write, limit %0d", latency, limit);
      errors++;
    end
    repeat (40) @(posedge clk_core);
  endtask

  // Two-state simulation starts every register at zero, so the reset
  // synchronisers must first come out of reset to give the core an edge
  initial begin
    void'($value$plusargs("limit=%d", limit));
    repeat (4) @(posedge clk_core);
    rst_n = 1'b0;
    repeat (5) @(posedge clk_core);
    rst_n = 1'b1;
    wait (!ing_xoff);
    repeat (10) @(posedge clk_core);
    for (int i = 0; i < 8; i++) begin
      measure(i, 1.3 * i);
    end
    $display("latency worst %0d edges, phases seen %0d and %0d", worst, phases_seen[0], phases_seen[1]);
    if (phases_seen[0] == 0 || phases_seen[1] == 0) begin
      $display("LATENCY FAIL: both eg_clk_div phases must be measured");
      errors++;
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
