// March C- runs of every memory group through the TAP and the IJTAG network
`timescale 1ns/1ps
module bist_tb;

  localparam realtime CORE_PERIOD = 9.765625;
  localparam realtime ING_PERIOD = 10.0;
  localparam realtime TCK_HALF = 50.0;
  localparam realtime SPI_HALF = 50.0;
  localparam realtime POLL_INTERVAL = 10_000.0;
  localparam int RESET_CYCLES = 20;

  localparam logic [3:0] IR_IJTAG = 4'b0100;
  localparam logic [31:0] IDCODE = 32'h05A61001;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam int STATUS_DRAINED = 1;
  localparam int STATUS_BIST_BUSY = 3;

  localparam int GROUPS = 4;
  int group_memories [GROUPS] = '{4, 2, 2, 1};
  int group_words [GROUPS] = '{1024, 1024, 64, 256};
  string memory_names [GROUPS][4] = '{
    '{"bank 0", "bank 1", "bank 2", "bank 3"},
    '{"link RAM", "free list", "", ""},
    '{"head context", "tail context", "", ""},
    '{"grant queue", "", "", ""}
  };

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

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(3.3);
    forever #(ING_PERIOD / 2.0) ing_clk = ~ing_clk;
  end

  // Stuck-at fault in one array bit, active with +fault. The include is
  // written for each netlist, because the array's path carries the macro's
  // instance name. It forces the bit at every falling edge of clk_core, so a
  // write cannot change it before the next read.
  bit fault_active = 0;

  `include "bist_fault.svh"

  int errors = 0;

  function automatic void error(input string message);
    errors++;
    $display("BIST ERROR %s", message);
  endfunction

  // TAP: one TCK cycle, TDO sampled before the rising edge
  task automatic tap_step(input bit mode, input bit data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #(TCK_HALF);
    data_out = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and back
  task automatic tap_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    logic data_out;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], data_out);
      captured[i] = data_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-DR and back, bit 0 first. Icarus crashes
  // on a bit select with a variable index as an output argument, so each bit
  // goes through data_out.
  task automatic tap_dr(input int length, input logic [63:0] bits_in, output logic [63:0] bits_out);
    logic unused;
    logic data_out;
    bits_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, bits_in[i], data_out);
      bits_out[i] = data_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // IJTAG scan with every SIB open. From TDO back to TDI the chain holds, for
  // group 3 down to 0: START, DONE, FAIL[0] upwards, then the SIB.
  task automatic ijtag_scan(input bit start_next, output logic [GROUPS-1:0] done,
                            output logic [4*GROUPS-1:0] fail, output logic [GROUPS-1:0] start_seen);
    logic [63:0] bits_in;
    logic [63:0] bits_out;
    int position;
    bits_in = '0;
    position = 0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      bits_in[position] = start_next;
      position += 2 + group_memories[g];
      bits_in[position] = 1'b1;
      position++;
    end
    tap_dr(position, bits_in, bits_out);
    position = 0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      start_seen[g] = bits_out[position];
      done[g] = bits_out[position + 1];
      for (int m = 0; m < 4; m++) begin
        fail[4 * g + m] = (m < group_memories[g]) ? bits_out[position + 2 + m] : 1'b0;
      end
      position += 2 + group_memories[g];
      if (bits_out[position] !== 1'b1) begin
        error($sformatf("SIB%0d captures %b, it was opened", g, bits_out[position]));
      end
      position++;
    end
  endtask

  // SPI, mode 0: R/W, 7-bit address, 16 data bits, most significant bit first
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] value,
                              output logic [15:0] result);
    logic [23:0] word;
    word = {read, address, value};
    result = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < 24; i++) begin
      spi_mosi = word[23 - i];
      #(SPI_HALF);
      if (i >= 8) begin
        result[23 - i] = spi_miso;
      end
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF);
  endtask

  initial begin
    logic [3:0] captured;
    logic [63:0] bits_out;
    logic [15:0] value;
    logic [GROUPS-1:0] done;
    logic [4*GROUPS-1:0] fail;
    logic [GROUPS-1:0] start_seen;
    realtime start_time;
    realtime done_time [GROUPS];
    realtime limit;
    bit all_done;
    int failed_memories;
    string verdict;

    fault_active = $test$plusargs("fault");
    if (fault_active) begin
      $display("BIST fault: %s", FAULT_NAME);
    end

    // Power-on reset of the core and the TAP
    repeat (3) @(posedge clk_core);
    #(0.7);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(0.7);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (50) @(posedge clk_core);

    // Datapath disabled and drained
    spi_transfer(1'b0, REG_CONTROL, 16'h0000, value);
    start_time = $realtime;
    do begin
      spi_transfer(1'b1, REG_STATUS, 16'h0000, value);
    end while (value[STATUS_DRAINED] !== 1'b1 && $realtime - start_time < 20_000.0);
    $display("BIST STATUS 0x%04x after CONTROL.ENABLE was cleared", value);
    if (value[STATUS_DRAINED] !== 1'b1) begin
      error("STATUS.DRAINED not set");
    end

    // TAP reset and IDCODE
    tap_reset();
    tap_dr(32, 64'h0, bits_out);
    $display("BIST IDCODE 0x%08x", bits_out[31:0]);
    if (bits_out[31:0] !== IDCODE) begin
      error($sformatf("IDCODE 0x%08x, expected 0x%08x", bits_out[31:0], IDCODE));
    end

    // IJTAG instruction, then every SIB opened from the closed 4-bit chain
    tap_ir(IR_IJTAG, captured);
    if (captured !== 4'b0001) begin
      error($sformatf("Capture-IR gives %b, expected 0001", captured));
    end
    tap_dr(4, 64'hF, bits_out);
    if (bits_out[3:0] !== 4'h0) begin
      error($sformatf("the SIBs capture %b after the TAP reset, expected 0000", bits_out[3:0]));
    end

    // Every START written to 1 at one Update-DR
    ijtag_scan(1'b1, done, fail, start_seen);
    start_time = $realtime;
    for (int g = 0; g < GROUPS; g++) begin
      done_time[g] = 0.0;
      if (start_seen[g] !== 1'b0) begin
        error($sformatf("group %0d START captures %b before it was written", g, start_seen[g]));
      end
    end
    spi_transfer(1'b1, REG_STATUS, 16'h0000, value);
    $display("BIST STATUS 0x%04x after START", value);
    if (value[STATUS_BIST_BUSY] !== 1'b1) begin
      error("STATUS.BIST_BUSY not set after START");
    end

    // Poll DONE until every group reports it, or three times the longest run
    limit = 3.0 * 10.0 * group_words[0] * CORE_PERIOD;
    do begin
      #(POLL_INTERVAL);
      ijtag_scan(1'b1, done, fail, start_seen);
      all_done = 1;
      for (int g = 0; g < GROUPS; g++) begin
        if (done[g] === 1'b1 && done_time[g] == 0.0) begin
          done_time[g] = $realtime - start_time;
        end
        all_done &= done[g] === 1'b1;
      end
    end while (!all_done && $realtime - start_time < limit);

    // Results
    failed_memories = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (done[g] === 1'b1) begin
        $display("BIST group %0d DONE read %0.1f us after START (%0d words, a run takes %0.1f us)", g,
                 done_time[g] / 1000.0, group_words[g], 10.0 * group_words[g] * CORE_PERIOD / 1000.0);
        if (done_time[g] < 0.9 * 10.0 * group_words[g] * CORE_PERIOD) begin
          error($sformatf("group %0d DONE before its run can have ended", g));
        end
      end else begin
        error($sformatf("group %0d DONE is %b after %0.1f us", g, done[g], ($realtime - start_time) / 1000.0));
      end
      for (int m = 0; m < group_memories[g]; m++) begin
        if (done[g] === 1'b1 && fail[4 * g + m] === 1'b0) begin
          verdict = "PASS";
        end else begin
          verdict = "FAIL";
          failed_memories++;
        end
        $display("BIST group %0d memory %0d %-12s FAIL bit %b  %s", g, m, memory_names[g][m], fail[4 * g + m], verdict);
      end
    end
    spi_transfer(1'b1, REG_STATUS, 16'h0000, value);
    $display("BIST STATUS 0x%04x after the runs", value);
    if (value[STATUS_BIST_BUSY] !== 1'b0) begin
      error("STATUS.BIST_BUSY still set after every group is done");
    end
    $display("BIST %0d of 9 memories FAIL, %0d bench errors, %0.1f us from START", failed_memories, errors,
             ($realtime - start_time) / 1000.0);
    $display("BIST END");
    $finish;
  end

endmodule
