// Ingress port: pad capture, message decoder, packer and clock-crossing FIFOs
//
// The decoder works on the beat held in the pad capture registers and writes
// at most one FIFO entry per beat, so an entry is written at the ing_clk edge
// after the one that captured its beat. Frame bytes are packed straight into
// the frame FIFO slot at the write pointer, which only moves when the word is
// complete. Both FIFOs hold their entries in flops and cross into clk through
// Gray pointers, and the frame FIFO presents its head from a register. The
// ingress hold resets the write side and clears the read side at a clk edge.
module skagit_ingress
  import skagit_pkg::*;
(
  input  logic clk_ing,
  input  logic ing_rst_n,
  input  logic scan_en,
  input  logic ing_valid,
  input  logic ing_sof,
  input  logic [15:0] ing_data,

  input  logic clk,
  input  logic rst_n,
  input  logic ingress_hold,
  output logic frame_valid,
  input  logic frame_pop,
  output frame_entry_t frame_entry,
  output logic grant_valid,
  input  logic grant_pop,
  output grant_entry_t grant_entry
);

  typedef enum logic [1:0] {
    MSG_NONE,
    MSG_FRAME_LENGTH,
    MSG_FRAME_DATA,
    MSG_GRANT_SIZE
  } message_state_t;

  // Pad capture
  logic beat_valid;
  logic beat_sof;
  logic [15:0] beat_data;

  always_ff @(posedge clk_ing or negedge ing_rst_n) begin
    if (!ing_rst_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
    end else begin
      if (ing_valid != beat_valid) begin
        beat_valid <= ing_valid;
      end
      if (ing_sof != beat_sof) begin
        beat_sof <= ing_sof;
      end
    end
  end

  always_ff @(posedge clk_ing) begin
    if (ing_valid) begin
      beat_data <= ing_data;
    end
  end

  // Decoder and FIFO storage registers change only on a beat
  logic clk_beat;

  skagit_cg u_cg_beat (
    .clk(clk_ing),
    .enable(beat_valid),
    .scan_en(scan_en),
    .gclk(clk_beat)
  );

  // Message decoder
  message_state_t state;
  logic [7:0] message_flow;
  logic [10:0] bytes_left;
  logic [1:0] slot;
  logic [7:0] frames_begun;
  logic flow_bad;
  logic length_bad;
  logic header_frame;
  logic header_grant;
  logic cut_before_length;
  logic cut_in_data;
  logic tag_push;
  logic data_beat;
  logic last_beat;
  logic word_push;
  logic frame_push;
  logic grant_push;

  assign flow_bad = message_flow >= 8'(NUM_FLOWS);
  assign length_bad = (beat_data < 16'(MIN_FRAME_BYTES)) | (beat_data > 16'(MAX_FRAME_BYTES));
  assign header_frame = beat_valid & beat_sof & (beat_data[15:12] == MSG_FRAME);
  assign header_grant = beat_valid & beat_sof & (beat_data[15:12] == MSG_GRANT);

  // A frame cut off before its length beat still sends one tag, of length 0
  assign cut_before_length = beat_valid & beat_sof & (state == MSG_FRAME_LENGTH);
  assign cut_in_data = beat_valid & beat_sof & (state == MSG_FRAME_DATA);
  assign tag_push = cut_before_length | (beat_valid & ~beat_sof & (state == MSG_FRAME_LENGTH));
  assign data_beat = beat_valid & ~beat_sof & (state == MSG_FRAME_DATA);
  assign last_beat = bytes_left <= 11'd2;
  assign word_push = data_beat & ((slot == 2'd3) | last_beat);
  assign frame_push = tag_push | word_push | cut_in_data;
  assign grant_push = beat_valid & ~beat_sof & (state == MSG_GRANT_SIZE);

  always_ff @(posedge clk_ing or negedge ing_rst_n) begin
    if (!ing_rst_n) begin
      state <= MSG_NONE;
      frames_begun <= '0;
    end else if (header_frame) begin
      state <= MSG_FRAME_LENGTH;
      frames_begun <= frames_begun + 1'b1;
    end else if (header_grant) begin
      state <= MSG_GRANT_SIZE;
    end else if (beat_valid & beat_sof) begin
      state <= MSG_NONE;
    end else if (tag_push & (flow_bad | length_bad)) begin
      state <= MSG_NONE;
    end else if (tag_push) begin
      state <= MSG_FRAME_DATA;
    end else if (grant_push | (data_beat & last_beat)) begin
      state <= MSG_NONE;
    end
  end

  always_ff @(posedge clk_beat) begin
    if (beat_sof) begin
      message_flow <= beat_data[7:0];
    end
    if (tag_push & ~beat_sof) begin
      bytes_left <= beat_data[10:0];
      slot <= 2'd0;
    end else if (data_beat) begin
      bytes_left <= bytes_left - 11'd2;
      slot <= slot + 1'b1;
    end
  end

  // Frame FIFO, written in ing_clk
  logic [3:0] frame_write_bin;
  logic [3:0] frame_write_gray;
  logic [3:0] frame_write_next;
  logic [7:0][1:0] frame_kind;
  logic [7:0] frame_last;
  logic [7:0][2:0] frame_last_bytes_m1;
  logic [7:0][3:0][15:0] frame_data;
  logic [2:0] write_slot;
  logic [15:0] tag_high;
  logic [1:0] push_kind;

  assign write_slot = frame_write_bin[2:0];
  assign frame_write_next = frame_write_bin + 1'b1;
  assign tag_high = {7'd0, flow_bad | (length_bad & ~beat_sof), message_flow};
  assign push_kind = tag_push ? ENTRY_TAG : (word_push ? ENTRY_WORD : ENTRY_ABORT);

  always_ff @(posedge clk_ing or negedge ing_rst_n) begin
    if (!ing_rst_n) begin
      frame_write_bin <= '0;
      frame_write_gray <= '0;
    end else if (frame_push) begin
      frame_write_bin <= frame_write_next;
      frame_write_gray <= frame_write_next ^ (frame_write_next >> 1);
    end
  end

  // Data beats fill their slot, and a tag uses the two low slots
  for (genvar e = 0; e < 8; e++) begin : g_frame_entry
    logic here;

    assign here = write_slot == 3'(e);

    always_ff @(posedge clk_beat) begin
      if (frame_push & here) begin
        frame_kind[e] <= push_kind;
        frame_last[e] <= last_beat;
        frame_last_bytes_m1[e] <= {slot, ~bytes_left[0] | ~last_beat};
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_slot
      always_ff @(posedge clk_beat) begin
        if (data_beat & here & (slot == 2'(3 - k))) begin
          frame_data[e][k] <= beat_data;
        end else if (tag_push & here & (k == 1)) begin
          frame_data[e][k] <= tag_high;
        end else if (tag_push & here & (k == 0)) begin
          frame_data[e][k] <= beat_sof ? 16'd0 : beat_data;
        end
      end
    end
  end

  // Grant FIFO, written in ing_clk
  logic [3:0] grant_write_bin;
  logic [3:0] grant_write_gray;
  logic [3:0] grant_write_next;
  grant_entry_t [7:0] grant_mem;

  assign grant_write_next = grant_write_bin + 1'b1;

  always_ff @(posedge clk_ing or negedge ing_rst_n) begin
    if (!ing_rst_n) begin
      grant_write_bin <= '0;
      grant_write_gray <= '0;
    end else if (grant_push) begin
      grant_write_bin <= grant_write_next;
      grant_write_gray <= grant_write_next ^ (grant_write_next >> 1);
    end
  end

  always_ff @(posedge clk_beat) begin
    if (grant_push) begin
      grant_mem[grant_write_bin[2:0]] <= {message_flow, beat_data, frames_begun};
    end
  end

  // Read side in clk
  logic [3:0] frame_write_sync;
  logic [3:0] frame_read_bin;
  logic [3:0] frame_read_gray;
  logic [3:0] frame_read_next;
  logic [3:0] grant_write_sync;
  logic [3:0] grant_read_bin;
  logic [3:0] grant_read_gray;
  logic [3:0] grant_read_next;
  logic [2:0] read_slot;

  for (genvar i = 0; i < 4; i++) begin : g_frame_sync
    skagit_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(frame_write_gray[i]),
      .q(frame_write_sync[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_grant_sync
    skagit_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(grant_write_gray[i]),
      .q(grant_write_sync[i])
    );
  end

  assign frame_read_next = frame_read_bin + 1'b1;
  assign grant_read_next = grant_read_bin + 1'b1;

  // The frame FIFO's head sits in a register, so that the enqueue decides
  // its pop from flops and the slot mux runs in parallel with that decision
  logic frame_load;

  assign frame_load = (frame_write_sync != frame_read_gray) & (~frame_valid | frame_pop) & ~ingress_hold;

  // The read side's registers change only with an entry waiting, a head to
  // pop, a grant to pop or the hold, and are clocked only then
  logic read_clk;

  skagit_cg u_read_cg (
    .clk(clk),
    .enable((frame_write_sync != frame_read_gray) | frame_valid | grant_pop | ingress_hold),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  // The hold clears the read side at a clk edge rather than through the
  // asynchronous reset, so that the paths from it to the enqueue, bank and
  // free-list registers are ordinary timed paths. The pointer synchronisers
  // are not cleared: the write side is in reset while the hold lasts, so they
  // settle to 0 within two edges, and until then nothing reads them.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read_bin <= '0;
      frame_read_gray <= '0;
      frame_valid <= 1'b0;
    end else if (ingress_hold) begin
      frame_read_bin <= '0;
      frame_read_gray <= '0;
      frame_valid <= 1'b0;
    end else begin
      if (frame_load) begin
        frame_read_bin <= frame_read_next;
        frame_read_gray <= frame_read_next ^ (frame_read_next >> 1);
      end
      if (frame_load | frame_pop) begin
        frame_valid <= frame_load;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (frame_load) begin
      frame_entry <= {frame_kind[read_slot], frame_last[read_slot], frame_last_bytes_m1[read_slot], frame_data[read_slot]};
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_read_bin <= '0;
      grant_read_gray <= '0;
    end else if (ingress_hold) begin
      grant_read_bin <= '0;
      grant_read_gray <= '0;
    end else if (grant_pop) begin
      grant_read_bin <= grant_read_next;
      grant_read_gray <= grant_read_next ^ (grant_read_next >> 1);
    end
  end

  assign read_slot = frame_read_bin[2:0];
  assign grant_valid = (grant_write_sync != grant_read_gray) & ~ingress_hold;
  assign grant_entry = grant_mem[grant_read_bin[2:0]];

  // The host cannot be stopped inside a message, so the core must keep up
  logic [3:0] frame_read_sync;
  logic [3:0] grant_read_sync;

  for (genvar i = 0; i < 4; i++) begin : g_frame_back_sync
    skagit_sync u_sync (
      .clk(clk_ing),
      .rst_n(ing_rst_n),
      .d(frame_read_gray[i]),
      .q(frame_read_sync[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_grant_back_sync
    skagit_sync u_sync (
      .clk(clk_ing),
      .rst_n(ing_rst_n),
      .d(grant_read_gray[i]),
      .q(grant_read_sync[i])
    );
  end

  always_ff @(posedge clk_ing) begin
    if (frame_push) begin
      assert (frame_write_gray != {~frame_read_sync[3:2], frame_read_sync[1:0]})
        else $error("frame FIFO overflow");
    end
    if (grant_push) begin
      assert (grant_write_gray != {~grant_read_sync[3:2], grant_read_sync[1:0]})
        else $error("grant FIFO overflow");
    end
  end

endmodule
