// Fragmenter: grant queue, head context with bypass, chain walk and cell freeing
//
// Grants wait in the two-port grant queue and enter the prefetch register one
// at a time, which reads the flow's head context. In cycle 3 the data bytes,
// header fields and next sequence come from that context, or from the update
// register when it holds the same flow, and the walker then moves the update
// register's head across cells and frames with link hops and frame-length
// reads. The walker hands byte spans to the reader, and the next grant waits
// for the walk's end state.
module skagit_frag
  import skagit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic chip_idle,
  input  logic clear,
  input  logic enable,

  // Grants and commits from the enqueue
  input  logic gq_push,
  input  logic [FLOW_BITS-1:0] gq_flow,
  input  logic [GRANT_BITS-1:0] gq_bytes,
  input  logic commit_valid,
  input  logic [FLOW_BITS-1:0] commit_flow,
  input  logic [10:0] commit_bytes,

  // Bank reads
  output logic bank_read_valid,
  output logic [1:0] bank_read_bank,
  output logic [CELL_BITS-1:0] bank_read_cell,
  output logic [READ_TAG_BITS-1:0] bank_read_tag,
  input  logic read_valid,
  input  logic [63:0] read_data,
  input  logic [READ_TAG_BITS-1:0] read_tag,

  // Link reads
  output logic [1:0] link_read_req,
  output logic [1:0][CELL_BITS-1:0] link_read_cell,
  input  logic [1:0] link_read_ack,
  input  logic [1:0] link_read_valid,
  input  link_entry_t link_read_data,

  // Free list
  output logic free_push_req,
  output logic [CELL_BITS-1:0] free_push_cell,
  input  logic free_push_ack,

  // Aligner
  output logic header_valid,
  input  logic header_ready,
  output header_t header,
  input  logic aligner_credit,
  output logic idle,

  // SPI
  input  logic [FLOW_BITS-1:0] flow_select,
  input  logic flow_select_strobe,
  output logic [15:0] flow_backlog,
  output logic [31:0] flow_bytes_out,
  output logic event_grant_in,
  output logic event_grant_drop,
  output logic event_segment,

  // March groups 2 and 3
  input  bist_req_t bist_g2,
  output logic mismatch_head,
  input  bist_req_t bist_g3,
  output logic mismatch_grantq
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_CONSUME,
    WALK_LENGTH,
    WALK_LINK
  } walk_state_t;

  // Coarse clock gate
  logic busy;
  logic commit_q;
  logic gclk;

  skagit_cg u_cg (
    .clk(clk),
    .enable(busy | gq_push | commit_valid | commit_q | flow_select_strobe | aligner_credit | clear),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Grant queue write port
  logic write_valid;
  logic [7:0] write_addr;
  logic [FLOW_BITS-1:0] write_flow;
  logic [GRANT_BITS-1:0] write_bytes;
  logic [8:0] queue_wptr;
  logic [8:0] queue_rptr;
  logic [8:0] queue_waiting;
  logic grant_accept;

  assign grant_accept = gq_push & ~queue_waiting[8] & ~clear;
  assign event_grant_in = write_valid;
  assign event_grant_drop = gq_push & queue_waiting[8];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= grant_accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (grant_accept) begin
      write_addr <= queue_wptr[7:0];
      write_flow <= gq_flow;
      write_bytes <= gq_bytes;
    end
  end

  // Grant queue read port and prefetch register
  logic queue_read;
  logic queue_read_wait;
  logic queue_head_valid;
  logic [7:0] queue_read_addr;
  logic [31:0] queue_dout;
  logic queue_readable;
  logic queue_issue;
  logic queue_take;
  logic bypass;
  logic prefetch_valid;
  logic prefetch_free;
  logic prefetch_load;
  logic [1:0] prefetch_phase;
  logic [FLOW_BITS-1:0] prefetch_flow;
  logic [GRANT_BITS-1:0] prefetch_bytes;
  logic [GRANT_BITS-1:0] prefetch_payload;
  logic [FLOW_BITS-1:0] load_flow;
  logic [GRANT_BITS-1:0] load_bytes;
  logic compute;

  assign queue_readable = (queue_wptr - queue_rptr) > {8'd0, write_valid};
  assign prefetch_free = ~prefetch_valid | compute;
  assign queue_take = prefetch_free & queue_head_valid;
  assign queue_issue = queue_readable & ~queue_read & ~queue_read_wait & (~queue_head_valid | queue_take);

  // The two-port macro has no same-address bypass, so a lone grant goes straight to the prefetch register
  assign bypass = write_valid & prefetch_free & (queue_waiting == 9'd1);
  assign prefetch_load = bypass | queue_take;
  assign load_flow = bypass ? write_flow : queue_dout[GRANT_BITS+FLOW_BITS-1:GRANT_BITS];
  assign load_bytes = bypass ? write_bytes : queue_dout[GRANT_BITS-1:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
      queue_waiting <= '0;
      queue_read <= 1'b0;
      queue_read_wait <= 1'b0;
      queue_head_valid <= 1'b0;
    end else if (clear) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
      queue_waiting <= '0;
      queue_read <= 1'b0;
      queue_read_wait <= 1'b0;
      queue_head_valid <= 1'b0;
    end else begin
      if (grant_accept) begin
        queue_wptr <= queue_wptr + 9'd1;
      end
      if (queue_issue | bypass) begin
        queue_rptr <= queue_rptr + 9'd1;
      end
      if (grant_accept | prefetch_load) begin
        queue_waiting <= queue_waiting + 9'(grant_accept) - 9'(prefetch_load);
      end
      queue_read <= queue_issue;
      queue_read_wait <= queue_read;
      if (queue_read_wait | queue_take) begin
        queue_head_valid <= queue_read_wait;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_issue) begin
      queue_read_addr <= queue_rptr[7:0];
    end
  end

  skagit_sram_2p u_grantq (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .write_men(write_valid), .write_addr(write_addr),
    .write_data({{(32 - GRANT_BITS - FLOW_BITS){1'b0}}, write_flow, write_bytes}),
    .read_men(queue_read), .read_addr(queue_read_addr), .dout_q(queue_dout),
    .bist(bist_g3), .bist_mismatch(mismatch_grantq)
  );

  // Update register: the newest head state of one flow
  logic update_valid;
  logic [FLOW_BITS-1:0] update_flow;
  logic [CELL_BITS-1:0] update_cell;
  logic [4:0] update_offset;
  logic [10:0] update_remain;
  logic [12:0] update_sequence;
  logic [31:0] update_sent;
  logic [12:0] update_data;
  logic writeback;

  // Head context port: write-back first, then a snapshot, then the prefetched grant
  logic context_men;
  logic context_wen;
  logic context_ren;
  logic [FLOW_BITS-1:0] context_addr;
  logic [63:0] context_din;
  logic [63:0] context_dout;
  logic snapshot_pending;
  logic [FLOW_BITS-1:0] snapshot_flow;
  logic snapshot_go;
  logic snapshot_hit;
  logic snapshot_read;
  logic [2:0] snapshot_stage;
  logic snapshot_valid;
  logic grant_read;
  logic [FLOW_BITS-1:0] grant_read_flow;
  logic [NUM_FLOWS-1:0] head_valid;

  assign snapshot_go = snapshot_pending & ~writeback & ~clear & ~(prefetch_valid & (prefetch_phase != 2'd0) & ~compute);
  assign snapshot_hit = update_valid & (update_flow == snapshot_flow);
  assign snapshot_read = snapshot_go & ~snapshot_hit;
  assign grant_read = ~writeback & ~snapshot_read & (prefetch_load | (prefetch_valid & (prefetch_phase == 2'd0)));
  assign grant_read_flow = prefetch_load ? load_flow : prefetch_flow;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      context_men <= 1'b0;
    end else begin
      context_men <= writeback | snapshot_read | grant_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (writeback | snapshot_read | grant_read) begin
      context_wen <= writeback;
      context_ren <= ~writeback;
    end
    if (writeback) begin
      context_addr <= update_flow;
    end else if (snapshot_read) begin
      context_addr <= snapshot_flow;
    end else if (grant_read) begin
      context_addr <= grant_read_flow;
    end
    if (writeback) begin
      context_din <= {update_sent, update_sequence, update_cell, update_offset, 4'd0};
    end
  end

  skagit_sram_1p #(.WORDS(NUM_FLOWS), .BITS(64)) u_ctx_head (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .men(context_men), .wen(context_wen), .ren(context_ren),
    .addr(context_addr), .din(context_din), .dout_q(context_dout),
    .bist(bist_g2), .bist_mismatch(mismatch_head)
  );

  // SPI snapshot of the bytes sent
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_stage <= '0;
    end else begin
      if (flow_select_strobe | snapshot_go) begin
        snapshot_pending <= flow_select_strobe;
      end
      snapshot_stage <= {snapshot_stage[1:0], snapshot_read};
    end
  end

  always_ff @(posedge gclk) begin
    if (flow_select_strobe) begin
      snapshot_flow <= flow_select;
    end
    if (snapshot_read) begin
      snapshot_valid <= head_valid[snapshot_flow];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flow_bytes_out <= '0;
    end else if (snapshot_go & snapshot_hit) begin
      flow_bytes_out <= update_sent;
    end else if (snapshot_stage[2]) begin
      flow_bytes_out <= snapshot_valid ? context_dout[63:32] : 32'd0;
    end
  end

  // Prefetch register
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_phase <= '0;
    end else begin
      if (prefetch_load | compute) begin
        prefetch_valid <= prefetch_load;
      end
      if (prefetch_load) begin
        prefetch_phase <= grant_read ? 2'd1 : 2'd0;
      end else if (grant_read | (prefetch_phase == 2'd1) | (prefetch_phase == 2'd2)) begin
        prefetch_phase <= prefetch_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (prefetch_load) begin
      prefetch_flow <= load_flow;
      prefetch_bytes <= load_bytes;
      prefetch_payload <= load_bytes - GRANT_BITS'(HEADER_BYTES);
    end
  end

  // Flow state array: backlog, bytes left and context valid bits
  logic [NUM_FLOWS-1:0][15:0] backlog;
  logic [NUM_FLOWS-1:0][10:0] remain;
  logic [FLOW_BITS-1:0] commit_flow_q;
  logic [10:0] commit_bytes_q;
  logic segment_q;
  logic [15:0] commit_sum;
  logic [15:0] segment_sum;
  logic [15:0] prefetch_backlog;
  logic [10:0] prefetch_remain;
  logic prefetch_context_valid;
  logic [15:0] commit_read;
  logic [15:0] segment_read;
  logic [FLOW_BITS-1:0] commit_read_flow;
  logic [FLOW_BITS-1:0] segment_read_flow;
  logic [15:0] segment_delta;

  // Two read ports with registered selects: the commit's flow or else the SPI's, the segment's flow or
  // else the prefetched one. The segment adds a commit to its own flow in the same cycle.
  assign commit_read = backlog[commit_read_flow];
  assign segment_read = backlog[segment_read_flow];
  assign commit_sum = commit_read + {5'd0, commit_bytes_q};
  assign segment_sum = segment_read + segment_delta;

  always_ff @(posedge clk) begin
    if ((commit_valid ? commit_flow : flow_select) != commit_read_flow) begin
      commit_read_flow <= commit_valid ? commit_flow : flow_select;
    end
    // Loaded only with a new value, so that an idle chip does not clock it
    if (~commit_q & (commit_read != flow_backlog)) begin
      flow_backlog <= commit_read;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      segment_q <= 1'b0;
    end else begin
      commit_q <= commit_valid;
      segment_q <= compute;
    end
  end

  always_ff @(posedge gclk) begin
    if (commit_valid) begin
      commit_flow_q <= commit_flow;
      commit_bytes_q <= commit_bytes;
    end
  end

  for (genvar f = 0; f < NUM_FLOWS; f++) begin : g_flow
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        backlog[f] <= '0;
        head_valid[f] <= 1'b0;
      end else if (clear) begin
        backlog[f] <= '0;
        head_valid[f] <= 1'b0;
      end else begin
        if (segment_q & (update_flow == f)) begin
          backlog[f] <= segment_sum;
        end else if (commit_q & (commit_flow_q == f)) begin
          backlog[f] <= commit_sum;
        end
        if (writeback & (update_flow == f)) begin
          head_valid[f] <= 1'b1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (writeback & (update_flow == f)) begin
        remain[f] <= update_remain;
      end
    end
  end

  // The prefetched flow's state is read every cycle, so that it has seen the last segment's subtraction
  always_ff @(posedge gclk) begin
    if (prefetch_valid & ~segment_q) begin
      prefetch_backlog <= segment_read;
    end
    if (prefetch_valid) begin
      prefetch_remain <= remain[prefetch_flow];
      prefetch_context_valid <= head_valid[prefetch_flow];
    end
  end

  // Cycle 3: context selection, segment size and header fields
  logic same_flow;
  logic [CELL_BITS-1:0] select_cell;
  logic [4:0] select_offset;
  logic [10:0] select_remain;
  logic [12:0] select_sequence;
  logic [31:0] select_sent;
  logic payload_short;
  logic [12:0] data_bytes;
  logic backlog_empty;
  logic first_frame;
  logic compute_1;
  logic compute_2;
  logic link_free;
  walk_state_t walk_state;

  assign same_flow = update_valid & (update_flow == prefetch_flow);
  always_comb begin
    if (same_flow) begin
      select_cell = update_cell;
      select_offset = update_offset;
      select_remain = update_remain;
      select_sequence = update_sequence;
      select_sent = update_sent;
    end else if (prefetch_context_valid) begin
      select_cell = context_dout[18:9];
      select_offset = context_dout[8:4];
      select_remain = prefetch_remain;
      select_sequence = context_dout[31:19];
      select_sent = context_dout[63:32];
    end else begin
      select_cell = CELL_BITS'(prefetch_flow);
      select_offset = '0;
      select_remain = '0;
      select_sequence = '0;
      select_sent = '0;
    end
  end

  assign payload_short = {3'd0, prefetch_payload} < prefetch_backlog;
  assign data_bytes = payload_short ? prefetch_payload : prefetch_backlog[12:0];
  assign backlog_empty = prefetch_backlog == 16'd0;
  assign first_frame = ({2'd0, select_remain} < prefetch_payload) & ({5'd0, select_remain} < prefetch_backlog);

  // Backlog read port select and subtraction for the cycle after cycle 3
  always_ff @(posedge gclk) begin
    if (compute) begin
      segment_read_flow <= prefetch_flow;
      segment_delta <= ((commit_valid & (commit_flow == prefetch_flow)) ? {5'd0, commit_bytes} : 16'd0)
                     - {3'd0, data_bytes};
    end else begin
      segment_read_flow <= prefetch_load ? load_flow : prefetch_flow;
    end
  end

  // A segment's backlog subtraction lands two cycles after its cycle 3, so the next one waits that long.
  // header_ready is left out of the condition to keep the aligner's handshake off the bank read request.
  assign compute = prefetch_valid & (prefetch_phase == 2'd3) & (walk_state == WALK_IDLE)
                 & ~compute_1 & ~compute_2 & ~header_valid & link_free;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compute_1 <= 1'b0;
      compute_2 <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      compute_1 <= compute;
      compute_2 <= compute_1;
      if (compute | header_ready) begin
        header_valid <= compute;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (compute) begin
      header.first_frame <= first_frame;
      header.pointer <= first_frame ? {3'd0, select_remain} : 14'd0;
      header.sequence_number <= select_sequence;
      header.data_bytes <= data_bytes;
      header.segment_bytes <= prefetch_bytes;
    end
    // A segment that starts on the last byte of a cell, with one more byte of its frame in the next
    // cell, reaches the next frame's length read only after two hops, and byte 5 of that frame comes
    // a cycle too late for the earlier divider phase. We hold its first beat for one cycle instead.
    header.delay_start <= compute_1 & (update_offset == 5'd31) & (update_remain == 11'd2);
  end

  assign event_segment = header_valid & header_ready;

  // Chain walk on the update register
  logic [12:0] walk_rest;
  logic [CELL_BITS-1:0] walk_next;
  logic walk_have_next;
  logic walk_prespan;
  logic entry_done;
  logic entry_frame;
  logic entry_link;
  logic span_ready;
  logic span_write;
  logic [CELL_BITS-1:0] span_cell;
  logic [4:0] span_offset;
  logic [5:0] span_count;
  logic span_release;

  // Cell arithmetic for the head cell
  logic [5:0] room;
  logic frame_ends;
  logic stop;
  logic [5:0] taken;
  logic [12:0] rest_after;
  logic [10:0] remain_after;
  logic done_after;
  logic link_after;
  logic [5:0] prespan_bytes;
  logic prespan;
  logic frame_hop;

  assign room = 6'd32 - {1'b0, update_offset};
  assign frame_ends = update_remain <= {5'd0, room};
  assign stop = (walk_rest < {2'd0, update_remain}) & (walk_rest < {7'd0, room});
  assign taken = frame_ends ? update_remain[5:0] : room;
  assign rest_after = walk_rest - {7'd0, taken};
  assign remain_after = frame_ends ? 11'd0 : update_remain - {5'd0, room};
  assign done_after = frame_ends ? (walk_rest == {2'd0, update_remain}) : (walk_rest == {7'd0, room});
  assign link_after = frame_ends | (walk_rest >= {2'd0, update_remain}) | (walk_rest >= {7'd0, room} + 13'd32);

  // A new frame has at least six bytes, so up to five can be read before its length is known
  assign prespan_bytes = (walk_rest < 13'd5) ? walk_rest[5:0] : 6'd5;
  assign prespan = ((walk_state == WALK_LENGTH) & walk_prespan & span_ready) | frame_hop;

  // Entering the next cell: from the link data, or from a hop that came back during the consume
  logic consume;
  logic hop_consume;
  logic [CELL_BITS-1:0] consume_cell;
  logic consume_enter;
  logic link_enter;
  logic enter;
  logic [CELL_BITS-1:0] enter_cell;
  logic enter_done;
  logic enter_frame;
  logic enter_link;
  logic length_arrival;
  logic link_arrival;

  assign link_arrival = link_read_valid[0];
  assign length_arrival = read_valid & ~read_tag[7];

  // A cell in the middle of a frame is passed as its link data arrives, since its bytes are already known
  assign hop_consume = (walk_state == WALK_LINK) & link_arrival & ~entry_done & ~entry_frame & span_ready;
  assign consume = ((walk_state == WALK_CONSUME) & span_ready) | hop_consume;
  assign consume_cell = (walk_state == WALK_LINK) ? link_read_data.next : update_cell;
  assign consume_enter = (walk_state == WALK_CONSUME) & span_ready & ~stop & (walk_have_next | link_arrival);
  assign link_enter = (walk_state == WALK_LINK) & link_arrival & ~hop_consume;
  assign frame_hop = link_enter & entry_frame & ~entry_done & span_ready;
  assign enter = consume_enter | link_enter;
  assign enter_cell = (consume_enter & walk_have_next) ? walk_next : link_read_data.next;
  assign enter_done = consume_enter ? done_after : entry_done;
  assign enter_frame = consume_enter ? frame_ends : entry_frame;
  assign enter_link = consume_enter ? link_after : entry_link;

  // Link hops on port 0, held until acked
  logic link_hold;
  logic [CELL_BITS-1:0] link_hold_cell;
  logic link_busy;
  logic link_new;
  logic [CELL_BITS-1:0] link_new_cell;
  logic length_new;
  logic [CELL_BITS-1:0] length_cell;

  assign link_new = (compute & ~backlog_empty) | (enter & ~enter_done & (enter_frame | enter_link)) | (hop_consume & entry_link);
  assign link_new_cell = compute ? select_cell : (hop_consume ? consume_cell : enter_cell);
  assign length_new = (compute & ~backlog_empty & (select_remain == 11'd0)) | (enter & ~enter_done & enter_frame);
  assign length_cell = compute ? select_cell : enter_cell;
  assign link_free = ~link_hold & (~link_busy | link_arrival);

  assign link_read_req[0] = link_hold | link_new;
  assign link_read_cell[0] = link_hold ? link_hold_cell : link_new_cell;
  assign link_read_req[1] = 1'b0;
  assign link_read_cell[1] = '0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      link_hold <= 1'b0;
      link_busy <= 1'b0;
    end else begin
      link_hold <= link_read_req[0] & ~link_read_ack[0];
      if (link_read_ack[0] | link_arrival) begin
        link_busy <= link_read_ack[0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (link_new & ~link_read_ack[0]) begin
      link_hold_cell <= link_new_cell;
    end
  end

  // Span output
  always_comb begin
    span_write = 1'b0;
    span_cell = consume_cell;
    span_offset = update_offset;
    span_count = walk_rest[5:0];
    span_release = 1'b0;
    if (consume) begin
      span_write = 1'b1;
      if (~stop) begin
        span_count = taken;
        span_release = 1'b1;
      end
    end else if (prespan) begin
      span_write = 1'b1;
      span_count = prespan_bytes;
    end
  end

  // Walker state
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      update_valid <= 1'b0;
      writeback <= 1'b0;
    end else if (clear) begin
      walk_state <= WALK_IDLE;
      update_valid <= 1'b0;
      writeback <= 1'b0;
    end else begin
      writeback <= 1'b0;
      if (compute) begin
        update_valid <= 1'b1;
        if (backlog_empty) begin
          writeback <= 1'b1;
        end else if (select_remain == 11'd0) begin
          walk_state <= WALK_LENGTH;
        end else begin
          walk_state <= WALK_CONSUME;
        end
      end
      if (consume & stop) begin
        walk_state <= WALK_IDLE;
        writeback <= 1'b1;
      end else if (consume & ~stop & ~consume_enter) begin
        walk_state <= WALK_LINK;
      end
      if (enter) begin
        if (enter_done) begin
          walk_state <= WALK_IDLE;
          writeback <= 1'b1;
        end else if (enter_frame) begin
          walk_state <= WALK_LENGTH;
        end else begin
          walk_state <= WALK_CONSUME;
        end
      end
      if ((walk_state == WALK_LENGTH) & length_arrival) begin
        if (walk_rest == 13'd0) begin
          walk_state <= WALK_IDLE;
          writeback <= 1'b1;
        end else begin
          walk_state <= WALK_CONSUME;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (compute) begin
      update_flow <= prefetch_flow;
      update_cell <= select_cell;
      update_offset <= select_offset;
      update_remain <= select_remain;
      update_sequence <= select_sequence + 13'd1;
      update_sent <= select_sent;
    end
    // The sent count is added a cycle later, off the update loop
    if (segment_q) begin
      update_sent <= update_sent + {19'd0, update_data};
    end
    if (compute) begin
      update_data <= data_bytes;
      walk_rest <= data_bytes;
      walk_prespan <= select_remain == 11'd0;
      walk_have_next <= 1'b0;
    end

    // Passing bytes of the head cell
    if (consume & stop) begin
      update_offset <= update_offset + walk_rest[4:0];
      update_remain <= update_remain - walk_rest[10:0];
    end
    if (consume & ~stop) begin
      walk_rest <= rest_after;
      update_remain <= remain_after;
      update_offset <= '0;
      entry_done <= done_after;
      entry_frame <= frame_ends;
      entry_link <= link_after;
    end

    // Hop to the next cell
    if (hop_consume) begin
      update_cell <= consume_cell;
      walk_have_next <= 1'b0;
    end
    if (enter) begin
      update_cell <= enter_cell;
      walk_have_next <= 1'b0;
      walk_prespan <= enter_frame;
    end else if (link_arrival & ((walk_state == WALK_LENGTH) | (walk_state == WALK_CONSUME))) begin
      walk_next <= link_read_data.next;
      walk_have_next <= 1'b1;
    end

    // Start of a new frame
    if (((walk_state == WALK_LENGTH) & walk_prespan) | frame_hop) begin
      walk_prespan <= 1'b0;
    end
    if (prespan) begin
      update_offset <= prespan_bytes[4:0];
      walk_rest <= walk_rest - {7'd0, prespan_bytes};
    end
    if ((walk_state == WALK_LENGTH) & length_arrival) begin
      update_remain <= read_data[42:32] + 11'd6 - {6'd0, update_offset};
    end
  end

  // Bank reads: the walker's length read goes first
  logic reader_request;
  logic [1:0] reader_bank;
  logic [CELL_BITS-1:0] reader_cell;
  logic [READ_TAG_BITS-1:0] reader_tag;
  logic reader_idle;
  logic push_ack_q;

  skagit_frag_reader u_reader (
    .clk(gclk), .rst_n(rst_n),
    .span_write(span_write), .span_cell(span_cell), .span_offset(span_offset),
    .span_count(span_count), .span_release(span_release), .span_ready(span_ready),
    .port_busy(length_new),
    .read_request(reader_request), .read_bank(reader_bank), .read_cell(reader_cell),
    .read_request_tag(reader_tag),
    .read_valid(read_valid), .read_tag(read_tag), .aligner_credit(aligner_credit),
    .push_hold(link_hold), .free_push_req(free_push_req), .free_push_cell(free_push_cell),
    .free_push_ack(free_push_ack), .idle(reader_idle)
  );

  assign bank_read_valid = length_new | reader_request;
  assign bank_read_bank = length_new ? 2'd0 : reader_bank;
  assign bank_read_cell = length_new ? length_cell : reader_cell;
  assign bank_read_tag = length_new ? '0 : reader_tag;

  // u_banks writes the free list in the cycle after the ack
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      push_ack_q <= 1'b0;
    end else begin
      push_ack_q <= free_push_ack;
    end
  end

  assign idle = (queue_waiting == 9'd0) & ~prefetch_valid & (walk_state == WALK_IDLE) & ~writeback
              & ~context_men & ~header_valid & ~segment_q & ~snapshot_pending & (snapshot_stage == 3'd0)
              & ~link_busy & ~link_hold & reader_idle & ~push_ack_q;
  assign busy = ~idle;

endmodule
