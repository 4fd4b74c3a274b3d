// Four-state reset check: no control output of the chip is X or Z after reset
`timescale 1ns/1ps
module xcheck_tb;

  localparam realtime CORE_PERIOD = 9.765625;
  localparam realtime ING_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 2000;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic ing_clk = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_sof = 1'b0;
  logic [15:0] ing_data = '0;
  wire ing_xoff;
  wire eg_clk;
  wire eg_valid;
  wire eg_sos;
  wire [15:0] eg_data;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  wire tdo;

  skagit_chip dut (
    .clk_core(clk_core), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .ing_clk(ing_clk), .ing_valid(ing_valid), .ing_sof(ing_sof), .ing_data(ing_data),
    .ing_xoff(ing_xoff),
    .eg_clk(eg_clk), .eg_valid(eg_valid), .eg_sos(eg_sos), .eg_data(eg_data),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(irq_n),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo)
  );

  // Clocks, free-running and asynchronous to each other
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(3.3);
    forever #(ING_PERIOD / 2.0) ing_clk = ~ing_clk;
  end

  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Control outputs, packed so that one reduction finds any X or Z bit
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"ing_xoff", "eg_clk", "eg_valid", "eg_sos", "eg_data", "spi_miso", "irq_n", "tdo"};
  logic [OUTPUTS-1:0] unknown;
  int first_cycle [OUTPUTS];
  int count [OUTPUTS];

  // Icarus returns 1 from $isunknown on a known concatenation, so the
  // reduction XOR is compared with 1'bx instead.
  always_comb begin
    unknown[0] = (^ing_xoff) === 1'bx;
    unknown[1] = (^eg_clk) === 1'bx;
    unknown[2] = (^eg_valid) === 1'bx;
    unknown[3] = (^eg_sos) === 1'bx;
    unknown[4] = (^eg_data) === 1'bx;
    unknown[5] = (^spi_miso) === 1'bx;
    unknown[6] = (^irq_n) === 1'bx;
    unknown[7] = (^tdo) === 1'bx;
  end

  bit checking = 0;
  int cycle = 0;
  int eg_clk_edges = 0;

  // The divider must run, or the egress outputs are checked only at rest
  always @(posedge eg_clk) begin
    if (checking) eg_clk_edges++;
  end

  // Sampled on both clk_core edges, which also covers eg_clk and its data
  always @(clk_core) begin
    if (checking) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (count[i] == 0) first_cycle[i] = cycle;
          count[i]++;
        end
      end
    end
  end

  // The TDO register changes on the falling edge of tck
  always @(negedge tck) begin
    if (checking && unknown[7]) begin
      if (count[7] == 0) first_cycle[7] = cycle;
      count[7]++;
    end
  end

  initial begin
    bit skip_reset;
    int failed;
    string note;

    skip_reset = $test$plusargs("no_reset");
    for (int i = 0; i < OUTPUTS; i++) begin
      first_cycle[i] = -1;
      count[i] = 0;
    end

    // Power-on: both resets high for a few cycles, low with the clocks
    // running, then released. The TAP leaves Test-Logic-Reset after release.
    repeat (3) @(posedge clk_core);
    #(0.7);
    if (!skip_reset) begin
      rst_n = 1'b0;
    end
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(0.7);
    rst_n = 1'b1;
    trst_n = 1'b1;
    checking = 1;
    fork
      begin
        @(negedge tck);
        tms = 1'b0;
      end
    join_none
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk_core);
    end
    checking = 0;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (count[i] != 0) begin
        failed++;
        $display("XCHECK unknown %s: %0d samples, first in cycle %0d after release", names[i], count[i], first_cycle[i]);
      end else begin
        $display("XCHECK known   %s", names[i]);
      end
    end
    note = skip_reset ? ", rst_n never asserted" : "";
    $display("XCHECK %0d outputs checked over %0d clk_core cycles from the release, %0d eg_clk edges%s",
             OUTPUTS, CHECK_CYCLES, eg_clk_edges, note);
    if (eg_clk_edges < CHECK_CYCLES / 4) begin
      failed++;
      $display("XCHECK eg_clk did not run");
    end
    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d failures", failed);
    end
    $finish;
  end

endmodule
