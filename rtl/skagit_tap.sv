// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the IJTAG instruction
//
// The 16-state controller, the 4-bit instruction register and the IDCODE and
// bypass registers run on the rising edge of tck. TDO is retimed on the
// falling edge, and this flop is placed beside the tdo pad on the tck pad's
// own clock branch because the half-cycle output budget leaves no room for
// the rest of the tck tree.
module skagit_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic ijtag_select,
  output logic capture_dr,
  output logic shift_dr,
  output logic update_dr,
  output logic network_tdi,
  input  logic network_tdo
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_IJTAG = 4'b0100;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h05A61001;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [31:0] idcode_shift;
  logic bypass;
  logic dr_tdo;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr = state == SHIFT_DR;
  assign update_dr = state == UPDATE_DR;

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  assign ijtag_select = ir == IR_IJTAG;

  // IDCODE and bypass registers
  always_ff @(posedge tck) begin
    if (capture_dr) begin
      idcode_shift <= IDCODE;
    end else if (shift_dr) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (capture_dr) begin
      bypass <= 1'b0;
    end else if (shift_dr) begin
      bypass <= tdi;
    end
  end

  assign network_tdi = tdi;

  // Test data out
  always_comb begin
    case (ir)
      IR_IDCODE: dr_tdo = idcode_shift[0];
      IR_IJTAG: dr_tdo = network_tdo;
      default: dr_tdo = bypass;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_tdo;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
