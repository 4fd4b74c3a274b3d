// Unit testbench for the ingress, enqueue and shared buffer
`timescale 1ns/1ps

module enqueue_tb;
  import skagit_pkg::*;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic ing_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ingress_hold = 1'b0;

  always #4.8828125 clk_core = ~clk_core;

  // The ingress clock starts at an odd offset so that its edges sweep the core's
  initial begin
    #1.3;
    forever #5.0 ing_clk = ~ing_clk;
  end

  logic clk;
  logic clk_ing;
  logic clk_eg;
  logic eg_clk_out;
  logic eg_phase;
  logic core_rst_n;
  logic ing_rst_n;
  logic eg_rst_n;
  logic ingress_ready;

  skagit_clkrst u_clkrst (
    .clk_core(clk_core), .ing_clk(ing_clk), .rst_n(rst_n),
    .test_mode(1'b0), .ingress_hold(ingress_hold),
    .clk(clk), .clk_ing(clk_ing), .clk_eg(clk_eg), .eg_clk_out(eg_clk_out),
    .eg_phase(eg_phase),
    .core_rst_n(core_rst_n), .ing_rst_n(ing_rst_n), .eg_rst_n(eg_rst_n),
    .ingress_ready(ingress_ready)
  );

  // Host side
  logic ing_valid = 1'b0;
  logic ing_sof = 1'b0;
  logic [15:0] ing_data = '0;

  // Core control
  logic enable = 1'b1;
  logic clear = 1'b0;
  logic [NUM_FLOWS-1:0] flow_admit = '1;
  logic [FLOW_BITS-1:0] flow_select = '0;
  logic flow_select_strobe = 1'b0;
  logic chip_idle;

  // Unit interconnect, named as in the chip top
  logic frame_valid;
  logic frame_pop;
  frame_entry_t frame_entry;
  logic grant_valid;
  logic grant_pop;
  grant_entry_t grant_entry;
  logic gq_push;
  logic [FLOW_BITS-1:0] gq_flow;
  logic [GRANT_BITS-1:0] gq_bytes;
  logic commit_valid;
  logic [FLOW_BITS-1:0] commit_flow;
  logic [10:0] commit_bytes;
  logic bank_write_valid;
  logic [1:0] bank_write_bank;
  logic [CELL_BITS-1:0] bank_write_cell;
  logic [63:0] bank_write_data;
  logic bank_write_idle;
  logic bank_write_buffered;
  logic link_write_req;
  logic [CELL_BITS-1:0] link_write_cell;
  link_entry_t link_write_data;
  logic link_write_ack;
  logic [2:0] link_read_req;
  logic [2:0][CELL_BITS-1:0] link_read_cell;
  logic [2:0] link_read_ack;
  logic [2:0] link_read_valid;
  link_entry_t link_read_data;
  logic alloc_valid;
  logic [CELL_BITS-1:0] alloc_cell;
  logic alloc_take;
  logic [1:0] free_push_req;
  logic [1:0][CELL_BITS-1:0] free_push_cell;
  logic [1:0] free_push_ack;
  logic [FREE_BITS-1:0] free_cells;
  logic [FREE_BITS-1:0] unreserved_cells;
  logic ing_xoff;
  logic enqueue_idle;
  logic [15:0] flow_frames_in;
  logic [31:0] flow_bytes_in;
  logic event_frame_in;
  logic event_drop_room;
  logic event_drop_length;
  logic event_drop_off;
  logic event_abort;
  logic event_grant_invalid;
  logic bank_read_valid;
  logic [1:0] bank_read_bank;
  logic [CELL_BITS-1:0] bank_read_cell;
  logic [READ_TAG_BITS-1:0] bank_read_tag;
  logic read_valid;
  logic [63:0] read_data;
  logic [READ_TAG_BITS-1:0] read_tag;
  logic [3:0] mismatch_g0;
  logic [1:0] mismatch_g1;
  logic mismatch_tail;
  bist_req_t bist_off;

  assign bist_off = '0;

  skagit_ingress u_ingress (
    .clk_ing(clk_ing), .ing_rst_n(ing_rst_n), .scan_en(1'b0),
    .ing_valid(ing_valid), .ing_sof(ing_sof), .ing_data(ing_data),
    .clk(clk), .rst_n(core_rst_n), .ingress_hold(ingress_hold),
    .frame_valid(frame_valid), .frame_pop(frame_pop), .frame_entry(frame_entry),
    .grant_valid(grant_valid), .grant_pop(grant_pop), .grant_entry(grant_entry)
  );

  skagit_enqueue u_enqueue (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .test_mode(1'b0),
    .chip_idle(chip_idle), .clear(clear), .enable(enable),
    .ingress_hold(ingress_hold), .ingress_ready(ingress_ready), .flow_admit(flow_admit),
    .frame_valid(frame_valid), .frame_pop(frame_pop), .frame_entry(frame_entry),
    .grant_valid(grant_valid), .grant_pop(grant_pop), .grant_entry(grant_entry),
    .gq_push(gq_push), .gq_flow(gq_flow), .gq_bytes(gq_bytes),
    .commit_valid(commit_valid), .commit_flow(commit_flow), .commit_bytes(commit_bytes),
    .bank_write_valid(bank_write_valid), .bank_write_bank(bank_write_bank),
    .bank_write_cell(bank_write_cell), .bank_write_data(bank_write_data),
    .bank_write_idle(bank_write_idle), .bank_write_buffered(bank_write_buffered),
    .link_write_req(link_write_req), .link_write_cell(link_write_cell),
    .link_write_data(link_write_data), .link_write_ack(link_write_ack),
    .link_read_req(link_read_req[2]), .link_read_cell(link_read_cell[2]),
    .link_read_ack(link_read_ack[2]), .link_read_valid(link_read_valid[2]),
    .link_read_data(link_read_data),
    .alloc_valid(alloc_valid), .alloc_cell(alloc_cell), .alloc_take(alloc_take),
    .free_push_req(free_push_req[1]), .free_push_cell(free_push_cell[1]),
    .free_push_ack(free_push_ack[1]), .free_cells(free_cells),
    .ing_xoff(ing_xoff), .unreserved_cells(unreserved_cells), .idle(enqueue_idle),
    .flow_select(flow_select), .flow_select_strobe(flow_select_strobe),
    .flow_frames_in(flow_frames_in), .flow_bytes_in(flow_bytes_in),
    .event_frame_in(event_frame_in), .event_drop_room(event_drop_room),
    .event_drop_length(event_drop_length), .event_drop_off(event_drop_off),
    .event_abort(event_abort), .event_grant_invalid(event_grant_invalid),
    .bist_g2(bist_off), .mismatch_tail(mismatch_tail)
  );

  skagit_banks u_banks (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .test_mode(1'b0),
    .chip_idle(chip_idle), .clear(clear),
    .bank_write_valid(bank_write_valid), .bank_write_bank(bank_write_bank),
    .bank_write_cell(bank_write_cell), .bank_write_data(bank_write_data),
    .bank_write_idle(bank_write_idle), .bank_write_buffered(bank_write_buffered),
    .bank_read_valid(bank_read_valid), .bank_read_bank(bank_read_bank),
    .bank_read_cell(bank_read_cell), .bank_read_tag(bank_read_tag),
    .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag),
    .link_write_req(link_write_req), .link_write_cell(link_write_cell),
    .link_write_data(link_write_data), .link_write_ack(link_write_ack),
    .link_read_req(link_read_req), .link_read_cell(link_read_cell),
    .link_read_ack(link_read_ack), .link_read_valid(link_read_valid),
    .link_read_data(link_read_data),
    .alloc_valid(alloc_valid), .alloc_cell(alloc_cell), .alloc_take(alloc_take),
    .free_push_req(free_push_req), .free_push_cell(free_push_cell),
    .free_push_ack(free_push_ack), .free_cells(free_cells),
    .bist_g0(bist_off), .mismatch_g0(mismatch_g0),
    .bist_g1(bist_off), .mismatch_g1(mismatch_g1)
  );

  // Bookkeeping
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
  endtask

  // Event counters
  int count_frame_in = 0;
  int count_drop_room = 0;
  int count_drop_length = 0;
  int count_drop_off = 0;
  int count_abort = 0;
  int count_grant_invalid = 0;
  int count_gq_push = 0;

  // A grant may reach the fragmenter in the same cycle as the commit it waited for
  int frames_at_push[$];
  bit push_with_commit[$];

  always @(posedge clk_core) begin
    if (gq_push) frames_at_push.push_back(count_frame_in + int'(event_frame_in));
    if (gq_push) push_with_commit.push_back(commit_valid);
    if (event_frame_in) count_frame_in++;
    if (event_drop_room) count_drop_room++;
    if (event_drop_length) count_drop_length++;
    if (event_drop_off) count_drop_off++;
    if (event_abort) count_abort++;
    if (event_grant_invalid) count_grant_invalid++;
    if (gq_push) count_gq_push++;
  end

  task automatic clear_counts();
    count_frame_in = 0;
    count_drop_room = 0;
    count_drop_length = 0;
    count_drop_off = 0;
    count_abort = 0;
    count_grant_invalid = 0;
    count_gq_push = 0;
  endtask

  task automatic expect_counts(input string name, input int frame_in, input int drop_room,
                               input int drop_length, input int drop_off, input int aborts,
                               input int grant_invalid, input int pushes);
    if (count_frame_in != frame_in || count_drop_room != drop_room
        || count_drop_length != drop_length || count_drop_off != drop_off
        || count_abort != aborts || count_grant_invalid != grant_invalid
        || count_gq_push != pushes) begin
      fail($sformatf("%s: events in/room/length/off/abort/grant_invalid/push %0d/%0d/%0d/%0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d/%0d/%0d/%0d",
        name, count_frame_in, count_drop_room, count_drop_length, count_drop_off, count_abort,
        count_grant_invalid, count_gq_push,
        frame_in, drop_room, drop_length, drop_off, aborts, grant_invalid, pushes));
    end
  endtask

  // Expected frames per flow, in commit order
  typedef byte unsigned frame_bytes_t[];
  frame_bytes_t expected[NUM_FLOWS][$];
  int committed_frames[NUM_FLOWS];
  longint committed_bytes[NUM_FLOWS];

  // Commit monitor: every commit must match the next expected frame of its flow
  typedef struct {
    int flow;
    int bytes;
  } commit_t;
  commit_t commits[$];

  always @(posedge clk_core) begin
    if (commit_valid) begin
      commits.push_back('{flow: int'(commit_flow), bytes: int'(commit_bytes)});
      committed_frames[commit_flow]++;
      committed_bytes[commit_flow] += commit_bytes;
    end
  end

  // At each commit the whole frame is already in the arrays: walked straight
  // from the SRAM models, from the flow's tail as the bench tracks it
  frame_bytes_t array_expected[NUM_FLOWS][$];
  int array_tail[NUM_FLOWS];

  function automatic logic [63:0] bank_word(input int bank, input int cell_id);
    case (bank)
      0: return u_banks.u_bank0.g_1024x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_id];
      1: return u_banks.u_bank1.g_1024x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_id];
      2: return u_banks.u_bank2.g_1024x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_id];
      default: return u_banks.u_bank3.g_1024x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_id];
    endcase
  endfunction

  task automatic check_arrays(input int flow, input int bytes);
    frame_bytes_t frame;
    link_entry_t entry;
    int cell_id;
    int offset;
    int fill;
    logic [63:0] word;
    if (array_expected[flow].size() == 0) return;
    frame = array_expected[flow].pop_front();
    cell_id = array_tail[flow];
    offset = 0;
    forever begin
      entry = u_banks.u_link.g_1024x16.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[cell_id];
      fill = int'(entry.fill_m1) + 1;
      for (int b = 0; b < fill && offset + b < frame.size(); b++) begin
        word = bank_word(b / 8, cell_id);
        if (word[63 - 8 * (b % 8) -: 8] != frame[offset + b]) begin
          fail($sformatf("flow %0d: byte %0d not in the bank array at commit", flow, offset + b));
          return;
        end
      end
      offset += fill;
      if (entry.end_of_frame || offset >= frame.size()) break;
      cell_id = int'(entry.next);
    end
    if (offset != frame.size() || !entry.end_of_frame) begin
      fail($sformatf("flow %0d: linked chain at commit holds %0d bytes, frame %0d", flow, offset, frame.size()));
    end
    array_tail[flow] = int'(entry.next);
  endtask

  always @(negedge clk_core) begin
    if (commit_valid) check_arrays(int'(commit_flow), int'(commit_bytes));
  end

  // Fragmenter model: walks each committed frame through the link and bank
  // ports, checks every byte and returns the cells
  logic model_pause = 1'b0;
  logic model_busy = 1'b0;
  logic [1:0] model_link_req = '0;
  logic [CELL_BITS-1:0] model_link_cell = '0;
  logic model_read_valid = 1'b0;
  logic [1:0] model_read_bank = '0;
  logic [CELL_BITS-1:0] model_read_cell = '0;
  logic [READ_TAG_BITS-1:0] model_read_tag = '0;
  logic model_push_req = 1'b0;
  logic [CELL_BITS-1:0] model_push_cell = '0;
  int head_cell[NUM_FLOWS];
  int frames_checked = 0;

  // Contention sources on the bank read port and link port [1]
  logic noise_on = 1'b0;
  logic noise_read_valid = 1'b0;
  logic [1:0] noise_read_bank = '0;
  logic [CELL_BITS-1:0] noise_read_cell = '0;
  logic noise_link_req = 1'b0;
  logic [CELL_BITS-1:0] noise_link_cell = '0;
  int noise_quiet = 100;

  // Noise accesses finish a few cycles after the last request
  always @(posedge clk_core) begin
    if (noise_read_valid || noise_link_req) noise_quiet <= 0;
    else if (noise_quiet < 100) noise_quiet <= noise_quiet + 1;
  end

  logic link_hog = 1'b0;

  assign link_read_req[0] = model_link_req[0] | link_hog;
  assign link_read_req[1] = model_link_req[1] | noise_link_req;
  assign link_read_cell[0] = model_link_cell;
  assign link_read_cell[1] = noise_link_req ? noise_link_cell : model_link_cell;
  assign bank_read_valid = model_read_valid | noise_read_valid;
  assign bank_read_bank = model_read_valid ? model_read_bank : noise_read_bank;
  assign bank_read_cell = model_read_valid ? model_read_cell : noise_read_cell;
  assign bank_read_tag = model_read_valid ? model_read_tag : 8'hFF;
  assign free_push_req[0] = model_push_req;
  assign free_push_cell[0] = model_push_cell;
  assign chip_idle = enqueue_idle & ~model_busy & (noise_quiet > 6) & ~frame_valid & ~grant_valid;

  // Read returns, indexed by tag
  logic [63:0] read_store[256];
  longint read_issue[256];
  bit read_done[256];

  always @(posedge clk_core) begin
    if (read_valid && read_tag != 8'hFF) begin
      read_store[read_tag] <= read_data;
      read_done[read_tag] <= 1'b1;
      if (cycle - read_issue[read_tag] != 4) begin
        fail($sformatf("bank read tag %0d returned %0d cycles after its request", read_tag, cycle - read_issue[read_tag]));
      end
    end
  end

  // Noise reads come in runs of up to two on one bank. With one model read
  // after them a bank is read at most three cycles in a row, which is what
  // the one-word write buffer allows.
  int noise_run = 0;

  always @(negedge clk_core) begin
    if (noise_on && noise_run == 0 && ($urandom_range(0, 2) == 0)) begin
      noise_run = $urandom_range(1, 2);
      noise_read_bank <= 2'($urandom_range(0, 3));
    end
    if (noise_on && noise_run != 0 && !model_read_valid) begin
      noise_read_valid <= 1'b1;
      noise_read_cell <= 10'($urandom_range(0, 1023));
      noise_run--;
    end else begin
      noise_read_valid <= 1'b0;
    end
  end

  always @(negedge clk_core) begin
    if (noise_link_req && link_read_ack[1]) begin
      noise_link_req <= 1'b0;
    end else if (noise_on && !noise_link_req && !model_link_req[1] && ($urandom_range(0, 3) == 0)) begin
      noise_link_req <= 1'b1;
      noise_link_cell <= 10'($urandom_range(0, 1023));
    end
  end

  task automatic model_link_read(input int port, input int cell_id, output link_entry_t entry);
    longint acked;
    @(negedge clk_core);
    model_link_req[port] = 1'b1;
    model_link_cell = CELL_BITS'(cell_id);
    #0.5;
    while (!link_read_ack[port]) begin
      @(negedge clk_core);
      #0.5;
    end
    acked = cycle;
    @(negedge clk_core);
    model_link_req[port] = 1'b0;
    #0.5;
    while (!link_read_valid[port]) begin
      @(negedge clk_core);
      #0.5;
    end
    if (cycle - acked != 3) begin
      fail($sformatf("link read on port %0d valid %0d cycles after its ack", port, cycle - acked));
    end
    entry = link_read_data;
  endtask

  task automatic model_push(input int cell_id);
    @(negedge clk_core);
    model_push_req = 1'b1;
    model_push_cell = CELL_BITS'(cell_id);
    #0.5;
    while (!free_push_ack[0]) begin
      @(negedge clk_core);
      #0.5;
    end
    @(negedge clk_core);
    model_push_req = 1'b0;
  endtask

  task automatic model_check_frame(input commit_t commit);
    frame_bytes_t frame;
    link_entry_t entry;
    int cell_id;
    int offset;
    int fill;
    int words;
    int port;
    int tag_base;
    bit done;

    if (expected[commit.flow].size() == 0) begin
      fail($sformatf("commit of %0d bytes on flow %0d with no frame expected", commit.bytes, commit.flow));
      return;
    end
    frame = expected[commit.flow].pop_front();
    if (frame.size() != commit.bytes) begin
      fail($sformatf("flow %0d committed %0d bytes, expected %0d", commit.flow, commit.bytes, frame.size()));
    end
    cell_id = head_cell[commit.flow];
    offset = 0;
    done = 1'b0;
    port = frames_checked % 2;
    while (!done) begin
      model_link_read(noise_on ? 0 : port, cell_id, entry);
      fill = int'(entry.fill_m1) + 1;
      words = (fill + 7) / 8;
      tag_base = (frames_checked * 4) % 128;
      for (int w = 0; w < words; w++) begin
        @(negedge clk_core);
        read_done[tag_base + w] = 1'b0;
        read_issue[tag_base + w] = cycle;
        model_read_valid = 1'b1;
        model_read_bank = 2'(w);
        model_read_cell = CELL_BITS'(cell_id);
        model_read_tag = 8'(tag_base + w);
      end
      @(negedge clk_core);
      model_read_valid = 1'b0;
      for (int w = 0; w < words; w++) begin
        while (!read_done[tag_base + w]) @(negedge clk_core);
        for (int b = 0; b < 8; b++) begin
          if (w * 8 + b < fill && offset + w * 8 + b < frame.size()) begin
            if (read_store[tag_base + w][63 - 8 * b -: 8] != frame[offset + w * 8 + b]) begin
              fail($sformatf("flow %0d frame of %0d bytes: byte %0d is %02x, expected %02x (cell %0d)",
                commit.flow, frame.size(), offset + w * 8 + b,
                read_store[tag_base + w][63 - 8 * b -: 8], frame[offset + w * 8 + b], cell_id));
            end
          end
        end
      end
      offset += fill;
      done = entry.end_of_frame;
      if (!done && fill != CELL_BYTES) begin
        fail($sformatf("flow %0d: cell %0d not at the end of its frame holds %0d bytes", commit.flow, cell_id, fill));
      end
      if (offset > frame.size()) begin
        fail($sformatf("flow %0d: chain longer than the frame (%0d > %0d)", commit.flow, offset, frame.size()));
        done = 1'b1;
      end
      model_push(cell_id);
      cell_id = int'(entry.next);
    end
    if (offset != frame.size()) begin
      fail($sformatf("flow %0d: chain holds %0d bytes, frame %0d", commit.flow, offset, frame.size()));
    end
    head_cell[commit.flow] = cell_id;
    frames_checked++;
  endtask

  initial begin
    for (int f = 0; f < NUM_FLOWS; f++) head_cell[f] = f;
    forever begin
      @(negedge clk_core);
      if (!model_pause && commits.size() != 0) begin
        commit_t commit;
        model_busy = 1'b1;
        commit = commits.pop_front();
        model_check_frame(commit);
        // A real fragmenter stays busy while the aligner sends the freed cell's bytes
        repeat (2) @(negedge clk_core);
        model_busy = 1'b0;
      end
    end
  end

  // Host driver. The host launches each beat 1 ns after its ing_clk edge, and
  // host_stop ends a running message sequence at once for a reset in mid-traffic.
  bit host_stop = 1'b0;

  task automatic host_beat(input logic sof, input logic [15:0] data);
    if (host_stop) return;
    @(posedge ing_clk);
    #1;
    ing_valid = 1'b1;
    ing_sof = sof;
    ing_data = data;
  endtask

  task automatic host_idle(input int beats);
    repeat (beats) begin
      @(posedge ing_clk);
      #1;
      ing_valid = 1'b0;
      ing_sof = 1'b0;
      ing_data = 16'hDEAD;
    end
  endtask

  // The host may begin a frame only while ing_xoff is low (seen through two flops)
  logic xoff_seen_1 = 1'b1;
  logic xoff_seen = 1'b1;
  bit host_obeys_xoff = 1'b1;

  always @(posedge ing_clk) begin
    xoff_seen_1 <= ing_xoff;
    xoff_seen <= xoff_seen_1;
  end

  function automatic frame_bytes_t make_frame(input int length, input int len_field);
    frame_bytes_t frame = new[length];
    for (int i = 0; i < length; i++) frame[i] = 8'($urandom);
    frame[2] = 8'(len_field >> 8);
    frame[3] = 8'(len_field);
    return frame;
  endfunction

  // Sends a frame message; cut_beat >= 0 stops it before that beat
  task automatic host_frame(input int flow, input frame_bytes_t frame, input int declared,
                            input int cut_beat = -1, input int gap_percent = 0);
    int beats;
    if (host_obeys_xoff) begin
      while (xoff_seen && !host_stop) host_idle(1);
    end
    host_beat(1'b1, {MSG_FRAME, 4'h0, 8'(flow)});
    if (cut_beat == 1) return;
    host_beat(1'b0, 16'(declared));
    beats = (declared + 1) / 2;
    for (int i = 0; i < beats; i++) begin
      if (cut_beat == i + 2) return;
      if (gap_percent != 0 && $urandom_range(0, 99) < gap_percent) host_idle(1);
      host_beat(1'b0, {(2 * i < frame.size()) ? frame[2 * i] : 8'h00,
                       (2 * i + 1 < frame.size()) ? frame[2 * i + 1] : 8'h00});
    end
  endtask

  // A frame that the enqueue must commit
  task automatic good_frame(input int flow, input int length, input int gap_percent = 0);
    frame_bytes_t frame = make_frame(length, length - 6);
    expected[flow].push_back(frame);
    array_expected[flow].push_back(frame);
    host_frame(flow, frame, length, -1, gap_percent);
  endtask

  // Grant latency: A is the ing_clk edge that samples the size beat
  realtime grant_a1_time;
  realtime grant_write_time;
  realtime ing_edge_time;
  realtime core_edge_time;
  logic [2:0] grant_write_seen = '0;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(posedge ing_clk) begin
    ing_edge_time = $realtime;
    #0.2;
    if (u_ingress.grant_write_bin != grant_write_seen) begin
      grant_write_seen = u_ingress.grant_write_bin;
      grant_write_time = ing_edge_time;
    end
  end

  task automatic host_grant(input int flow, input int size, input bit timed = 1'b0);
    host_beat(1'b1, {MSG_GRANT, 4'h0, 8'(flow)});
    host_beat(1'b0, 16'(size));
    if (timed) begin
      // A is the next edge, which samples the size beat
      host_idle(1);
      @(posedge ing_clk);
      grant_a1_time = $realtime;
    end
  endtask

  int latency_edges[$];
  realtime phase_low = 100.0;
  realtime phase_high = 0.0;

  task automatic measure_grant_latency(input int flow, input int size);
    int edges;
    host_grant(flow, size, 1'b1);
    #0.3;
    if (grant_write_time != grant_a1_time) begin
      fail($sformatf("grant FIFO written at %0t, A+1 is %0t", grant_write_time, grant_a1_time));
    end
    if (core_edge_time == grant_a1_time) begin
      fail("core edge coincides with A+1");
    end
    // Count the core edges after A+1 up to the one that raises gq_push
    edges = (core_edge_time > grant_a1_time) ? 1 : 0;
    if (edges == 1 && gq_push) fail("gq_push already high");
    forever begin
      @(posedge clk_core);
      edges++;
      if (edges == 1) begin
        if ($realtime - grant_a1_time < phase_low) phase_low = $realtime - grant_a1_time;
        if ($realtime - grant_a1_time > phase_high) phase_high = $realtime - grant_a1_time;
      end
      #0.5;
      if (gq_push) break;
      if (edges > 20) break;
    end
    latency_edges.push_back(edges);
    if (edges != 3) begin
      fail($sformatf("gq_push rose at core edge %0d after A+1, expected the 3rd", edges));
    end
  endtask

  // Waits until everything sent has been committed, checked and freed
  task automatic drain(input int limit = 200000);
    int waited = 0;
    host_idle(4);
    while (waited < limit) begin
      @(negedge clk_core);
      waited++;
      if (commits.size() == 0 && !model_busy && enqueue_idle && !frame_valid && !grant_valid && waited > 40) break;
    end
    if (waited >= limit) fail("drain timed out");
  endtask

  task automatic check_empty(input string name);
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (expected[f].size() != 0) begin
        fail($sformatf("%s: flow %0d still expects %0d frames", name, f, expected[f].size()));
        expected[f].delete();
      end
    end
    if (free_cells != 11'(NUM_CELLS - NUM_FLOWS) || unreserved_cells != free_cells) begin
      fail($sformatf("%s: free %0d unreserved %0d after drain, expected %0d", name, free_cells,
        unreserved_cells, NUM_CELLS - NUM_FLOWS));
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ingress_hold = 1'b0;
    enable = 1'b1;
    flow_admit = '1;
    clear = 1'b0;
    model_pause = 1'b1;
    noise_on = 1'b0;
    host_obeys_xoff = 1'b1;
    ing_valid = 1'b0;
    repeat (5) @(posedge clk_core);
    commits.delete();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      head_cell[f] = f;
      array_tail[f] = f;
      expected[f].delete();
      array_expected[f].delete();
      committed_frames[f] = 0;
      committed_bytes[f] = 0;
    end
    reset_owners();
    #2 rst_n = 1'b1;
    while (ing_xoff) @(posedge clk_core);
    clear_counts();
    model_pause = 1'b0;
  endtask

  // ing_xoff follows the registered unreserved count one cycle later
  logic [FREE_BITS-1:0] unreserved_prev;
  logic enable_prev;
  logic ready_prev;

  always @(posedge clk_core) begin
    #0.5;
    if (core_rst_n && rst_n && cycle > 2) begin
      if (ing_xoff != (!enable_prev || !ready_prev || unreserved_prev < 11'(XOFF_CELLS))) begin
        fail($sformatf("ing_xoff %0d with unreserved %0d enable %0d ready %0d in the cycle before",
          ing_xoff, unreserved_prev, enable_prev, ready_prev));
      end
    end
  end

  always @(negedge clk_core) begin
    #0.1;
    unreserved_prev = unreserved_cells;
    enable_prev = enable;
    ready_prev = ingress_ready;
  end

  // Every cell has exactly one owner: a flow's tail, a stored frame, or the free list
  bit owned[NUM_CELLS];

  task automatic reset_owners();
    foreach (owned[c]) owned[c] = (c < NUM_FLOWS);
  endtask

  always @(posedge clk_core) begin
    if (alloc_take) begin
      if (owned[alloc_cell]) fail($sformatf("cell %0d allocated while owned", alloc_cell));
      owned[alloc_cell] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      if (free_push_ack[i]) begin
        if (!owned[free_push_cell[i]]) fail($sformatf("cell %0d freed on port %0d while free", free_push_cell[i], i));
        owned[free_push_cell[i]] = 1'b0;
      end
    end
  end

  // Stimulus coverage of the corners that the tests rely on
  int parked_writes = 0;
  int link_write_waits = 0;
  int walk_joins = 0;
  int frame_fill_max = 0;
  int grant_fill_max = 0;

  always @(posedge clk_core) begin
    int fill;
    fill = int'(4'(u_ingress.frame_write_bin - u_ingress.frame_read_bin));
    if (fill > frame_fill_max) frame_fill_max = fill;
  end

  // Grant FIFO fill as its writer sees it, through the read pointer synchroniser
  always @(posedge ing_clk) begin
    int fill;
    logic [2:0] read_bin;
    read_bin[2] = u_ingress.grant_read_sync[2];
    read_bin[1] = read_bin[2] ^ u_ingress.grant_read_sync[1];
    read_bin[0] = read_bin[1] ^ u_ingress.grant_read_sync[0];
    fill = int'(3'(u_ingress.grant_write_bin - read_bin));
    if (fill > grant_fill_max) grant_fill_max = fill;
  end

  always @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (u_banks.write_hit[b] && u_banks.read_hit[b]) parked_writes++;
    end
    if (link_write_req && !link_write_ack) link_write_waits++;
    if (u_enqueue.walk_extend) walk_joins++;
  end

  // Snapshots during traffic: the order against commits is free, but the
  // value lies between the commits before the request and one frame beyond
  // those at the capture, since the context is written as a frame ends
  logic snapshots_on = 1'b0;
  int snapshots_taken = 0;

  always begin
    int flow;
    int frames_before;
    repeat (300) @(negedge clk_core);
    if (snapshots_on) begin
      flow = $urandom_range(0, NUM_FLOWS - 1);
      frames_before = committed_frames[flow];
      snapshot(flow);
      if (int'(flow_frames_in) < frames_before || int'(flow_frames_in) > committed_frames[flow] + 1) begin
        fail($sformatf("snapshot of flow %0d during traffic reads %0d frames, commits %0d before and %0d after",
          flow, flow_frames_in, frames_before, committed_frames[flow]));
      end
      snapshots_taken++;
    end
  end

  // Tests
  int test_errors;

  task automatic report(input string name, input string what);
    $display("TEST %-10s %s  (%s)", name, (errors == test_errors) ? "PASS" : "FAIL", what);
  endtask

  // Random frames at line rate, across cells and flows, with read and link contention
  task automatic test_frames();
    int lengths[] = '{6, 7, 8, 9, 15, 16, 17, 31, 32, 33, 63, 64, 65, 255, 256, 2046, 2047};
    int sent = 0;
    test_errors = errors;
    reset_all();
    parked_writes = 0;
    link_write_waits = 0;
    frame_fill_max = 0;
    snapshots_on = 1'b1;
    noise_on = 1'b1;
    foreach (lengths[i]) begin
      good_frame(i % NUM_FLOWS, lengths[i]);
      sent++;
    end
    for (int n = 0; n < 300; n++) begin
      int length = ($urandom_range(0, 3) == 0) ? $urandom_range(6, 40) : $urandom_range(6, 2047);
      good_frame($urandom_range(0, NUM_FLOWS - 1), length, (n % 3 == 0) ? 10 : 0);
      sent++;
    end
    // Minimum frames back to back on one flow and across flows
    for (int n = 0; n < 200; n++) begin
      good_frame((n < 100) ? 5 : n % NUM_FLOWS, 6);
      sent++;
    end
    drain();
    noise_on = 1'b0;
    drain();
    snapshots_on = 1'b0;
    check_empty("frames");
    expect_counts("frames", sent, 0, 0, 0, 0, 0, 0);
    if (parked_writes == 0 || link_write_waits == 0) fail("frames: no bank or link port contention");
    report("frames", $sformatf("%0d frames of 6 to 2047 bytes stored, linked, read back and freed, %0d writes parked behind reads, frame FIFO peak %0d of 8",
      sent, parked_writes, frame_fill_max));
  endtask

  // Each drop rule, with good frames around it
  task automatic test_drops();
    frame_bytes_t frame;
    int good = 0;
    test_errors = errors;
    reset_all();
    // Flow number out of range, declared length out of range
    frame = make_frame(100, 94);
    host_frame(NUM_FLOWS, frame, 100);
    host_frame(200, frame, 100);
    frame = make_frame(5, 0);
    host_frame(3, frame, 5);
    frame = make_frame(2048, 2042);
    host_frame(3, frame, 2048);
    good_frame(3, 100); good++;
    // LEN disagrees with the declared length, one word and several cells
    frame = make_frame(6, 7);
    host_frame(4, frame, 6);
    frame = make_frame(300, 293);
    host_frame(4, frame, 300);
    good_frame(4, 300); good++;
    // Flow not admitted
    drain();
    @(negedge clk_core) flow_admit[7] = 1'b0;
    frame = make_frame(80, 74);
    host_frame(7, frame, 80);
    good_frame(8, 80); good++;
    drain();
    @(negedge clk_core) flow_admit[7] = 1'b1;
    good_frame(7, 80); good++;
    // Datapath disabled: the host ignores ing_xoff here
    drain();
    @(negedge clk_core) enable = 1'b0;
    host_obeys_xoff = 1'b0;
    repeat (4) @(posedge clk_core);
    frame = make_frame(500, 494);
    host_frame(9, frame, 500);
    host_frame(9, frame, 500, 1);
    host_grant(9, 100);
    drain();
    @(negedge clk_core) enable = 1'b1;
    host_obeys_xoff = 1'b1;
    // Invalid grants
    host_grant(NUM_FLOWS, 100);
    host_grant(1, 15);
    host_grant(1, 4097);
    host_grant(1, 16);
    host_grant(1, 4096);
    good_frame(9, 500); good++;
    drain();
    check_empty("drops");
    expect_counts("drops", good, 0, 6, 3, 0, 4, 2);
    report("drops", "bad flow, bad length, LEN mismatch, flow off, datapath off, invalid grants");
  endtask

  // Room: the host ignores ing_xoff until a frame no longer fits
  task automatic test_room();
    int admitted = 0;
    int unreserved;
    frame_bytes_t frame;
    test_errors = errors;
    reset_all();
    model_pause = 1'b1;
    host_obeys_xoff = 1'b0;
    unreserved = NUM_CELLS - NUM_FLOWS;
    while (unreserved > 64) begin
      good_frame(admitted % NUM_FLOWS, 2047);
      unreserved -= 64;
      admitted++;
    end
    while (unreserved > 2) begin
      good_frame(admitted % NUM_FLOWS, 33);
      unreserved -= 2;
      admitted++;
    end
    // A frame that needs exactly the cells left still fits
    good_frame(1, 64);
    unreserved -= 2;
    admitted++;
    frame = make_frame(40, 34);
    host_frame(1, frame, 40);
    host_idle(300);
    if (count_drop_room != 1) fail($sformatf("room: %0d room drops, expected 1", count_drop_room));
    if (unreserved_cells != 11'(unreserved)) fail($sformatf("room: unreserved %0d, expected %0d", unreserved_cells, unreserved));
    model_pause = 1'b0;
    host_obeys_xoff = 1'b1;
    drain();
    good_frame(1, 40);
    drain();
    check_empty("room");
    expect_counts("room", admitted + 1, 1, 0, 0, 0, 0, 0);
    report("room", $sformatf("%0d frames fill the buffer to the last cell, the next is dropped", admitted));
  endtask

  // ing_xoff threshold with a host that keeps the rule
  task automatic test_xoff();
    int sent = 0;
    bit seen_high = 1'b0;
    test_errors = errors;
    reset_all();
    model_pause = 1'b1;
    fork
      begin
        for (int n = 0; n < 16; n++) begin
          good_frame(n, 2047);
          sent++;
        end
      end
      begin
        while (!seen_high) begin
          @(posedge clk_core);
          if (ing_xoff) seen_high = 1'b1;
        end
        if (unreserved_cells >= 11'(XOFF_CELLS)) fail($sformatf("xoff: high with %0d unreserved", unreserved_cells));
        repeat (3000) @(posedge clk_core);
        model_pause = 1'b0;
      end
    join
    if (!seen_high) fail("xoff: never rose");
    drain();
    if (ing_xoff) fail("xoff: still high after the buffer drained");
    if (count_drop_room != 0) fail("xoff: a frame was dropped for room with the host keeping the rule");
    check_empty("xoff");
    // Ingress reset and disable also raise it
    @(negedge clk_core) ingress_hold = 1'b1;
    repeat (3) @(posedge clk_core);
    if (!ing_xoff) fail("xoff: low during the ingress reset");
    @(negedge clk_core) ingress_hold = 1'b0;
    repeat (10) @(posedge clk_core);
    if (ing_xoff) fail("xoff: high after the ingress reset");
    @(negedge clk_core) enable = 1'b0;
    repeat (3) @(posedge clk_core);
    if (!ing_xoff) fail("xoff: low while disabled");
    @(negedge clk_core) enable = 1'b1;
    repeat (3) @(posedge clk_core);
    expect_counts("xoff", sent, 0, 0, 0, 0, 0, 0);
    report("xoff", $sformatf("rises below %0d unreserved cells and falls after the drain", XOFF_CELLS));
  endtask

  // Aborts by ing_sof and by the ingress reset, each returning every cell
  task automatic test_aborts();
    frame_bytes_t frame;
    int aborts = 0;
    int good = 0;
    int cuts[] = '{1, 2, 3, 4, 5, 6, 17, 18, 19, 34, 35, 200, 500, 1000, 1024, 1025};
    test_errors = errors;
    reset_all();
    walk_joins = 0;
    for (int n = 0; n < 40; n++) begin
      int flow = n % 5;
      int length = 2047;
      int cut = (n < cuts.size()) ? cuts[n] : $urandom_range(1, 1025);
      frame = make_frame(length, length - 6);
      if (n % 4 == 3) begin
        // Ingress reset while the frame is partly stored
        host_frame(flow, frame, length, (cut < 3) ? 3 : cut);
        host_idle(30);
        @(posedge clk_core);
        @(negedge clk_core) ingress_hold = 1'b1;
        repeat (8) @(posedge clk_core);
        @(negedge clk_core) ingress_hold = 1'b0;
        while (!ingress_ready || ing_xoff) @(posedge clk_core);
      end else begin
        host_frame(flow, frame, length, cut);
      end
      aborts++;
      if (n % 3 == 0) begin
        good_frame(flow, $urandom_range(6, 300));
        good++;
      end
    end
    // A run of frames each cut right after its length beat, at line rate
    for (int n = 0; n < 100; n++) begin
      frame = make_frame(64, 58);
      host_frame(n % NUM_FLOWS, frame, 64, 2);
      aborts++;
    end
    host_frame(0, frame, 64, 1);
    aborts++;
    drain();
    // Ingress reset in each of the two cycles of the context read, and while
    // a frame dropped at its tag is being discarded (no count for that one)
    for (int wait_state = 0; wait_state < 2; wait_state++) begin
      frame = make_frame(600, 594);
      fork
        host_frame(3, frame, 600);
        begin
          while (u_enqueue.state != 1 + wait_state) @(negedge clk_core);
          ingress_hold = 1'b1;
          repeat (4) @(negedge clk_core);
          ingress_hold = 1'b0;
        end
      join
      host_idle(2);
      while (!ingress_ready || ing_xoff) @(posedge clk_core);
      aborts++;
    end
    @(negedge clk_core) flow_admit[3] = 1'b0;
    frame = make_frame(600, 594);
    host_frame(3, frame, 600, 100);
    host_idle(30);
    if (u_enqueue.state != 5) fail("aborts: dropped frame not being discarded");
    @(negedge clk_core) ingress_hold = 1'b1;
    repeat (4) @(negedge clk_core);
    ingress_hold = 1'b0;
    flow_admit[3] = 1'b1;
    while (!ingress_ready || ing_xoff) @(posedge clk_core);
    // Frame and grant counts restart together after the ingress reset
    good_frame(2, 700);
    good++;
    host_grant(2, 100);
    drain();
    check_empty("aborts");
    expect_counts("aborts", good, 0, 0, 1, aborts, 0, 1);
    if (walk_joins == 0) fail("aborts: no abort joined a running walk");
    report("aborts", $sformatf("%0d aborts (%0d joined a running walk), free cells back to %0d", aborts, walk_joins, NUM_CELLS - NUM_FLOWS));
  endtask

  // Grants wait for the frames begun ahead of them

  task automatic test_grants();
    int grant_order[$];
    int want[$];
    test_errors = errors;
    reset_all();
    frames_at_push.delete();
    push_with_commit.delete();
    // One long frame, then a grant: served only after the commit
    good_frame(2, 2047);
    host_grant(2, 200);
    want.push_back(1);
    // Several frames, one dropped, then a grant
    good_frame(3, 100);
    begin
      frame_bytes_t frame = make_frame(100, 10);
      host_frame(3, frame, 100);
    end
    good_frame(4, 1500);
    host_grant(4, 64);
    want.push_back(3);
    // An aborted frame ahead of a grant
    begin
      frame_bytes_t frame = make_frame(1200, 1194);
      host_frame(5, frame, 1200, 300);
    end
    host_grant(5, 64);
    want.push_back(3);
    // A grant that reaches the enqueue while the frame ahead is still being
    // stored: the link port is held by a fragmenter read, so that frame's
    // cell closes wait and its words back up in the frame FIFO
    drain();
    fork
      begin
        good_frame(6, 95);
        host_grant(6, 40);
      end
      begin
        while (!(u_enqueue.state == 4 && u_enqueue.word_index == 3)) @(negedge clk_core);
        link_hog = 1'b1;
        repeat (40) @(negedge clk_core);
        link_hog = 1'b0;
      end
    join
    want.push_back(4);
    drain();
    // Back-to-back grants right behind a frame, without and with read traffic
    grant_fill_max = 0;
    for (int round = 0; round < 2; round++) begin
      noise_on = round[0];
      good_frame(7, 2047);
      for (int n = 0; n < 12; n++) begin
        host_grant(n, 16 + n);
        want.push_back(5 + round);
      end
      drain();
    end
    noise_on = 1'b0;
    drain();
    check_empty("grants");
    if (frames_at_push.size() != want.size()) begin
      fail($sformatf("grants: %0d pushes, expected %0d", frames_at_push.size(), want.size()));
    end else begin
      foreach (want[i]) begin
        if (frames_at_push[i] < want[i]) fail($sformatf("grants: grant %0d pushed after %0d commits, needs %0d", i, frames_at_push[i], want[i]));
      end
      // The grant that waited for a frame still being stored leaves with its commit
      if (!push_with_commit[3]) fail("grants: grant 3 not pushed in the cycle of the commit it waited for");
    end
    expect_counts("grants", 6, 0, 1, 0, 1, 0, want.size());
    report("grants", $sformatf("a grant waits for every frame begun ahead of it, grant FIFO peak %0d of 4 in a burst", grant_fill_max));
  endtask

  // Grant path latency with nothing ahead, at many phases of the two clocks
  task automatic test_latency();
    test_errors = errors;
    reset_all();
    latency_edges.delete();
    for (int n = 0; n < 60; n++) begin
      measure_grant_latency(n % NUM_FLOWS, 16 + n);
      host_idle(3 + (n % 7));
    end
    drain();
    begin
      int low = 99;
      int high = 0;
      foreach (latency_edges[i]) begin
        if (latency_edges[i] < low) low = latency_edges[i];
        if (latency_edges[i] > high) high = latency_edges[i];
      end
      report("latency", $sformatf("FIFO write at A+1, gq_push rises at core edge %0d to %0d after A+1 over %0d grants (first core edge %.2f to %.2f ns after A+1), grant queue write at edge %0d",
        low, high, latency_edges.size(), phase_low, phase_high, high + 2));
    end
  endtask

  // Flow snapshot for the SPI and the clear of a March run
  task automatic snapshot(input int flow);
    @(negedge clk_core);
    flow_select = FLOW_BITS'(flow);
    flow_select_strobe = 1'b1;
    @(negedge clk_core);
    flow_select_strobe = 1'b0;
    repeat (8) @(negedge clk_core);
  endtask

  task automatic test_snapshot();
    test_errors = errors;
    reset_all();
    for (int n = 0; n < 5; n++) good_frame(6, 100 + n);
    good_frame(7, 2047);
    drain();
    snapshot(6);
    if (flow_frames_in != 16'd5 || flow_bytes_in != 32'd510) fail($sformatf("snapshot: flow 6 reads %0d frames %0d bytes", flow_frames_in, flow_bytes_in));
    snapshot(7);
    if (flow_frames_in != 16'd1 || flow_bytes_in != 32'd2047) fail($sformatf("snapshot: flow 7 reads %0d frames %0d bytes", flow_frames_in, flow_bytes_in));
    snapshot(8);
    if (flow_frames_in != 16'd0 || flow_bytes_in != 32'd0) fail("snapshot: unused flow 8 not zero");
    // A March run clears the queue state; the bench model starts over too.
    // A snapshot asked for in the first cycle of the clear must read zero.
    @(negedge clk_core) enable = 1'b0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    flow_select = FLOW_BITS'(6);
    flow_select_strobe = 1'b1;
    @(negedge clk_core);
    flow_select_strobe = 1'b0;
    clear = 1'b1;
    repeat (8) @(negedge clk_core);
    if (flow_frames_in != 16'd0) fail("snapshot: not zero when asked for as the clear starts");
    snapshot(7);
    if (flow_frames_in != 16'd0) fail("snapshot: not zero during clear");
    reset_owners();
    repeat (20) @(posedge clk_core);
    @(negedge clk_core) clear = 1'b0;
    @(negedge clk_core) enable = 1'b1;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      head_cell[f] = f;
      array_tail[f] = f;
    end
    snapshot(6);
    if (flow_frames_in != 16'd0) fail("snapshot: flow 6 not zero after clear");
    repeat (4) @(posedge clk_core);
    if (free_cells != 11'(NUM_CELLS - NUM_FLOWS)) fail("clear: free cells not restored");
    good_frame(6, 64);
    good_frame(10, 33);
    drain();
    snapshot(6);
    if (flow_frames_in != 16'd1 || flow_bytes_in != 32'd64) fail($sformatf("snapshot: flow 6 reads %0d frames %0d bytes after clear", flow_frames_in, flow_bytes_in));
    check_empty("snapshot");
    expect_counts("snapshot", 8, 0, 0, 0, 0, 0, 0);
    report("snapshot", "per-flow frame and byte counts, zero for unused flows, clear");
  endtask

  // rst_n in mid-traffic, then traffic from the first cycle the host may send
  task automatic test_resets();
    int good = 0;
    test_errors = errors;
    reset_all();
    noise_on = 1'b1;
    fork
      begin
        for (int n = 0; n < 400 && !host_stop; n++) begin
          good_frame($urandom_range(0, NUM_FLOWS - 1), $urandom_range(6, 2047));
          if (n % 5 == 0) host_grant($urandom_range(0, NUM_FLOWS - 1), $urandom_range(16, 4096));
        end
      end
      begin
        repeat (6000) @(negedge clk_core);
        model_pause = 1'b1;
        while (model_busy) @(negedge clk_core);
        host_stop = 1'b1;
      end
    join
    if (enqueue_idle && !frame_valid) fail("resets: the reset did not come in mid-traffic");
    reset_all();
    host_stop = 1'b0;
    noise_on = 1'b1;
    for (int n = 0; n < 60; n++) begin
      good_frame(n % 7, $urandom_range(6, 700));
      good++;
      if (n % 6 == 0) host_grant(n % 7, 100);
    end
    drain();
    noise_on = 1'b0;
    drain();
    check_empty("resets");
    expect_counts("resets", good, 0, 0, 0, 0, 0, 10);
    report("resets", "rst_n in mid-traffic, then frames and grants right after the release");
  endtask

  initial begin
    string which;
    if (!$value$plusargs("test=%s", which)) which = "all";
    if (which == "all" || which == "frames") test_frames();
    if (which == "all" || which == "drops") test_drops();
    if (which == "all" || which == "room") test_room();
    if (which == "all" || which == "xoff") test_xoff();
    if (which == "all" || which == "aborts") test_aborts();
    if (which == "all" || which == "grants") test_grants();
    if (which == "all" || which == "latency") test_latency();
    if (which == "all" || which == "snapshot") test_snapshot();
    if (which == "all" || which == "resets") test_resets();
    if (errors != 0) $fatal(1, "RESULT FAIL %0d errors", errors);
    $display("RESULT PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "RESULT FAIL time limit");
  end

endmodule
