// Enqueue: frame admission, cell allocation, tail context and grant dispatch
//
// A frame is admitted at its tag and reserves every cell it can take, so it
// never stops for lack of room. Its words fill the flow's empty tail cell,
// each closed cell takes a new one and links to it, and the frame is committed
// once all its bank and link writes have landed. An aborted frame's cells are
// walked through their links and pushed back to the free list while later
// frames go on. A grant goes to the grant queue once every frame begun ahead
// of it is resolved.
module skagit_enqueue
  import skagit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic chip_idle,
  input  logic clear,
  input  logic enable,
  input  logic ingress_hold,
  input  logic ingress_ready,
  input  logic [NUM_FLOWS-1:0] flow_admit,

  // Ingress FIFOs
  input  logic frame_valid,
  output logic frame_pop,
  input  frame_entry_t frame_entry,
  input  logic grant_valid,
  output logic grant_pop,
  input  grant_entry_t grant_entry,

  // Fragmenter
  output logic gq_push,
  output logic [FLOW_BITS-1:0] gq_flow,
  output logic [GRANT_BITS-1:0] gq_bytes,
  output logic commit_valid,
  output logic [FLOW_BITS-1:0] commit_flow,
  output logic [10:0] commit_bytes,

  // Shared buffer
  output logic bank_write_valid,
  output logic [1:0] bank_write_bank,
  output logic [CELL_BITS-1:0] bank_write_cell,
  output logic [63:0] bank_write_data,
  input  logic bank_write_idle,
  input  logic bank_write_buffered,
  output logic link_write_req,
  output logic [CELL_BITS-1:0] link_write_cell,
  output link_entry_t link_write_data,
  input  logic link_write_ack,
  output logic link_read_req,
  output logic [CELL_BITS-1:0] link_read_cell,
  input  logic link_read_ack,
  input  logic link_read_valid,
  input  link_entry_t link_read_data,
  input  logic alloc_valid,
  input  logic [CELL_BITS-1:0] alloc_cell,
  output logic alloc_take,
  output logic free_push_req,
  output logic [CELL_BITS-1:0] free_push_cell,
  input  logic free_push_ack,
  input  logic [FREE_BITS-1:0] free_cells,

  // Status and SPI
  output logic ing_xoff,
  output logic [FREE_BITS-1:0] unreserved_cells,
  output logic idle,
  input  logic [FLOW_BITS-1:0] flow_select,
  input  logic flow_select_strobe,
  output logic [15:0] flow_frames_in,
  output logic [31:0] flow_bytes_in,
  output logic event_frame_in,
  output logic event_drop_room,
  output logic event_drop_length,
  output logic event_drop_off,
  output logic event_abort,
  output logic event_grant_invalid,

  // March group 2
  input  bist_req_t bist_g2,
  output logic mismatch_tail
);

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_CONTEXT_1,
    FRAME_CONTEXT_2,
    FRAME_LOAD,
    FRAME_STORE,
    FRAME_DISCARD,
    FRAME_ABORT
  } frame_state_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_PUSH,
    WALK_NEXT,
    WALK_LAST,
    WALK_DONE
  } walk_state_t;

  frame_state_t state;
  walk_state_t walk_state;

  // The frame registers are behind a coarse gate of their own, and the
  // unit's other registers behind one for the whole unit
  logic clk_unit;
  logic clk_frame;

  // The ingress hold clears the frame FIFO's head register at the next edge,
  // so the head is ignored from the cycle in which the hold rises
  logic head_valid;

  assign head_valid = frame_valid & ~ingress_hold;

  // The frame registers load only with an entry at the FIFO head, or in the
  // states that read the context or end an abort, so a frame that arrives
  // slowly leaves this clock stopped between its words
  skagit_cg u_cg_frame (
    .clk(clk),
    .enable(head_valid | ((state != FRAME_IDLE) & (state != FRAME_STORE))),
    .scan_en(scan_en),
    .gclk(clk_frame)
  );

  // Tail context RAM: tail cell in 9:0, frames in 31:16, bytes in 63:32
  logic ctx_men_q;
  logic ctx_wen_q;
  logic ctx_ren_q;
  logic [FLOW_BITS-1:0] ctx_addr_q;
  logic [63:0] ctx_din_q;
  logic [63:0] ctx_dout;

  skagit_sram_1p #(.WORDS(64), .BITS(64)) u_ctx_tail (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .men(ctx_men_q), .wen(ctx_wen_q), .ren(ctx_ren_q),
    .addr(ctx_addr_q), .din(ctx_din_q), .dout_q(ctx_dout),
    .bist(bist_g2), .bist_mismatch(mismatch_tail)
  );

  // Tag decode
  logic tag_bad;
  logic [FLOW_BITS-1:0] tag_flow;
  logic [10:0] tag_length;
  logic [6:0] tag_cells;
  logic tag_cut;
  logic tag_off;
  logic tag_room;
  logic [FREE_BITS-1:0] reserved;
  logic [FREE_BITS-1:0] unreserved_q;

  assign tag_bad = frame_entry.data[24];
  assign tag_flow = frame_entry.data[16 +: FLOW_BITS];
  assign tag_length = frame_entry.data[10:0];
  assign tag_cells = {1'b0, tag_length[10:5]} + 7'(|tag_length[4:0]);
  assign tag_cut = tag_length == 11'd0;
  assign tag_off = ~enable | ~flow_admit[tag_flow];
  // ceil(L / 32) > U exactly when L > 32 U, which needs no adder in the tag path
  assign tag_room = {5'd0, tag_length} > {unreserved_q, 5'd0};

  logic entry_tag;
  logic entry_word;
  logic entry_abort;
  logic tag_take;
  logic admit;

  assign entry_tag = head_valid & (frame_entry.kind == ENTRY_TAG);
  assign entry_word = head_valid & (frame_entry.kind == ENTRY_WORD);
  assign entry_abort = head_valid & (frame_entry.kind == ENTRY_ABORT);
  assign tag_take = (state == FRAME_IDLE) & entry_tag;
  assign admit = tag_take & ~tag_bad & ~tag_off & ~tag_cut & ~tag_room;

  // Frame being stored
  logic [FLOW_BITS-1:0] frame_flow;
  logic [10:0] frame_length;
  logic [10:0] length_field;
  logic [6:0] cells_left;
  logic [1:0] word_index;
  logic first_word;
  logic closed_any;
  logic [CELL_BITS-1:0] second_cell;
  logic [CELL_BITS-1:0] cur_cell;
  logic [15:0] base_frames;
  logic [31:0] base_bytes;
  logic [NUM_FLOWS-1:0] flow_valid;

  logic context_valid;
  logic storing;
  logic loading;
  logic [CELL_BITS-1:0] context_tail;
  logic [15:0] context_frames;
  logic [31:0] context_bytes;
  logic [CELL_BITS-1:0] cell_now;
  logic [15:0] frames_now;
  logic [31:0] bytes_now;

  assign loading = state == FRAME_LOAD;
  assign storing = loading | (state == FRAME_STORE);
  assign context_tail = context_valid ? ctx_dout[CELL_BITS-1:0] : CELL_BITS'(frame_flow);
  assign context_frames = context_valid ? ctx_dout[31:16] : 16'd0;
  assign context_bytes = context_valid ? ctx_dout[63:32] : 32'd0;
  assign cell_now = loading ? context_tail : cur_cell;
  assign frames_now = loading ? context_frames : base_frames;
  assign bytes_now = loading ? context_bytes : base_bytes;

  // Word handling
  logic commit_pending;
  logic commit_link_wait;
  logic commit_fire;
  logic word_last;
  logic word_closes;
  logic length_mismatch;
  logic word_drop;
  logic word_stall;
  logic word_store;
  logic frame_done;
  logic abort_now;
  logic release_now;

  assign word_last = frame_entry.last;
  assign word_closes = word_last | (word_index == 2'd3);
  assign length_mismatch = frame_entry.data[47:32] != 16'(length_field);
  assign word_drop = storing & entry_word & first_word & length_mismatch;
  assign word_stall = word_closes & (~alloc_valid | link_write_req | (word_last & commit_pending & ~commit_fire));
  assign word_store = storing & entry_word & ~word_drop & ~word_stall;
  assign frame_done = word_store & word_last;
  assign alloc_take = word_store & word_closes;

  // Aborted by the host, or by the ingress reset while partly stored. An abort
  // is taken during the context read too, so that frames cut right after
  // their length beat keep pace with the bus.
  logic admitted;

  assign admitted = (state == FRAME_CONTEXT_1) | (state == FRAME_CONTEXT_2) | storing;
  assign abort_now = admitted & (ingress_hold | entry_abort);
  assign release_now = abort_now | word_drop;

  // A new abort starts the walker, or joins a walk that has not reached its
  // last cell yet, as long as the link port register is free for the join
  logic [CELL_BITS-1:0] walk_cell;
  logic [CELL_BITS-1:0] walk_end;
  logic walk_start;
  logic walk_extend;

  assign walk_start = (state == FRAME_ABORT) & (walk_state == WALK_IDLE);
  assign walk_extend = (state == FRAME_ABORT)
                       & ((walk_state == WALK_READ) | (walk_state == WALK_PUSH))
                       & ~link_write_req;

  logic discard_pop;

  assign discard_pop = (state == FRAME_DISCARD) & head_valid;
  assign frame_pop = tag_take | word_drop | word_store | (admitted & entry_abort) | discard_pop;

  // Frame state
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      state <= FRAME_IDLE;
    end else begin
      case (state)
        FRAME_IDLE: begin
          if (admit) begin
            state <= FRAME_CONTEXT_1;
          end else if (tag_take & ~tag_bad & ~tag_cut & (tag_off | tag_room)) begin
            state <= FRAME_DISCARD;
          end
        end
        FRAME_CONTEXT_1: begin
          if (abort_now) begin
            state <= FRAME_IDLE;
          end else begin
            state <= FRAME_CONTEXT_2;
          end
        end
        FRAME_CONTEXT_2: begin
          if (abort_now) begin
            state <= FRAME_IDLE;
          end else begin
            state <= FRAME_LOAD;
          end
        end
        FRAME_LOAD, FRAME_STORE: begin
          if (abort_now & closed_any) begin
            state <= FRAME_ABORT;
          end else if (abort_now) begin
            state <= FRAME_IDLE;
          end else if (frame_done | (word_drop & word_last)) begin
            state <= FRAME_IDLE;
          end else if (word_drop) begin
            state <= FRAME_DISCARD;
          end else begin
            state <= FRAME_STORE;
          end
        end
        FRAME_DISCARD: begin
          if (ingress_hold | (discard_pop & ((frame_entry.kind == ENTRY_ABORT) | word_last))) begin
            state <= FRAME_IDLE;
          end
        end
        default: begin
          if (walk_start | walk_extend) begin
            state <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_frame) begin
    if (tag_take) begin
      frame_flow <= tag_flow;
      context_valid <= flow_valid[tag_flow];
      frame_length <= tag_length;
      length_field <= tag_length - 11'd6;
      cells_left <= tag_cells;
      word_index <= 2'd0;
      first_word <= 1'b1;
      closed_any <= 1'b0;
    end
    if (loading) begin
      base_frames <= context_frames;
      base_bytes <= context_bytes;
    end
    if (word_store) begin
      word_index <= word_index + 1'b1;
      first_word <= 1'b0;
    end
    if (alloc_take) begin
      cells_left <= cells_left - 1'b1;
      closed_any <= 1'b1;
      cur_cell <= alloc_cell;
    end else if (loading) begin
      cur_cell <= context_tail;
    end
    if (alloc_take & ~closed_any) begin
      second_cell <= alloc_cell;
    end
  end

  // Bank writes
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_valid <= 1'b0;
    end else begin
      if (word_store != bank_write_valid) begin
        bank_write_valid <= word_store;
      end
    end
  end

  // The write data loads with any word at the head, whether or not it is
  // stored this cycle, to keep the drop and stall decisions off its enable
  always_ff @(posedge clk_frame) begin
    if (storing & entry_word) begin
      bank_write_bank <= word_index;
      bank_write_cell <= cell_now;
      bank_write_data <= frame_entry.data;
    end
  end

  // Link write of each closed cell, or of a walk's last cell to extend the walk
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      link_write_req <= 1'b0;
    end else if (alloc_take | walk_extend | link_write_ack) begin
      link_write_req <= alloc_take | walk_extend;
    end
  end

  always_ff @(posedge clk_frame) begin
    if (alloc_take) begin
      link_write_cell <= cell_now;
      link_write_data.next <= alloc_cell;
      link_write_data.end_of_frame <= word_last;
      link_write_data.fill_m1 <= word_last ? {word_index, frame_entry.last_bytes_m1} : 5'd31;
    end else if (walk_extend) begin
      link_write_cell <= walk_end;
      link_write_data <= {second_cell, 1'b0, 5'd0};
    end
  end

  // Commit once the frame's last link write has been acked and its last bank
  // write has left the write buffer. A write on its way into the macro lands
  // at the end of the cycle, before any read that the commit can cause.
  logic [FLOW_BITS-1:0] pending_flow;
  logic [10:0] pending_bytes;
  logic [7:0] commit_index;
  logic [7:0] tag_count;

  assign commit_fire = commit_pending & ~commit_link_wait & ~bank_write_buffered & ~bank_write_valid;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_link_wait <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      if (frame_done | commit_fire) begin
        commit_pending <= frame_done;
      end
      if (frame_done | link_write_ack) begin
        commit_link_wait <= frame_done;
      end
      if (commit_fire != commit_valid) begin
        commit_valid <= commit_fire;
      end
    end
  end

  // The next frame can end in the cycle in which this one commits, so the
  // commit outputs have their own registers
  always_ff @(posedge clk_frame) begin
    if (frame_done) begin
      pending_flow <= frame_flow;
      pending_bytes <= frame_length;
      commit_index <= tag_count - 1'b1;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (commit_fire) begin
      commit_flow <= pending_flow;
      commit_bytes <= pending_bytes;
    end
  end

  // Reservations
  logic [FREE_BITS-1:0] unreserved_next;
  logic xoff_next;

  assign unreserved_next = free_cells - reserved;
  assign xoff_next = ~enable | ~ingress_ready | (unreserved_q < 11'(XOFF_CELLS));

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      unreserved_q <= '0;
      ing_xoff <= 1'b1;
    end else begin
      if (admit) begin
        reserved <= reserved + 11'(tag_cells);
      end else if (alloc_take) begin
        reserved <= reserved - 1'b1;
      end else if (release_now) begin
        reserved <= reserved - 11'(cells_left);
      end
      if (unreserved_next != unreserved_q) begin
        unreserved_q <= unreserved_next;
      end
      if (xoff_next != ing_xoff) begin
        ing_xoff <= xoff_next;
      end
    end
  end

  assign unreserved_cells = unreserved_q;

  // Tail context port: frame end write, tag read, snapshot read
  logic snapshot_pending;
  logic [FLOW_BITS-1:0] snapshot_flow;
  logic snapshot_zero;
  logic snapshot_read;
  logic snapshot_1;
  logic snapshot_2;
  logic snapshot_3;
  logic ctx_access;

  assign snapshot_zero = snapshot_pending & (clear | ~flow_valid[snapshot_flow]);
  assign snapshot_read = snapshot_pending & ~snapshot_zero & ~frame_done & ~admit;
  assign ctx_access = frame_done | admit | snapshot_read;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      ctx_men_q <= 1'b0;
      flow_valid <= '0;
    end else begin
      if (ctx_access != ctx_men_q) begin
        ctx_men_q <= ctx_access;
      end
      if (clear) begin
        flow_valid <= '0;
      end else if (frame_done) begin
        flow_valid[frame_flow] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    if (ctx_access) begin
      ctx_wen_q <= frame_done;
      ctx_ren_q <= ~frame_done;
    end
    if (frame_done) begin
      ctx_addr_q <= frame_flow;
      ctx_din_q <= {bytes_now + 32'(frame_length), frames_now + 1'b1, 6'd0, alloc_cell};
    end else if (admit) begin
      ctx_addr_q <= tag_flow;
    end else if (snapshot_read) begin
      ctx_addr_q <= snapshot_flow;
    end
  end

  // Per-flow snapshot for the SPI
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_1 <= 1'b0;
      snapshot_2 <= 1'b0;
      snapshot_3 <= 1'b0;
    end else begin
      if (flow_select_strobe | snapshot_zero | snapshot_read) begin
        snapshot_pending <= flow_select_strobe;
      end
      if (snapshot_read != snapshot_1) begin
        snapshot_1 <= snapshot_read;
      end
      if (snapshot_1 != snapshot_2) begin
        snapshot_2 <= snapshot_1;
      end
      if (snapshot_2 != snapshot_3) begin
        snapshot_3 <= snapshot_2;
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    if (flow_select_strobe) begin
      snapshot_flow <= flow_select;
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      flow_frames_in <= 16'd0;
      flow_bytes_in <= 32'd0;
    end else if (snapshot_zero) begin
      flow_frames_in <= 16'd0;
      flow_bytes_in <= 32'd0;
    end else if (snapshot_3) begin
      flow_frames_in <= ctx_dout[31:16];
      flow_bytes_in <= ctx_dout[63:32];
    end
  end

  // Abort walk: read each taken cell's link before giving the cell back,
  // because a returned cell can be allocated and relinked at once
  logic [CELL_BITS-1:0] walk_next;
  logic walk_next_valid;

  assign link_read_req = walk_state == WALK_READ;
  assign link_read_cell = walk_cell;
  assign free_push_req = (walk_state == WALK_PUSH) | (walk_state == WALK_LAST);
  assign free_push_cell = walk_cell;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_next_valid <= 1'b0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start & (second_cell == cur_cell)) begin
            walk_state <= WALK_LAST;
          end else if (walk_start) begin
            walk_state <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (link_read_ack) begin
            walk_state <= WALK_PUSH;
          end
        end
        WALK_PUSH: begin
          if (free_push_ack) begin
            walk_state <= WALK_NEXT;
          end
        end
        WALK_NEXT: begin
          if (walk_next_valid & (walk_next == walk_end)) begin
            walk_state <= WALK_LAST;
          end else if (walk_next_valid) begin
            walk_state <= WALK_READ;
          end
        end
        WALK_LAST: begin
          if (free_push_ack) begin
            walk_state <= WALK_DONE;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
      if (link_read_valid | (walk_state == WALK_NEXT)) begin
        walk_next_valid <= link_read_valid;
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    if (walk_start) begin
      walk_cell <= second_cell;
    end else if ((walk_state == WALK_NEXT) & walk_next_valid) begin
      walk_cell <= walk_next;
    end
    if (walk_start | walk_extend) begin
      walk_end <= cur_cell;
    end
    if (link_read_valid) begin
      walk_next <= link_read_data.next;
    end
  end

  // Grants wait for every frame begun ahead of them
  logic [7:0] resolved;
  logic [7:0] resolved_past;
  logic grant_ok;

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else if (ingress_hold) begin
      tag_count <= '0;
    end else if (tag_take) begin
      tag_count <= tag_count + 1'b1;
    end
  end

  // A frame counts as resolved in the cycle its commit fires, because the
  // grant then reaches the fragmenter together with commit_valid
  always_comb begin
    if (commit_pending & ~commit_fire) begin
      resolved = commit_index;
    end else if (admitted) begin
      resolved = tag_count - 1'b1;
    end else begin
      resolved = tag_count;
    end
  end

  // The count steps by two when the frame after a grant is dropped while the
  // frame before it waits for its commit, so the grant goes once the count
  // has reached its stamp or passed it by less than half the range
  assign resolved_past = resolved - grant_entry.frames;
  assign grant_pop = grant_valid & ~resolved_past[7];
  assign grant_ok = enable
                    & (grant_entry.flow < 8'(NUM_FLOWS))
                    & (grant_entry.bytes >= 16'(MIN_GRANT_BYTES))
                    & (grant_entry.bytes <= 16'(MAX_GRANT_BYTES));

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      gq_push <= 1'b0;
    end else begin
      if ((grant_pop & grant_ok) != gq_push) begin
        gq_push <= grant_pop & grant_ok;
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    if (grant_pop & grant_ok) begin
      gq_flow <= grant_entry.flow[FLOW_BITS-1:0];
      gq_bytes <= grant_entry.bytes[GRANT_BITS-1:0];
    end
  end

  // Events
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      event_frame_in <= 1'b0;
      event_drop_room <= 1'b0;
      event_drop_length <= 1'b0;
      event_drop_off <= 1'b0;
      event_abort <= 1'b0;
      event_grant_invalid <= 1'b0;
    end else begin
      event_frame_in <= commit_fire;
      if ((tag_take & ~tag_bad & ~tag_off & tag_room) != event_drop_room) begin
        event_drop_room <= tag_take & ~tag_bad & ~tag_off & tag_room;
      end
      if (((tag_take & tag_bad) | word_drop) != event_drop_length) begin
        event_drop_length <= (tag_take & tag_bad) | word_drop;
      end
      if ((tag_take & ~tag_bad & tag_off) != event_drop_off) begin
        event_drop_off <= tag_take & ~tag_bad & tag_off;
      end
      if (((tag_take & ~tag_bad & ~tag_off & tag_cut) | abort_now) != event_abort) begin
        event_abort <= (tag_take & ~tag_bad & ~tag_off & tag_cut) | abort_now;
      end
      if ((grant_pop & ~grant_ok) != event_grant_invalid) begin
        event_grant_invalid <= grant_pop & ~grant_ok;
      end
    end
  end

  // The unit's clock runs while a frame, a grant, a commit, a context access,
  // a snapshot or an abort walk is in hand, while a status register has a new
  // value to take, and for one cycle to drop each event and request. A frame
  // waiting for its next word leaves it stopped, since in FRAME_STORE only a
  // word or the ingress hold moves the state, and so does a grant waiting for
  // the frames ahead of it.
  skagit_cg u_cg_unit (
    .clk(clk),
    .enable(head_valid | ((state != FRAME_IDLE) & ((state != FRAME_STORE) | ingress_hold))
            | bank_write_valid | link_write_req
            | commit_pending | commit_valid | (unreserved_next != unreserved_q) | (xoff_next != ing_xoff)
            | ctx_men_q | clear | flow_select_strobe | snapshot_pending | snapshot_1 | snapshot_2 | snapshot_3
            | (walk_state != WALK_IDLE) | link_read_valid | (ingress_hold & (tag_count != 8'd0))
            | grant_pop | gq_push | event_frame_in | event_drop_room | event_drop_length | event_drop_off
            | event_abort | event_grant_invalid),
    .scan_en(scan_en),
    .gclk(clk_unit)
  );

  assign idle = (state == FRAME_IDLE)
                & (walk_state == WALK_IDLE)
                & ~commit_pending
                & bank_write_idle
                & ~bank_write_valid
                & ~snapshot_pending
                & ~snapshot_1
                & ~snapshot_2
                & ~snapshot_3
                & ~gq_push;

  // The reservation covers every cell a stored frame takes
  always_ff @(posedge clk) begin
    if (frame_done) begin
      assert (cells_left == 7'd1)
        else $error("frame %0d ended with %0d cells still reserved", tag_count, cells_left);
    end
  end

endmodule
