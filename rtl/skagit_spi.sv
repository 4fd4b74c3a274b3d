// SPI slave and register file
//
// spi_sclk, spi_cs_n and spi_mosi are synchronised into clk and the edges of
// spi_sclk are found by comparing the synchronised level with a delayed copy.
// A 24-bit transaction shifts in R/W, a 7-bit address and 16 data bits. The
// register addressed by the first eight bits is loaded into a read shift
// register, and a write is applied in the cycle after the 24th rising edge.
module skagit_spi
  import skagit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq_n,
  output logic enable,
  output logic ingress_hold,
  output logic [NUM_FLOWS-1:0] flow_admit,
  output logic [FLOW_BITS-1:0] flow_select,
  output logic flow_select_strobe,
  input  logic ingress_ready,
  input  logic drained,
  input  logic xoff,
  input  logic bist_busy,
  input  logic [FREE_BITS-1:0] unreserved_cells,
  input  logic [15:0] flow_backlog,
  input  logic [15:0] flow_frames_in,
  input  logic [31:0] flow_bytes_in,
  input  logic [31:0] flow_bytes_out,
  input  logic event_frame_in,
  input  logic event_drop_room,
  input  logic event_drop_length,
  input  logic event_drop_off,
  input  logic event_abort,
  input  logic event_grant_in,
  input  logic event_grant_drop,
  input  logic event_grant_invalid,
  input  logic event_segment
);

  localparam logic [15:0] CHIP_ID = 16'h5A61;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_FREE_CELLS = 7'h05;
  localparam logic [6:0] ADDR_FRAMES_IN = 7'h06;
  localparam logic [6:0] ADDR_FRAMES_DROPPED_ROOM = 7'h07;
  localparam logic [6:0] ADDR_FRAMES_DROPPED_LENGTH = 7'h08;
  localparam logic [6:0] ADDR_FRAMES_DROPPED_OFF = 7'h09;
  localparam logic [6:0] ADDR_FRAMES_ABORTED = 7'h0A;
  localparam logic [6:0] ADDR_GRANTS_IN = 7'h0B;
  localparam logic [6:0] ADDR_GRANTS_DROPPED = 7'h0C;
  localparam logic [6:0] ADDR_SEGMENTS = 7'h0D;
  localparam logic [6:0] ADDR_FLOW_SELECT = 7'h10;
  localparam logic [6:0] ADDR_FLOW_CONTROL = 7'h11;
  localparam logic [6:0] ADDR_FLOW_BACKLOG = 7'h12;
  localparam logic [6:0] ADDR_FLOW_FRAMES = 7'h13;
  localparam logic [6:0] ADDR_FLOW_BYTES_IN_LOW = 7'h14;
  localparam logic [6:0] ADDR_FLOW_BYTES_IN_HIGH = 7'h15;
  localparam logic [6:0] ADDR_FLOW_BYTES_OUT_LOW = 7'h16;
  localparam logic [6:0] ADDR_FLOW_BYTES_OUT_HIGH = 7'h17;
  localparam logic [6:0] ADDR_NUM_FLOWS = 7'h18;

  localparam int NUM_COUNTERS = 8;

  // Pin synchronisers
  logic sclk_sync;
  logic cs_n_sync;
  logic mosi_sync;

  skagit_sync u_sclk_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_sclk),
    .q(sclk_sync)
  );

  skagit_sync #(.RESET_VALUE(1'b1)) u_cs_n_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(cs_n_sync)
  );

  skagit_sync u_mosi_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_mosi),
    .q(mosi_sync)
  );

  // Edge detection
  logic sclk_q;
  logic sclk_rise;
  logic sclk_fall;

  // The serial engine's clock runs while spi_cs_n is low, while spi_sclk has
  // an edge to take, while a register holds a value to drop, and while the
  // interrupt output has a new value to take
  logic serial_clk;

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_q <= 1'b0;
    end else begin
      if (sclk_sync != sclk_q) begin
        sclk_q <= sclk_sync;
      end
    end
  end

  assign sclk_rise = ~cs_n_sync & sclk_sync & ~sclk_q;
  assign sclk_fall = ~cs_n_sync & ~sclk_sync & sclk_q;

  // Serial engine. A read leaves one low phase of spi_sclk, 45 ns at least,
  // from a falling edge to the master's sampling edge. The synchroniser, the
  // edge compare and the spi_miso register take at most three clk cycles
  // (29.3 ns) of it, and the output pad about 4 ns.
  logic [4:0] bit_count;
  logic [23:0] command;
  logic address_ready;
  logic last_bit;
  logic [15:0] read_value;
  logic [15:0] read_shift;
  logic write;
  logic [6:0] write_address;
  logic [15:0] write_data;

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 5'd0;
    end else if (cs_n_sync) begin
      bit_count <= 5'd0;
    end else if (sclk_rise && bit_count != 5'd24) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  always_ff @(posedge serial_clk) begin
    if (sclk_rise) begin
      command <= {command[22:0], mosi_sync};
    end
  end

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_ready <= 1'b0;
      last_bit <= 1'b0;
    end else begin
      if ((sclk_rise && bit_count == 5'd7) != address_ready) begin
        address_ready <= sclk_rise && bit_count == 5'd7;
      end
      if ((sclk_rise && bit_count == 5'd23) != last_bit) begin
        last_bit <= sclk_rise && bit_count == 5'd23;
      end
    end
  end

  assign write = last_bit & ~command[23];
  assign write_address = command[22:16];
  assign write_data = command[15:0];

  // Read data leaves after falling edges from the ninth bit on
  always_ff @(posedge serial_clk) begin
    if (address_ready) begin
      read_shift <= read_value;
    end else if (sclk_fall) begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (cs_n_sync) begin
      spi_miso <= 1'b0;
    end else if (sclk_fall && bit_count >= 5'd8) begin
      spi_miso <= read_shift[15];
    end
  end

  // Configuration registers. Their clock runs only in the cycle of a write,
  // so the address decode alone selects the register.
  logic config_clk;
  logic [3:0] irq_enable;

  skagit_cg u_config_cg (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      ingress_hold <= 1'b0;
      irq_enable <= 4'b0001;
      flow_select <= '0;
      flow_admit <= '1;
    end else begin
      if (write_address == ADDR_CONTROL) begin
        enable <= write_data[0];
        ingress_hold <= write_data[1];
      end
      if (write_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= write_data[3:0];
      end
      if (write_address == ADDR_FLOW_SELECT) begin
        flow_select <= write_data[FLOW_BITS-1:0];
      end
      if (write_address == ADDR_FLOW_CONTROL) begin
        flow_admit[flow_select] <= write_data[0];
      end
    end
  end

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_select_strobe <= 1'b0;
    end else begin
      if ((write && write_address == ADDR_FLOW_SELECT) != flow_select_strobe) begin
        flow_select_strobe <= write && write_address == ADDR_FLOW_SELECT;
      end
    end
  end

  // Counters and interrupt status, clocked for an event or a write
  logic [NUM_COUNTERS-1:0] events;
  logic [3:0] irq_events;
  logic count_clk;
  logic [NUM_COUNTERS-1:0][15:0] counter;
  logic [3:0] irq_status;
  logic irq_next;

  assign events = {event_segment, event_grant_drop, event_grant_in, event_abort,
                   event_drop_off, event_drop_length, event_drop_room, event_frame_in};
  assign irq_events = {event_abort, event_drop_length, event_drop_room, event_grant_drop | event_grant_invalid};

  // An invalid grant and a full-queue drop can meet in one cycle, so that counter may step by two
  logic [NUM_COUNTERS-1:0][1:0] increment;

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_increment
    if (i == 6) begin : g_grants_dropped
      assign increment[i] = {1'b0, event_grant_drop} + {1'b0, event_grant_invalid};
    end else begin : g_single
      assign increment[i] = {1'b0, events[i]};
    end
  end

  skagit_cg u_count_cg (
    .clk(clk),
    .enable(write | (|events) | event_grant_invalid),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= 16'h0000;
      end else if (write && write_address == ADDR_FRAMES_IN + 7'(i)) begin
        counter[i] <= 16'h0000;
      end else if (increment[i] != 2'd0) begin
        counter[i] <= (counter[i] > 16'hFFFF - 16'(increment[i])) ? 16'hFFFF : counter[i] + 16'(increment[i]);
      end
    end
  end

  // A bit set in the cycle of its clearing write stays set
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'b0000;
    end else if (write && write_address == ADDR_IRQ_STATUS) begin
      irq_status <= (irq_status & ~write_data[3:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_n <= 1'b1;
    end else begin
      if (irq_next != irq_n) begin
        irq_n <= irq_next;
      end
    end
  end

  assign irq_next = ~|(irq_status & irq_enable);

  skagit_cg u_serial_cg (
    .clk(clk),
    .enable((sclk_sync != sclk_q) | ~cs_n_sync | (bit_count != 5'd0) | address_ready | last_bit
            | spi_miso | flow_select_strobe | (irq_next != irq_n)),
    .scan_en(scan_en),
    .gclk(serial_clk)
  );

  // Read multiplexer
  always_comb begin
    case (command[6:0])
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {14'd0, ingress_hold, enable};
      ADDR_STATUS: read_value = {12'd0, bist_busy, xoff, drained, ingress_ready};
      ADDR_IRQ_STATUS: read_value = {12'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {12'd0, irq_enable};
      ADDR_FREE_CELLS: read_value = 16'(unreserved_cells);
      ADDR_FRAMES_IN: read_value = counter[0];
      ADDR_FRAMES_DROPPED_ROOM: read_value = counter[1];
      ADDR_FRAMES_DROPPED_LENGTH: read_value = counter[2];
      ADDR_FRAMES_DROPPED_OFF: read_value = counter[3];
      ADDR_FRAMES_ABORTED: read_value = counter[4];
      ADDR_GRANTS_IN: read_value = counter[5];
      ADDR_GRANTS_DROPPED: read_value = counter[6];
      ADDR_SEGMENTS: read_value = counter[7];
      ADDR_FLOW_SELECT: read_value = 16'(flow_select);
      ADDR_FLOW_CONTROL: read_value = {15'd0, flow_admit[flow_select]};
      ADDR_FLOW_BACKLOG: read_value = flow_backlog;
      ADDR_FLOW_FRAMES: read_value = flow_frames_in;
      ADDR_FLOW_BYTES_IN_LOW: read_value = flow_bytes_in[15:0];
      ADDR_FLOW_BYTES_IN_HIGH: read_value = flow_bytes_in[31:16];
      ADDR_FLOW_BYTES_OUT_LOW: read_value = flow_bytes_out[15:0];
      ADDR_FLOW_BYTES_OUT_HIGH: read_value = flow_bytes_out[31:16];
      ADDR_NUM_FLOWS: read_value = 16'(NUM_FLOWS);
      default: read_value = 16'h0000;
    endcase
  end

endmodule
