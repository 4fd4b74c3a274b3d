// Scan shift through the four chains of the final netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int EXTRA = 200;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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
  logic trst_n = 1'b0;
  wire tdo;

  skagit_chip dut (.*);

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  int length [4];
  bit pattern [4][$];
  int checked [4];
  int errors [4];

  initial begin
    int cycles;
    for (int chain = 0; chain < 4; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
    end
    cycles = length[0];
    for (int chain = 1; chain < 4; chain++) begin
      if (length[chain] > cycles) cycles = length[chain];
    end
    cycles += EXTRA;

    // Bit n is driven before rising edge n and reaches the chain output
    // after edge n + length - 1.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < 4; chain++) begin
        pattern[chain].push_back(1'($urandom));
        ing_data[chain] = pattern[chain][edge_count - 1];
      end
      @(posedge clk_core);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < 4; chain++) begin
        if (edge_count >= length[chain]) begin
          checked[chain]++;
          if (eg_data[chain] !== pattern[chain][edge_count - length[chain]]) begin
            if (errors[chain] < 5) begin
              $display("chain %0d: edge %0d out %b, expected %b", chain, edge_count, eg_data[chain],
                pattern[chain][edge_count - length[chain]]);
            end
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < 4; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], checked[chain],
        errors[chain]);
    end
    if (errors[0] + errors[1] + errors[2] + errors[3] != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
