// IJTAG network: one segment insertion bit and one test data register per memory group
//
// The SIBs form a chain from tdi to tdo, and an open SIB inserts its group's
// register after itself. Each register holds, from the tdi end, one FAIL bit
// per memory (highest first), DONE and START. START is written at Update-DR
// only while the SIB is open and is held as a level for the March controller.
// DONE and FAIL come from clk and are synchronised into tck here.
module skagit_ijtag (
  input  logic tck,
  input  logic trst_n,
  input  logic select,
  input  logic capture_dr,
  input  logic shift_dr,
  input  logic update_dr,
  input  logic tdi,
  output logic tdo,
  output logic [3:0] start,
  input  logic [3:0] done,
  input  logic [8:0] fail
);

  localparam int NUM_GROUPS = 4;

  // Memories per group and the first FAIL bit of each group, four bits per
  // group with group 0 rightmost
  localparam logic [15:0] GROUP_MEMS = {4'd1, 4'd2, 4'd2, 4'd4};
  localparam logic [15:0] GROUP_FAIL_BASE = {4'd8, 4'd6, 4'd4, 4'd0};

  // chain[g] enters SIB g
  logic [NUM_GROUPS:0] chain;

  assign chain[0] = tdi;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    localparam int MEMS = int'(GROUP_MEMS[4*g +: 4]);
    localparam int FAIL_BASE = int'(GROUP_FAIL_BASE[4*g +: 4]);

    logic done_sync;
    logic [MEMS-1:0] fail_sync;
    logic sib_shift;
    logic sib_open;
    logic start_level;

    // tdr[0] is START, next to tdo, then DONE, then FAIL[0] upwards
    logic [MEMS+1:0] tdr;

    skagit_sync u_done_sync (
      .clk(tck),
      .rst_n(trst_n),
      .d(done[g]),
      .q(done_sync)
    );

    for (genvar i = 0; i < MEMS; i++) begin : g_fail
      skagit_sync u_fail_sync (
        .clk(tck),
        .rst_n(trst_n),
        .d(fail[FAIL_BASE + i]),
        .q(fail_sync[i])
      );
    end

    // Shift stages follow every DR scan, since their contents only reach
    // tdo or an update stage while the IJTAG instruction is selected
    always_ff @(posedge tck) begin
      if (capture_dr) begin
        sib_shift <= sib_open;
      end else if (shift_dr) begin
        sib_shift <= chain[g];
      end
    end

    always_ff @(posedge tck) begin
      if (capture_dr) begin
        tdr <= {fail_sync, done_sync, start_level};
      end else if (shift_dr) begin
        tdr <= {sib_shift, tdr[MEMS+1:1]};
      end
    end

    // Update stages
    always_ff @(posedge tck or negedge trst_n) begin
      if (!trst_n) begin
        sib_open <= 1'b0;
      end else if (select && update_dr) begin
        sib_open <= sib_shift;
      end
    end

    always_ff @(posedge tck or negedge trst_n) begin
      if (!trst_n) begin
        start_level <= 1'b0;
      end else if (select && update_dr && sib_open) begin
        start_level <= tdr[0];
      end
    end

    assign start[g] = start_level;
    assign chain[g+1] = sib_open ? tdr[0] : sib_shift;
  end

  assign tdo = chain[NUM_GROUPS];

endmodule
