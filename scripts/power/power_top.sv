// Testbench run with a VCD of the chip over a power window
`timescale 1ns/1ps
module power_top;

  skagit_tb tb ();

  string dump_file;
  realtime window_start;
  realtime window_end;
  int spi_transactions;
  int ingress_beats;
  int egress_beats;
  bit in_window;

  // Traffic at the pins inside the window, to show what the window holds
  always @(negedge tb.spi_cs_n) begin
    if (in_window) spi_transactions++;
  end

  always @(posedge tb.ing_clk) begin
    if (in_window && tb.ing_valid) ingress_beats++;
  end

  always @(posedge tb.eg_clk) begin
    if (in_window && tb.eg_valid) egress_beats++;
  end

  // The run is cut at the end of the window, so the VCD holds that window only
  initial begin
    if (!$value$plusargs("vcd=%s", dump_file)) begin
      $fatal(1, "power_top: no +vcd=FILE");
    end
    if (!$value$plusargs("from_ns=%f", window_start) || !$value$plusargs("to_ns=%f", window_end)) begin
      $fatal(1, "power_top: no +from_ns and +to_ns");
    end
    $dumpfile(dump_file);
    #(window_start);
    in_window = 1;
    $dumpvars(0, tb.dut);
    #(window_end - window_start);
    $dumpflush;
    $display("POWER WINDOW %0.1f %0.1f ns: spi_transactions %0d ingress_beats %0d egress_beats %0d",
             window_start, window_end, spi_transactions, ingress_beats, egress_beats);
    $finish;
  end

endmodule
