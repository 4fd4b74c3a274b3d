// Unit testbench for the control and test units: clocks and resets, pads, SPI, TAP, IJTAG and March controllers
`timescale 1ns/1ps

module control_tb;
  import skagit_pkg::*;

  // Bench bookkeeping
  int errors = 0;
  int checks = 0;

  // Known-value checks use an XOR reduction, which is X when any bit is X or Z
  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ns  MISMATCH %s", $time, message);
    end
  endtask

  task automatic section(input string name, input int errors_at_start);
    if (errors == errors_at_start) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d mismatches)", name, errors - errors_at_start);
    end
    $fflush();
  endtask

  // Clocks
  localparam real CLK_HALF = 9.765625 / 2.0;
  localparam real TCK_HALF = 25.0;

  logic clk_core = 1'b0;
  logic ing_clk = 1'b0;
  logic ing_clk_run = 1'b1;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;

  always #(CLK_HALF) clk_core = ~clk_core;

  always begin
    #5.0;
    if (ing_clk_run) begin
      ing_clk = ~ing_clk;
    end
  end

  // Clocks and resets
  logic clk;
  logic clk_ing;
  logic clk_eg;
  logic eg_clk_out;
  logic eg_phase;
  logic core_rst_n;
  logic ing_rst_n;
  logic eg_rst_n;
  logic ingress_hold;
  logic ingress_ready;

  skagit_clkrst u_clkrst (
    .clk_core(clk_core), .ing_clk(ing_clk), .rst_n(rst_n), .test_mode(test_mode),
    .ingress_hold(ingress_hold),
    .clk(clk), .clk_ing(clk_ing), .clk_eg(clk_eg), .eg_clk_out(eg_clk_out), .eg_phase(eg_phase),
    .core_rst_n(core_rst_n), .ing_rst_n(ing_rst_n), .eg_rst_n(eg_rst_n),
    .ingress_ready(ingress_ready)
  );

  // SPI registers with a bench model of the datapath side
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic irq_n;
  logic enable;
  logic [NUM_FLOWS-1:0] flow_admit;
  logic [FLOW_BITS-1:0] flow_select;
  logic flow_select_strobe;
  logic drained = 1'b0;
  logic xoff = 1'b0;
  logic bist_busy;
  logic [FREE_BITS-1:0] unreserved_cells = '0;
  logic [15:0] flow_backlog;
  logic [15:0] flow_frames_in = '0;
  logic [31:0] flow_bytes_in = '0;
  logic [31:0] flow_bytes_out = '0;
  logic [7:0] events = '0;
  logic grant_invalid = 1'b0;
  int strobe_count = 0;
  int select_writes = 0;

  skagit_spi u_spi (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .irq_n(irq_n),
    .enable(enable), .ingress_hold(ingress_hold),
    .flow_admit(flow_admit), .flow_select(flow_select), .flow_select_strobe(flow_select_strobe),
    .ingress_ready(ingress_ready), .drained(drained), .xoff(xoff), .bist_busy(bist_busy),
    .unreserved_cells(unreserved_cells),
    .flow_backlog(flow_backlog), .flow_frames_in(flow_frames_in),
    .flow_bytes_in(flow_bytes_in), .flow_bytes_out(flow_bytes_out),
    .event_frame_in(events[0]), .event_drop_room(events[1]),
    .event_drop_length(events[2]), .event_drop_off(events[3]),
    .event_abort(events[4]), .event_grant_in(events[5]),
    .event_grant_drop(events[6]), .event_grant_invalid(grant_invalid), .event_segment(events[7])
  );

  // Live backlog, and per-flow snapshots taken at the select strobe
  assign flow_backlog = 16'h9000 + 16'(flow_select);

  always @(posedge clk) begin
    if (flow_select_strobe) begin
      strobe_count <= strobe_count + 1;
      flow_frames_in <= 16'hA000 + 16'(flow_select);
      flow_bytes_in <= {16'hB000 + 16'(flow_select), 16'hC000 + 16'(flow_select)};
      flow_bytes_out <= {16'hD000 + 16'(flow_select), 16'hE000 + 16'(flow_select)};
    end
  end

  // TAP and IJTAG network
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic tdo;
  logic ijtag_select;
  logic tap_capture_dr;
  logic tap_shift_dr;
  logic tap_update_dr;
  logic tap_tdi;
  logic network_tdo;
  logic [3:0] bist_start;
  logic [3:0] bist_done;
  logic [8:0] bist_fail;

  skagit_tap u_tap (
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .ijtag_select(ijtag_select), .capture_dr(tap_capture_dr), .shift_dr(tap_shift_dr),
    .update_dr(tap_update_dr), .network_tdi(tap_tdi), .network_tdo(network_tdo)
  );

  skagit_ijtag u_ijtag (
    .tck(tck), .trst_n(trst_n),
    .select(ijtag_select), .capture_dr(tap_capture_dr), .shift_dr(tap_shift_dr),
    .update_dr(tap_update_dr), .tdi(tap_tdi), .tdo(network_tdo),
    .start(bist_start), .done(bist_done), .fail(bist_fail)
  );

  // March controllers and the real memories of each group
  logic [3:0] bist_active;
  bist_req_t bist_g0;
  bist_req_t bist_g1;
  bist_req_t bist_g2;
  bist_req_t bist_g3;
  logic [3:0] mismatch_g0;
  logic [1:0] mismatch_g1;
  logic [1:0] mismatch_g2;
  logic mismatch_g3;
  logic chip_idle;

  assign bist_busy = |bist_active;
  assign chip_idle = ~bist_busy;

  skagit_mbist #(.NUM_MEMS(4), .ADDR_BITS(10)) u_mbist_g0 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .start_level(bist_start[0]), .drained(drained), .active(bist_active[0]),
    .req(bist_g0), .mismatch(mismatch_g0), .done(bist_done[0]), .fail(bist_fail[3:0])
  );

  skagit_mbist #(.NUM_MEMS(2), .ADDR_BITS(10)) u_mbist_g1 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .start_level(bist_start[1]), .drained(drained), .active(bist_active[1]),
    .req(bist_g1), .mismatch(mismatch_g1), .done(bist_done[1]), .fail(bist_fail[5:4])
  );

  skagit_mbist #(.NUM_MEMS(2), .ADDR_BITS(6)) u_mbist_g2 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .start_level(bist_start[2]), .drained(drained), .active(bist_active[2]),
    .req(bist_g2), .mismatch(mismatch_g2), .done(bist_done[2]), .fail(bist_fail[7:6])
  );

  skagit_mbist #(.NUM_MEMS(1), .ADDR_BITS(8)) u_mbist_g3 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .start_level(bist_start[3]), .drained(drained), .active(bist_active[3]),
    .req(bist_g3), .mismatch(mismatch_g3), .done(bist_done[3]), .fail(bist_fail[8])
  );

  // The wrappers' read and BIST enable flags have no reset and load only a
  // value that differs from their own, so an X start never clears in Icarus.
  // Silicon clears either power-up value in the first clock after reset, so
  // each flag starts at a random value, or at the value of +power_up=0 or 1.
  function automatic logic [1:0] power_up_flags();
    int value;
    if ($value$plusargs("power_up=%d", value)) begin
      return {2{value[0]}};
    end
    return 2'($urandom);
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [63:0] dout_q;

    skagit_sram_1p #(.WORDS(1024), .BITS(64)) u_sram (
      .clk(clk), .scan_en(1'b0), .test_mode(test_mode), .chip_idle(chip_idle),
      .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(10'd0), .din(64'd0), .dout_q(dout_q),
      .bist(bist_g0), .bist_mismatch(mismatch_g0[b])
    );

    initial {u_sram.read_q, u_sram.bist_en_q} = power_up_flags();
  end

  for (genvar m = 0; m < 2; m++) begin : g_link_free
    logic [15:0] dout_q;

    skagit_sram_1p #(.WORDS(1024), .BITS(16)) u_sram (
      .clk(clk), .scan_en(1'b0), .test_mode(test_mode), .chip_idle(chip_idle),
      .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(10'd0), .din(16'd0), .dout_q(dout_q),
      .bist(bist_g1), .bist_mismatch(mismatch_g1[m])
    );

    initial {u_sram.read_q, u_sram.bist_en_q} = power_up_flags();
  end

  for (genvar m = 0; m < 2; m++) begin : g_context
    logic [63:0] dout_q;

    skagit_sram_1p #(.WORDS(64), .BITS(64)) u_sram (
      .clk(clk), .scan_en(1'b0), .test_mode(test_mode), .chip_idle(chip_idle),
      .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(6'd0), .din(64'd0), .dout_q(dout_q),
      .bist(bist_g2), .bist_mismatch(mismatch_g2[m])
    );

    initial {u_sram.read_q, u_sram.bist_en_q} = power_up_flags();
  end

  logic [31:0] grantq_dout_q;

  skagit_sram_2p u_grantq (
    .clk(clk), .scan_en(1'b0), .test_mode(test_mode), .chip_idle(chip_idle),
    .write_men(1'b0), .write_addr(8'd0), .write_data(32'd0),
    .read_men(1'b0), .read_addr(8'd0), .dout_q(grantq_dout_q),
    .bist(bist_g3), .bist_mismatch(mismatch_g3)
  );

  initial {u_grantq.read_q, u_grantq.bist_en_q} = power_up_flags();

  // Fault model: stuck-at-1 cells, forced after every clock edge while enabled
  logic fault_on = 1'b0;
  localparam int FAULT_BANK_ADDR = 517;
  localparam int FAULT_BANK_BIT = 41;
  localparam int FAULT_TAIL_ADDR = 13;
  localparam int FAULT_TAIL_BIT = 7;

  always @(negedge clk) begin
    if (fault_on) begin
      g_bank[2].u_sram.g_1024x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_BANK_ADDR][FAULT_BANK_BIT] = 1'b1;
      g_context[1].u_sram.g_64x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_TAIL_ADDR][FAULT_TAIL_BIT] = 1'b1;
    end
  end

  // Pads, on their own bench wires
  logic pad_clk_core = 1'b0;
  logic pad_rst_n = 1'b0;
  logic pad_test_mode = 1'b0;
  logic pad_scan_en = 1'b0;
  logic pad_ing_clk = 1'b0;
  logic pad_ing_valid = 1'b0;
  logic pad_ing_sof = 1'b0;
  logic [15:0] pad_ing_data = '0;
  wire pad_ing_xoff;
  wire pad_eg_clk;
  wire pad_eg_valid;
  wire pad_eg_sos;
  wire [15:0] pad_eg_data;
  logic pad_spi_sclk = 1'b0;
  logic pad_spi_cs_n = 1'b0;
  logic pad_spi_mosi = 1'b0;
  wire pad_spi_miso;
  wire pad_irq_n;
  logic pad_tck = 1'b0;
  logic pad_tms = 1'b0;
  logic pad_tdi = 1'b0;
  logic pad_trst_n = 1'b0;
  wire pad_tdo;
  logic [29:0] core_inputs;
  logic core_ing_xoff = 1'b0;
  logic core_eg_clk = 1'b0;
  logic core_eg_valid = 1'b0;
  logic core_eg_sos = 1'b0;
  logic [15:0] core_eg_data = '0;
  logic core_spi_miso = 1'b0;
  logic core_irq_n = 1'b0;
  logic core_tdo = 1'b0;

  skagit_pads u_pads (
    .clk_core(pad_clk_core), .rst_n(pad_rst_n), .test_mode(pad_test_mode), .scan_en(pad_scan_en),
    .ing_clk(pad_ing_clk), .ing_valid(pad_ing_valid), .ing_sof(pad_ing_sof), .ing_data(pad_ing_data),
    .ing_xoff(pad_ing_xoff),
    .eg_clk(pad_eg_clk), .eg_valid(pad_eg_valid), .eg_sos(pad_eg_sos), .eg_data(pad_eg_data),
    .spi_sclk(pad_spi_sclk), .spi_cs_n(pad_spi_cs_n), .spi_mosi(pad_spi_mosi),
    .spi_miso(pad_spi_miso), .irq_n(pad_irq_n),
    .tck(pad_tck), .tms(pad_tms), .tdi(pad_tdi), .trst_n(pad_trst_n), .tdo(pad_tdo),
    .core_clk_core(core_inputs[0]), .core_rst_n(core_inputs[1]),
    .core_test_mode(core_inputs[2]), .core_scan_en(core_inputs[3]),
    .core_ing_clk(core_inputs[4]), .core_ing_valid(core_inputs[5]),
    .core_ing_sof(core_inputs[6]), .core_ing_data(core_inputs[22:7]),
    .core_ing_xoff(core_ing_xoff),
    .core_eg_clk(core_eg_clk), .core_eg_valid(core_eg_valid),
    .core_eg_sos(core_eg_sos), .core_eg_data(core_eg_data),
    .core_spi_sclk(core_inputs[23]), .core_spi_cs_n(core_inputs[24]), .core_spi_mosi(core_inputs[25]),
    .core_spi_miso(core_spi_miso), .core_irq_n(core_irq_n),
    .core_tck(core_inputs[26]), .core_tms(core_inputs[27]), .core_tdi(core_inputs[28]),
    .core_trst_n(core_inputs[29]),
    .core_tdo(core_tdo)
  );

  // ---------------------------------------------------------------------------
  // Monitors

  // eg_phase is 1 exactly in the clk cycles that end with a rising clk_eg
  int phase_errors = 0;
  int eg_rises = 0;
  logic phase_before;
  logic eg_before;

  always @(posedge clk) begin
    phase_before = eg_phase;
    eg_before = clk_eg;
    #0.5;
    if (core_rst_n && !test_mode) begin
      if (phase_before !== (!eg_before && clk_eg)) begin
        phase_errors++;
      end
      if (!eg_before && clk_eg) begin
        eg_rises++;
      end
      if (eg_clk_out !== clk_eg) begin
        phase_errors++;
      end
    end
  end

  // STATUS.INGRESS_READY falls in the cycle the ingress hold is set
  int ready_errors = 0;

  always @(posedge clk) begin
    if (ingress_hold && ingress_ready) begin
      ready_errors++;
    end
  end

  // BIST_EN changes only with MEN low in the cycles before and after
  int en_rule_errors = 0;
  int active_cycles [4];
  logic [3:0] en_now;
  logic [3:0] men_now;
  logic [3:0] en_prev = '0;
  logic [3:0] men_prev = '0;

  assign en_now = {bist_g3.en, bist_g2.en, bist_g1.en, bist_g0.en};
  assign men_now = {bist_g3.men, bist_g2.men, bist_g1.men, bist_g0.men};

  always @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (en_now[g] !== en_prev[g] && (men_now[g] || men_prev[g])) begin
        en_rule_errors++;
      end
      if (bist_active[g]) begin
        active_cycles[g]++;
      end
    end
    if (bist_active !== en_now) begin
      en_rule_errors++;
    end
    en_prev = en_now;
    men_prev = men_now;
  end

  // spi_miso is low while spi_cs_n is high (after the synchroniser) and in reset
  int miso_errors = 0;
  int cs_high_cycles = 0;

  always @(posedge clk) begin
    cs_high_cycles = spi_cs_n ? cs_high_cycles + 1 : 0;
    if ((cs_high_cycles > 4 || !core_rst_n) && spi_miso !== 1'b0) begin
      miso_errors++;
    end
  end

  // Time from a falling spi_sclk to the spi_miso register update
  realtime sclk_fall_time = 0.0;
  realtime miso_latency_max = 0.0;
  int miso_loads = 0;

  always @(negedge spi_sclk) begin
    sclk_fall_time = $realtime;
  end

  always @(posedge clk) begin
    if (u_spi.sclk_fall && u_spi.bit_count >= 5'd8) begin
      miso_loads++;
      if ($realtime - sclk_fall_time > miso_latency_max) begin
        miso_latency_max = $realtime - sclk_fall_time;
      end
    end
  end

  // TDO is 0 outside Shift-IR and Shift-DR
  int tdo_errors = 0;
  logic shifting;

  always @(negedge tck) begin
    shifting = tap_shift_dr || u_tap.state == 4'd11;
    #1;
    if (!shifting && tdo !== 1'b0) begin
      tdo_errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // SPI master, mode 0 at 10 MHz: 45 ns low phase before each sampling edge,
  // 55 ns high. spi_miso is sampled 5 ns before the rising edge to leave room
  // for the output pad (about 4 ns) and the master's setup time.
  localparam real SCLK_LOW = 45.0;
  localparam real SCLK_HIGH = 55.0;
  localparam real MISO_MARGIN = 5.0;

  task automatic spi_bits(input int count, input logic [63:0] bits_out, output logic [63:0] bits_in);
    bits_in = '0;
    #($urandom_range(0, 9765) / 1000.0);
    spi_cs_n = 1'b0;
    #(SCLK_LOW);
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = bits_out[i];
      #(SCLK_LOW - MISO_MARGIN);
      bits_in[i] = spi_miso;
      #(MISO_MARGIN);
      spi_sclk = 1'b1;
      #(SCLK_HIGH);
      spi_sclk = 1'b0;
    end
    #(SCLK_LOW);
    spi_cs_n = 1'b1;
    #(60.0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [63:0] bits_in;
    spi_bits(24, {40'd0, 1'b1, address, 16'h0000}, bits_in);
    check(bits_in[23:16] === 8'h00, $sformatf("spi_miso low before the data bits of a read of 0x%02h", address));
    value = bits_in[15:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
    logic [63:0] bits_in;
    if (address == 7'h10) begin
      select_writes++;
    end
    spi_bits(24, {40'd0, 1'b0, address, value}, bits_in);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    spi_read(address, value);
    check(value === expected, $sformatf("SPI read %s (0x%02h): 0x%04h, expected 0x%04h", name, address, value, expected));
  endtask

  task automatic pulse_events(input logic [7:0] mask, input int cycles);
    @(negedge clk);
    events = mask;
    repeat (cycles) @(negedge clk);
    events = '0;
  endtask

  task automatic pulse_invalid(input logic with_drop, input int cycles);
    @(negedge clk);
    grant_invalid = 1'b1;
    events[6] = with_drop;
    repeat (cycles) @(negedge clk);
    grant_invalid = 1'b0;
    events[6] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // TAP driver: TMS and TDI change after the falling edge, TDO is sampled
  // just before the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  logic tdo_bit;

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_tms_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_trst();
    #(TCK_HALF);
    trst_n = 1'b0;
    #(TCK_HALF);
    trst_n = 1'b1;
    tap_idle(1);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], tdo_bit);
      captured[i] = tdo_bit;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo_bit);
      captured[i] = tdo_bit;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // IJTAG chain image, bit 0 nearest TDO
  function automatic int group_mems(input int g);
    return g == 0 ? 4 : g == 3 ? 1 : 2;
  endfunction

  function automatic int group_fail_base(input int g);
    return g == 0 ? 0 : 2 * g + 2;
  endfunction

  task automatic chain_image(input logic [3:0] open, input logic [3:0] sib,
                             input logic [3:0] start, input logic [3:0] done,
                             input logic [8:0] fail, output logic [63:0] image, output int length);
    image = '0;
    length = 0;
    for (int g = 3; g >= 0; g--) begin
      if (open[g]) begin
        image[length++] = start[g];
        image[length++] = done[g];
        for (int i = 0; i < group_mems(g); i++) begin
          image[length++] = fail[group_fail_base(g) + i];
        end
      end
      image[length++] = sib[g];
    end
  endtask

  // One IJTAG scan: checks the captured image and writes new SIB and START bits
  logic [3:0] model_open = '0;
  logic [3:0] model_start = '0;

  task automatic ijtag_scan(input logic [3:0] new_open, input logic [3:0] new_start,
                            input logic [3:0] expect_done, input logic [8:0] expect_fail,
                            input string name);
    int length;
    int unused_length;
    logic [63:0] write_image;
    logic [63:0] expect_image;
    logic [63:0] captured;
    chain_image(model_open, new_open, new_start, 4'b0000, 9'd0, write_image, length);
    chain_image(model_open, model_open, model_start, expect_done, expect_fail, expect_image, unused_length);
    scan_dr(length, write_image, captured);
    check(captured === expect_image,
          $sformatf("IJTAG %s: captured %0d bits 0x%0h, expected 0x%0h", name, length,
                    captured, expect_image));
    // START is written only where the SIB was already open
    model_start = (model_start & ~model_open) | (new_start & model_open);
    model_open = new_open;
    check(bist_start === model_start, $sformatf("IJTAG %s: start 0b%b, expected 0b%b", name, bist_start, model_start));
  endtask

  task automatic wait_runs_done(input logic [3:0] groups);
    int waited = 0;
    while ((bist_done & groups) !== groups && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    check((bist_done & groups) === groups, $sformatf("March runs 0b%b finished", groups));
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_resets();
    int errors_at_start = errors;
    // Two-state simulation starts every flop at 0, so the resets are first
    // released and then asserted to give every asynchronous reset its edge.
    repeat (5) @(posedge clk_core);
    // Everything in reset while rst_n is low, eg_clk held low
    rst_n = 1'b0;
    repeat (5) @(posedge clk_core);
    check(!core_rst_n && !ing_rst_n && !eg_rst_n && !ingress_ready, "all resets asserted");
    check(eg_clk_out === 1'b0, "eg_clk low in reset");
    check(spi_miso === 1'b0 && irq_n === 1'b1, "SPI outputs in reset");
    check((^{spi_miso, irq_n, enable, ingress_hold, flow_admit, flow_select, flow_select_strobe}) !== 1'bx,
          "SPI outputs known in reset");
    check((^{eg_clk_out, eg_phase, clk_eg, core_rst_n, ing_rst_n, eg_rst_n, ingress_ready}) !== 1'bx,
          "clock and reset outputs known in reset");
    check((^{bist_active, bist_done, bist_fail, en_now, men_now,
                       bist_g0.check, bist_g1.check, bist_g2.check, bist_g3.check}) !== 1'bx,
          "March controller outputs known in reset");

    // Ingress held in reset while ing_clk is stopped
    ing_clk_run = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b1;
    @(posedge clk_core);
    #1;
    check(!core_rst_n, "core reset held for the first edge");
    @(posedge clk_core);
    #1;
    check(core_rst_n, "core reset released on the second edge");
    repeat (20) @(posedge clk_core);
    check(!ing_rst_n && !ingress_ready, "ingress stays in reset while ing_clk is stopped");
    check(eg_rst_n, "egress reset released");
    ing_clk_run = 1'b1;
    repeat (2) @(posedge ing_clk);
    #1;
    check(ing_rst_n, "ingress released after two ing_clk edges");
    repeat (3) @(posedge clk);
    #1;
    check(ingress_ready, "ingress seen out of reset by the core");
    section("resets", errors_at_start);
  endtask

  task automatic test_divider();
    int errors_at_start = errors;
    int rises_before = eg_rises;
    int errors_before = phase_errors;
    repeat (200) @(posedge clk);
    #1;
    check(eg_rises - rises_before == 100, $sformatf("eg_clk rises once every two clk cycles (%0d)", eg_rises - rises_before));
    check(phase_errors == errors_before, "eg_phase marks the cycle before each eg_clk rise");
    section("divider and eg_phase", errors_at_start);
  endtask

  task automatic test_spi_registers();
    int errors_at_start = errors;

    // Reset values and constants
    expect_read(7'h00, 16'h5A61, "ID");
    expect_read(7'h01, 16'h0001, "CONTROL");
    expect_read(7'h03, 16'h0000, "IRQ_STATUS");
    expect_read(7'h04, 16'h0001, "IRQ_ENABLE");
    expect_read(7'h10, 16'h0000, "FLOW_SELECT");
    expect_read(7'h11, 16'h0001, "FLOW_CONTROL");
    expect_read(7'h18, 16'd64, "NUM_FLOWS");
    check(flow_admit === '1 && enable === 1'b1 && ingress_hold === 1'b0, "control outputs after reset");

    // Status inputs
    drained = 1'b1;
    xoff = 1'b0;
    expect_read(7'h02, 16'h0003, "STATUS ready and drained");
    drained = 1'b0;
    xoff = 1'b1;
    expect_read(7'h02, 16'h0005, "STATUS ready and xoff");
    unreserved_cells = 11'd960;
    expect_read(7'h05, 16'd960, "FREE_CELLS");
    unreserved_cells = 11'h5A5;
    expect_read(7'h05, 16'h05A5, "FREE_CELLS pattern");
    xoff = 1'b0;

    // Unused addresses read 0 and ignore writes
    expect_read(7'h0E, 16'h0000, "unused 0x0E");
    expect_read(7'h0F, 16'h0000, "unused 0x0F");
    expect_read(7'h19, 16'h0000, "unused 0x19");
    expect_read(7'h7F, 16'h0000, "unused 0x7F");
    spi_write(7'h7F, 16'hFFFF);
    spi_write(7'h00, 16'h1234);
    expect_read(7'h00, 16'h5A61, "ID after a write");

    // CONTROL drives the datapath enable and the ingress hold
    spi_write(7'h01, 16'h0000);
    check(enable === 1'b0 && ingress_hold === 1'b0, "CONTROL 0");
    expect_read(7'h01, 16'h0000, "CONTROL 0");
    spi_write(7'h01, 16'hFFFE);
    check(enable === 1'b0 && ingress_hold === 1'b1, "CONTROL INGRESS_RESET");
    check(!ing_rst_n && core_rst_n && !ingress_ready, "ingress hold resets the ingress domain alone");
    expect_read(7'h01, 16'h0002, "CONTROL INGRESS_RESET");
    expect_read(7'h02, 16'h0000, "STATUS while held");
    spi_write(7'h01, 16'h0001);
    check(enable === 1'b1 && ingress_hold === 1'b0, "CONTROL ENABLE");
    repeat (8) @(posedge clk);
    check(ing_rst_n && ingress_ready, "ingress released after the hold");
    expect_read(7'h02, 16'h0001, "STATUS after the hold");
    check(ready_errors == 0, "ingress_ready low in every cycle of the ingress hold");

    // IRQ_ENABLE
    spi_write(7'h04, 16'hFFFA);
    expect_read(7'h04, 16'h000A, "IRQ_ENABLE 0xA");

    // FLOW_SELECT strobes once per write; FLOW registers follow the selection
    begin
      int strobes = strobe_count;
      spi_write(7'h10, 16'hFFE5);
      check(flow_select === 6'h25, "flow_select 0x25");
      check(strobe_count == strobes + 1, $sformatf("one strobe per FLOW_SELECT write (%0d)", strobe_count - strobes));
      expect_read(7'h10, 16'h0025, "FLOW_SELECT");
      check(strobe_count == strobes + 1, "no strobe on a FLOW_SELECT read");
    end
    expect_read(7'h12, 16'h9025, "FLOW_BACKLOG");
    expect_read(7'h13, 16'hA025, "FLOW_FRAMES");
    expect_read(7'h14, 16'hC025, "FLOW_BYTES_IN_LOW");
    expect_read(7'h15, 16'hB025, "FLOW_BYTES_IN_HIGH");
    expect_read(7'h16, 16'hE025, "FLOW_BYTES_OUT_LOW");
    expect_read(7'h17, 16'hD025, "FLOW_BYTES_OUT_HIGH");

    // FLOW_CONTROL writes the selected flow's admit bit only
    spi_write(7'h11, 16'hFFFE);
    check(flow_admit === ~(64'd1 << 37), "flow 37 not admitted");
    expect_read(7'h11, 16'h0000, "FLOW_CONTROL flow 37");
    spi_write(7'h10, 16'h0000);
    expect_read(7'h11, 16'h0001, "FLOW_CONTROL flow 0");
    spi_write(7'h11, 16'h0000);
    spi_write(7'h10, 16'h003F);
    spi_write(7'h11, 16'h0000);
    check(flow_admit === ~((64'd1 << 37) | 64'd1 | (64'd1 << 63)), "flows 0, 37 and 63 not admitted");
    spi_write(7'h10, 16'h0025);
    spi_write(7'h11, 16'h0001);
    check(flow_admit === ~(64'd1 | (64'd1 << 63)), "flow 37 admitted again");
    expect_read(7'h11, 16'h0001, "FLOW_CONTROL flow 37 again");

    // Read-only registers ignore writes, and no other write touches CONTROL
    spi_write(7'h02, 16'hFFFF);
    spi_write(7'h05, 16'hFFFF);
    spi_write(7'h12, 16'hFFFF);
    spi_write(7'h18, 16'hFFFF);
    expect_read(7'h02, 16'h0001, "STATUS after a write");
    expect_read(7'h05, 16'h05A5, "FREE_CELLS after a write");
    expect_read(7'h12, 16'h9025, "FLOW_BACKLOG after a write");
    expect_read(7'h18, 16'd64, "NUM_FLOWS after a write");
    expect_read(7'h01, 16'h0001, "CONTROL after other writes");
    expect_read(7'h04, 16'h000A, "IRQ_ENABLE after other writes");
    check(strobe_count == select_writes, $sformatf("%0d strobes for %0d FLOW_SELECT writes", strobe_count, select_writes));
    section("SPI register reads and writes", errors_at_start);
  endtask

  task automatic test_spi_framing();
    int errors_at_start = errors;
    logic [63:0] bits_in;
    // A transaction cut short is discarded
    spi_bits(20, {44'd0, 1'b0, 7'h04, 12'h000}, bits_in);
    expect_read(7'h04, 16'h000A, "IRQ_ENABLE after a short write");
    spi_bits(8, {56'd0, 1'b0, 7'h01}, bits_in);
    expect_read(7'h01, 16'h0001, "CONTROL after an 8-bit transaction");
    // Bits after the 24th are ignored, also where a wrapping bit counter
    // would see a second command (bits 32 to 55 here)
    spi_bits(27, {37'd0, 1'b0, 7'h04, 16'h0005, 3'b111}, bits_in);
    expect_read(7'h04, 16'h0005, "IRQ_ENABLE after a 27-bit write");
    spi_bits(60, {4'h0, 1'b0, 7'h04, 16'h0006, 8'h00, 1'b0, 7'h04, 16'h0003, 4'h0}, bits_in);
    expect_read(7'h04, 16'h0006, "IRQ_ENABLE after a 60-bit write");
    spi_write(7'h04, 16'h0005);
    // A read of 32 bits returns the register, then zeros
    spi_bits(32, {32'd0, 1'b1, 7'h00, 24'h000000}, bits_in);
    check(bits_in[23:8] === 16'h5A61 && bits_in[7:0] === 8'h00, $sformatf("32-bit read of ID: 0x%08h", bits_in));
    // Reads at many phases of spi_sclk against clk
    for (int i = 0; i < 40; i++) begin
      expect_read(7'h00, 16'h5A61, "ID at a random phase");
    end
    spi_write(7'h04, 16'h0001);
    $display("spi_sclk falling edge to spi_miso register: at most %0.2f ns over %0d bits", miso_latency_max, miso_loads);
    check(miso_latency_max + 4.0 < SCLK_LOW - 1.0, "first read bit on spi_miso within the low phase, with the pad and 1 ns setup");
    check(miso_errors == 0, $sformatf("spi_miso low while spi_cs_n is high (%0d)", miso_errors));
    section("SPI framing and 10 MHz timing", errors_at_start);
  endtask

  task automatic test_spi_counters();
    int errors_at_start = errors;
    for (int i = 0; i < 8; i++) begin
      spi_write(7'(6 + i), 16'h0000);
    end
    // Distinct counts show the event-to-counter mapping
    for (int i = 0; i < 8; i++) begin
      pulse_events(8'(1 << i), i + 3);
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(7'(6 + i), 16'(i + 3), $sformatf("counter %0d", i));
    end
    // Write clears only the written counter
    spi_write(7'h08, 16'h1234);
    expect_read(7'h08, 16'h0000, "counter 2 cleared");
    expect_read(7'h09, 16'd6, "counter 3 kept");
    // Invalid grants count as dropped, two in a cycle with a full-queue drop
    spi_write(7'h0C, 16'h0000);
    pulse_invalid(1'b0, 2);
    pulse_invalid(1'b1, 3);
    expect_read(7'h0C, 16'd8, "counter 6 after 2 invalid grants and 3 cycles with both drops");
    // Saturation at 0xFFFF
    pulse_events(8'hFF, 65540);
    for (int i = 0; i < 8; i++) begin
      expect_read(7'(6 + i), 16'hFFFF, $sformatf("counter %0d saturated", i));
    end
    pulse_events(8'hFF, 3);
    expect_read(7'h0D, 16'hFFFF, "counter 7 stays saturated");
    for (int i = 0; i < 8; i++) begin
      spi_write(7'(6 + i), 16'h0000);
      expect_read(7'(6 + i), 16'h0000, $sformatf("counter %0d cleared", i));
    end
    pulse_events(8'h01, 1);
    expect_read(7'h06, 16'h0001, "counter counts after a clear");
    spi_write(7'h06, 16'h0000);
    section("SPI counters", errors_at_start);
  endtask

  task automatic test_spi_irq();
    int errors_at_start = errors;
    spi_write(7'h03, 16'hFFFF);
    spi_write(7'h04, 16'h0001);
    expect_read(7'h03, 16'h0000, "IRQ_STATUS clear");
    check(irq_n === 1'b1, "irq_n high with no status");
    // ROOM_DROP, LENGTH_DROP and ABORT are masked by IRQ_ENABLE
    pulse_events(8'b0001_0110, 1);
    repeat (2) @(posedge clk);
    #1;
    check(irq_n === 1'b1, "irq_n high for masked status");
    expect_read(7'h03, 16'h000E, "IRQ_STATUS ROOM, LENGTH, ABORT");
    // GRANT_DROP is enabled
    pulse_events(8'b0100_0000, 1);
    check(u_spi.irq_status[0] === 1'b1 && irq_n === 1'b1, "irq_n is a register, one cycle after the status");
    @(posedge clk);
    #1;
    check(irq_n === 1'b0, "irq_n low for GRANT_DROP");
    expect_read(7'h03, 16'h000F, "IRQ_STATUS all");
    // W1C of GRANT_DROP only
    spi_write(7'h03, 16'h0001);
    @(posedge clk);
    #1;
    check(irq_n === 1'b1, "irq_n high after W1C");
    expect_read(7'h03, 16'h000E, "IRQ_STATUS after W1C of bit 0");
    spi_write(7'h04, 16'h0008);
    repeat (2) @(posedge clk);
    #1;
    check(irq_n === 1'b0, "irq_n low for enabled ABORT");
    spi_write(7'h03, 16'h0000);
    expect_read(7'h03, 16'h000E, "IRQ_STATUS after a write of 0");
    spi_write(7'h03, 16'h000C);
    expect_read(7'h03, 16'h0002, "IRQ_STATUS after W1C of bits 2 and 3");
    check(irq_n === 1'b1, "irq_n high after ABORT cleared");
    spi_write(7'h03, 16'h0002);
    spi_write(7'h04, 16'h0001);
    expect_read(7'h03, 16'h0000, "IRQ_STATUS empty");
    // An invalid grant sets GRANT_DROP
    pulse_invalid(1'b0, 1);
    repeat (2) @(posedge clk);
    #1;
    check(irq_n === 1'b0, "irq_n low for an invalid grant");
    expect_read(7'h03, 16'h0001, "IRQ_STATUS GRANT_DROP for an invalid grant");
    spi_write(7'h03, 16'h0001);
    expect_read(7'h03, 16'h0000, "IRQ_STATUS empty after W1C of the invalid grant");
    check(irq_n === 1'b1, "irq_n high after W1C of the invalid grant");
    section("SPI interrupt status", errors_at_start);
  endtask

  task automatic test_tap();
    int errors_at_start = errors;
    logic [3:0] captured_ir;
    logic [63:0] captured;

    // IDCODE is selected by trst_n
    tap_trst();
    check((^{tdo, ijtag_select, tap_capture_dr, tap_shift_dr, tap_update_dr, bist_start}) !== 1'bx,
          "TAP and IJTAG outputs known after trst_n");
    scan_dr(32, 64'h0, captured);
    check(captured[31:0] === 32'h05A61001, $sformatf("IDCODE after trst_n: 0x%08h", captured[31:0]));

    // Capture-IR loads 0b0001
    shift_ir(4'b1111, captured_ir);
    check(captured_ir === 4'b0001, $sformatf("Capture-IR 0b%b", captured_ir));

    // BYPASS: one bit, captured 0
    scan_dr(16, 64'hB5E3, captured);
    check(captured[15:0] === 16'h6BC6, $sformatf("BYPASS 0x%04h", captured[15:0]));

    // Unused codes act as BYPASS
    shift_ir(4'b0110, captured_ir);
    scan_dr(16, 64'h8001, captured);
    check(captured[15:0] === 16'h0002, $sformatf("unused code as BYPASS 0x%04h", captured[15:0]));

    // Test-Logic-Reset through TMS selects IDCODE again
    tap_tms_reset();
    scan_dr(32, 64'h0, captured);
    check(captured[31:0] === 32'h05A61001, $sformatf("IDCODE after TMS reset: 0x%08h", captured[31:0]));

    // IDCODE through Pause-DR
    begin
      logic unused;
      logic [31:0] value = '0;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 16; i++) begin
        tap_step(i == 15, 1'b0, tdo_bit);
        value[i] = tdo_bit;
      end
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 16; i < 32; i++) begin
        tap_step(i == 31, 1'b0, tdo_bit);
        value[i] = tdo_bit;
      end
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      check(value === 32'h05A61001, $sformatf("IDCODE through Pause-DR: 0x%08h", value));
    end

    // IR through Pause-IR
    begin
      logic unused;
      logic [3:0] value = '0;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b1, tdo_bit);
      value[0] = tdo_bit;
      tap_step(1'b1, 1'b1, tdo_bit);
      value[1] = tdo_bit;
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b1, tdo_bit);
      value[2] = tdo_bit;
      tap_step(1'b1, 1'b1, tdo_bit);
      value[3] = tdo_bit;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      check(value === 4'b0001, "Capture-IR through Pause-IR");
      scan_dr(4, 64'h5, captured);
      check(captured[3:0] === 4'hA, $sformatf("BYPASS loaded through Pause-IR 0x%h", captured[3:0]));
    end
    check(tdo_errors == 0, $sformatf("TDO low outside the shift states (%0d)", tdo_errors));
    section("TAP", errors_at_start);
  endtask

  task automatic test_ijtag_bist();
    int errors_at_start = errors;
    logic [3:0] captured_ir;
    int active_before [4];

    tap_trst();
    model_open = '0;
    model_start = '0;
    shift_ir(4'b0100, captured_ir);
    check(ijtag_select === 1'b1, "IJTAG instruction selected");

    // Closed chain of four SIBs
    ijtag_scan(4'b0000, 4'b0000, 4'b0000, 9'd0, "closed chain");

    // Open SIB0 only, then every SIB
    ijtag_scan(4'b0001, 4'b0000, 4'b0000, 9'd0, "open SIB0");
    ijtag_scan(4'b1111, 4'b0000, 4'b0000, 9'd0, "open every SIB");

    // A START written while the datapath is busy waits for DRAINED
    drained = 1'b0;
    for (int g = 0; g < 4; g++) active_before[g] = active_cycles[g];
    ijtag_scan(4'b1111, 4'b1111, 4'b0000, 9'd0, "write START");
    tap_idle(20);
    check(bist_active === 4'b0000, "no run while the datapath is not drained");

    // Close every SIB; START holds
    ijtag_scan(4'b0000, 4'b1111, 4'b0000, 9'd0, "close every SIB");
    check(bist_start === 4'b1111, "START held while closed");
    drained = 1'b1;
    repeat (5) @(posedge clk);
    check(bist_active === 4'b1111, "every group runs once drained");
    check(bist_busy === 1'b1, "BIST_BUSY while running");
    expect_read(7'h02, 16'h000B, "STATUS during a March run");
    wait_runs_done(4'b1111);
    repeat (5) @(posedge clk);
    check(bist_active === 4'b0000, "every group idle after its run");
    check(en_rule_errors == 0, $sformatf("BIST_EN changed only with MEN low (%0d)", en_rule_errors));
    check(active_cycles[0] - active_before[0] == 10 * 1024 + 2, $sformatf("group 0 active %0d cycles", active_cycles[0] - active_before[0]));
    check(active_cycles[1] - active_before[1] == 10 * 1024 + 2, $sformatf("group 1 active %0d cycles", active_cycles[1] - active_before[1]));
    check(active_cycles[2] - active_before[2] == 10 * 64 + 2, $sformatf("group 2 active %0d cycles", active_cycles[2] - active_before[2]));
    check(active_cycles[3] - active_before[3] == 10 * 256 + 2, $sformatf("group 3 active %0d cycles", active_cycles[3] - active_before[3]));

    // Reopen and read DONE with no FAIL; write START back to 0
    ijtag_scan(4'b1111, 4'b1111, 4'b0000, 9'd0, "reopen");
    ijtag_scan(4'b1111, 4'b0000, 4'b1111, 9'd0, "DONE, no FAIL");
    ijtag_scan(4'b1111, 4'b0000, 4'b1111, 9'd0, "DONE held");

    // A second write of 0 and a write of 1 with the SIB closed start nothing
    ijtag_scan(4'b1010, 4'b0000, 4'b1111, 9'd0, "close SIB0 and SIB2");
    ijtag_scan(4'b1010, 4'b1111, 4'b1111, 9'd0, "START 1 to closed groups 0 and 2 only reaches 1 and 3");
    repeat (10) @(posedge clk);
    check(bist_active === 4'b1010, "groups 1 and 3 rerun, 0 and 2 do not");
    wait_runs_done(4'b1010);
    repeat (5) @(posedge clk);
    ijtag_scan(4'b1111, 4'b0000, 4'b1111, 9'd0, "groups 1 and 3 done again");
    ijtag_scan(4'b1111, 4'b0000, 4'b1111, 9'd0, "every START at 0");

    // Injected stuck-at cells in bank 2 and the tail context
    fault_on = 1'b1;
    ijtag_scan(4'b1111, 4'b0101, 4'b1111, 9'd0, "start groups 0 and 2 with faults");
    repeat (10) @(posedge clk);
    check(bist_active === 4'b0101, "groups 0 and 2 run");
    check(bist_done === 4'b1010, "DONE cleared at the start of a run");
    wait_runs_done(4'b0101);
    fault_on = 1'b0;
    repeat (5) @(posedge clk);
    check(bist_fail === 9'b0_10_00_0100, $sformatf("FAIL bits 0b%b", bist_fail));
    ijtag_scan(4'b1111, 4'b0101, 4'b1111, 9'b0_10_00_0100, "FAIL for bank 2 and the tail context");

    // trst_n closes the SIBs and clears START; nothing restarts, results hold
    for (int g = 0; g < 4; g++) active_before[g] = active_cycles[g];
    tap_trst();
    model_open = '0;
    model_start = '0;
    check(bist_start === 4'b0000, "trst_n clears START");
    repeat (50) @(posedge clk);
    shift_ir(4'b0100, captured_ir);
    ijtag_scan(4'b0000, 4'b0000, 4'b0000, 9'd0, "closed after trst_n");
    ijtag_scan(4'b1111, 4'b0000, 4'b0000, 9'd0, "reopen after trst_n");
    ijtag_scan(4'b1111, 4'b0000, 4'b1111, 9'b0_10_00_0100, "results held over trst_n");
    for (int g = 0; g < 4; g++) begin
      check(active_cycles[g] == active_before[g], $sformatf("group %0d not started by trst_n", g));
    end

    // rst_n cancels a pending start and makes no edge of its own
    drained = 1'b0;
    ijtag_scan(4'b1111, 4'b0100, 4'b1111, 9'b0_10_00_0100, "START group 2 while busy");
    repeat (10) @(posedge clk);
    check(u_mbist_g2.pending === 1'b1, "group 2 start pending");
    rst_n = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(posedge clk_core);
    drained = 1'b1;
    for (int g = 0; g < 4; g++) active_before[g] = active_cycles[g];
    repeat (100) @(posedge clk);
    for (int g = 0; g < 4; g++) begin
      check(active_cycles[g] == active_before[g], $sformatf("group %0d not started after rst_n", g));
    end
    check(bist_done === 4'b0000 && bist_fail === 9'd0, "rst_n clears DONE and FAIL");
    ijtag_scan(4'b1111, 4'b0000, 4'b0000, 9'd0, "after rst_n");
    ijtag_scan(4'b1111, 4'b0100, 4'b0000, 9'd0, "START group 2 again");
    repeat (10) @(posedge clk);
    check(bist_active === 4'b0100, "group 2 runs after a new edge");
    wait_runs_done(4'b0100);
    repeat (5) @(posedge clk);
    ijtag_scan(4'b1111, 4'b0000, 4'b0100, 9'd0, "group 2 done after rst_n");
    check(en_rule_errors == 0, $sformatf("BIST_EN changed only with MEN low (%0d)", en_rule_errors));
    section("IJTAG network and March controllers", errors_at_start);
  endtask

  task automatic test_pads();
    int errors_at_start = errors;
    logic [29:0] expected;
    for (int i = 0; i < 8; i++) begin
      automatic logic [29:0] pattern = 30'($urandom());
      if (i == 0) pattern = 30'h2AAAAAAA;
      if (i == 1) pattern = 30'h15555555;
      {pad_trst_n, pad_tdi, pad_tms, pad_tck, pad_spi_mosi, pad_spi_cs_n, pad_spi_sclk, pad_ing_data,
       pad_ing_sof, pad_ing_valid, pad_ing_clk, pad_scan_en, pad_test_mode, pad_rst_n, pad_clk_core} = pattern;
      {core_tdo, core_irq_n, core_spi_miso, core_eg_data, core_eg_sos, core_eg_valid, core_eg_clk,
       core_ing_xoff} = 23'(~pattern);
      #1;
      check(core_inputs === pattern, $sformatf("input pads 0x%08h", core_inputs));
      expected = {7'd0, ~pattern[22:0]};
      if (pad_test_mode) expected[7:4] = 4'b0000;
      check({pad_tdo, pad_irq_n, pad_spi_miso, pad_eg_data, pad_eg_sos, pad_eg_valid, pad_eg_clk,
             pad_ing_xoff} === expected[22:0], "output pads");
    end
    // Scan outputs replace eg_data[3:0] only in test mode
    core_eg_data = 16'hFFFF;
    pad_test_mode = 1'b1;
    #1;
    check(pad_eg_data === 16'hFFF0, "eg_data[3:0] carry the scan outputs in test mode");
    pad_test_mode = 1'b0;
    #1;
    check(pad_eg_data === 16'hFFFF, "eg_data[3:0] carry the core data in functional mode");
    section("pads", errors_at_start);
  endtask

  task automatic test_test_mode();
    int errors_at_start = errors;
    // The SPI ingress hold is masked in test mode
    spi_write(7'h01, 16'h0003);
    check(!ing_rst_n, "ingress hold before test mode");
    test_mode = 1'b1;
    #1;
    check(ing_rst_n, "ingress reset follows rst_n, not the hold, in test mode");
    ing_clk_run = 1'b0;
    #1;
    for (int i = 0; i < 20; i++) begin
      #(CLK_HALF / 3.0);
      check(clk_ing === clk_core && clk_eg === clk_core && eg_clk_out === clk_core, "test mode puts clk_core on every root");
    end
    rst_n = 1'b0;
    #1;
    check(!core_rst_n && !ing_rst_n && !eg_rst_n, "resets follow rst_n in test mode");
    rst_n = 1'b1;
    #1;
    check(core_rst_n && ing_rst_n && eg_rst_n, "resets bypass the synchronisers in test mode");
    test_mode = 1'b0;
    ing_clk_run = 1'b1;
    section("test mode clocks and resets", errors_at_start);
  endtask

  initial begin
    #(TCK_HALF);
    trst_n = 1'b0;
    #(TCK_HALF);
    trst_n = 1'b1;
    test_resets();
    test_divider();
    test_spi_registers();
    test_spi_framing();
    test_spi_irq();
    test_spi_counters();
    test_tap();
    test_ijtag_bist();
    test_divider();
    test_pads();
    test_test_mode();
    $display("control_tb: %0d checks, %0d mismatches", checks, errors);
    if (errors != 0) begin
      $fatal(1, "control_tb FAILED");
    end
    $display("control_tb PASSED");
    $finish;
  end

endmodule
