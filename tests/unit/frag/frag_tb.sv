// Unit testbench of the fragmenter and aligner with a model of the shared buffer
`timescale 1ns / 1ps

module frag_tb;
  import skagit_pkg::*;

  localparam real PERIOD = 9.765625;

  // Clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic divide_q;
  logic clk_eg;
  logic eg_phase;

  always #(PERIOD / 2) clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= ~divide_q;
    end
  end

  assign clk_eg = divide_q;
  assign eg_phase = ~divide_q;

  // Stimulus
  logic clear = 1'b0;
  logic gq_push = 1'b0;
  logic [FLOW_BITS-1:0] gq_flow = '0;
  logic [GRANT_BITS-1:0] gq_bytes = '0;
  logic commit_valid = 1'b0;
  logic [FLOW_BITS-1:0] commit_flow = '0;
  logic [10:0] commit_bytes = '0;
  logic [FLOW_BITS-1:0] flow_select = '0;
  logic flow_select_strobe = 1'b0;

  // DUT wiring
  logic bank_read_valid;
  logic [1:0] bank_read_bank;
  logic [CELL_BITS-1:0] bank_read_cell;
  logic [READ_TAG_BITS-1:0] bank_read_tag;
  logic read_valid;
  logic [63:0] read_data;
  logic [READ_TAG_BITS-1:0] read_tag;
  logic [1:0] link_read_req;
  logic [1:0][CELL_BITS-1:0] link_read_cell;
  logic [1:0] link_read_ack;
  logic [1:0] link_read_valid;
  link_entry_t link_read_data;
  logic free_push_req;
  logic [CELL_BITS-1:0] free_push_cell;
  logic free_push_ack;
  logic header_valid;
  logic header_ready;
  header_t header;
  logic aligner_credit;
  logic frag_idle;
  logic aligner_idle;
  logic chip_idle;
  logic [15:0] flow_backlog;
  logic [31:0] flow_bytes_out;
  logic event_grant_in;
  logic event_grant_drop;
  logic event_segment;
  logic mismatch_head;
  logic mismatch_grantq;
  logic eg_valid;
  logic eg_sos;
  logic [15:0] eg_data;
  bist_req_t bist_off;

  assign bist_off = '0;
  assign chip_idle = frag_idle & aligner_idle;

  skagit_frag u_frag (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0),
    .chip_idle(chip_idle), .clear(clear), .enable(1'b1),
    .gq_push(gq_push), .gq_flow(gq_flow), .gq_bytes(gq_bytes),
    .commit_valid(commit_valid), .commit_flow(commit_flow), .commit_bytes(commit_bytes),
    .bank_read_valid(bank_read_valid), .bank_read_bank(bank_read_bank),
    .bank_read_cell(bank_read_cell), .bank_read_tag(bank_read_tag),
    .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag),
    .link_read_req(link_read_req), .link_read_cell(link_read_cell),
    .link_read_ack(link_read_ack), .link_read_valid(link_read_valid),
    .link_read_data(link_read_data),
    .free_push_req(free_push_req), .free_push_cell(free_push_cell),
    .free_push_ack(free_push_ack),
    .header_valid(header_valid), .header_ready(header_ready), .header(header),
    .aligner_credit(aligner_credit), .idle(frag_idle),
    .flow_select(flow_select), .flow_select_strobe(flow_select_strobe),
    .flow_backlog(flow_backlog), .flow_bytes_out(flow_bytes_out),
    .event_grant_in(event_grant_in), .event_grant_drop(event_grant_drop),
    .event_segment(event_segment),
    .bist_g2(bist_off), .mismatch_head(mismatch_head),
    .bist_g3(bist_off), .mismatch_grantq(mismatch_grantq)
  );

  skagit_aligner u_aligner (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .clk_eg(clk_eg), .eg_rst_n(rst_n), .eg_phase(eg_phase),
    .header_valid(header_valid), .header_ready(header_ready), .header(header),
    .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag),
    .aligner_credit(aligner_credit), .idle(aligner_idle),
    .eg_valid(eg_valid), .eg_sos(eg_sos), .eg_data(eg_data)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // Shared buffer model
  logic [63:0] bank_mem [4][NUM_CELLS];
  link_entry_t link_mem [NUM_CELLS];
  bit cell_freed [NUM_CELLS];
  int cell_reads_in_flight [NUM_CELLS];
  int link_stall_percent = 0;
  int push_stall_percent = 30;
  int freed_count = 0;
  int cells_freed_total [NUM_CELLS];

  // Bank reads return four cycles after the request
  logic [3:0] pipe_valid;
  logic [3:0][63:0] pipe_data;
  logic [3:0][READ_TAG_BITS-1:0] pipe_tag;
  logic [3:0][CELL_BITS-1:0] pipe_cell;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], bank_read_valid};
      pipe_data[0] <= bank_mem[bank_read_bank][bank_read_cell];
      pipe_tag[0] <= bank_read_tag;
      pipe_cell[0] <= bank_read_cell;
      for (int i = 1; i < 4; i++) begin
        pipe_data[i] <= pipe_data[i-1];
        pipe_tag[i] <= pipe_tag[i-1];
        pipe_cell[i] <= pipe_cell[i-1];
      end
      if (bank_read_valid) begin
        if (cell_freed[bank_read_cell]) begin
          fail($sformatf("bank read of freed cell %0d", bank_read_cell));
        end
        cell_reads_in_flight[bank_read_cell]++;
      end
      if (pipe_valid[3]) begin
        cell_reads_in_flight[pipe_cell[3]]--;
      end
    end
  end

  assign read_valid = pipe_valid[3];
  assign read_data = pipe_data[3];
  assign read_tag = pipe_tag[3];

  // Link port 0, acked in the cycle of the request unless stalled, data three cycles later
  logic link_ack_enable = 1'b1;
  logic [2:0] link_pipe;
  logic [2:0][CELL_BITS-1:0] link_pipe_cell;

  assign link_read_ack[0] = link_read_req[0] & link_ack_enable;
  assign link_read_ack[1] = link_read_req[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_pipe <= '0;
      link_read_valid <= '0;
    end else begin
      link_pipe <= {link_pipe[1:0], link_read_ack[0]};
      link_pipe_cell <= {link_pipe_cell[1:0], link_read_cell[0]};
      link_read_valid <= {1'b0, link_pipe[1]};
      if (link_pipe[1]) begin
        link_read_data <= link_mem[link_pipe_cell[1]];
      end
      if (link_read_ack[0] & cell_freed[link_read_cell[0]]) begin
        fail($sformatf("link read of freed cell %0d", link_read_cell[0]));
      end
      if (link_read_req[1]) begin
        fail("link read on port 1");
      end
      link_ack_enable <= ($urandom_range(99) >= link_stall_percent);
    end
  end

  // Free list push port
  logic push_ack_enable = 1'b1;
  int free_pool[$];

  assign free_push_ack = free_push_req & push_ack_enable;

  always @(posedge clk) begin
    push_ack_enable <= ($urandom_range(99) >= push_stall_percent);
    if (free_push_ack) begin
      if (cell_freed[free_push_cell]) begin
        fail($sformatf("cell %0d freed twice", free_push_cell));
      end
      if (cell_reads_in_flight[free_push_cell] != 0) begin
        fail($sformatf("cell %0d freed with a read in flight", free_push_cell));
      end
      cell_freed[free_push_cell] = 1'b1;
      cells_freed_total[free_push_cell]++;
      freed_count++;
      free_pool.push_back(free_push_cell);
    end
  end

  // Release FIFO use: its deepest fill, cycles full, and reads that it held back
  int release_most = 0;
  int release_full_cycles = 0;
  int release_held_reads = 0;

  always @(posedge clk) begin
    if (rst_n && 3'(u_frag.u_reader.release_wptr - u_frag.u_reader.release_rptr) > release_most) begin
      release_most = 3'(u_frag.u_reader.release_wptr - u_frag.u_reader.release_rptr);
    end
    if (rst_n && !u_frag.u_reader.release_room) begin
      release_full_cycles++;
      if (!u_frag.u_reader.span_empty && u_frag.u_reader.credits != 3'd0 && !u_frag.u_reader.port_busy
          && u_frag.u_reader.release_now) begin
        release_held_reads++;
      end
    end
  end

  // Flow model: byte stream, frame starts, cells and their last stream byte
  typedef struct {
    int cell_id;
    longint last_byte;
  } cell_use_t;

  byte unsigned stream [NUM_FLOWS][$];
  bit frame_start [NUM_FLOWS][$];
  cell_use_t cells [NUM_FLOWS][$];
  int tail_cell [NUM_FLOWS];
  longint committed [NUM_FLOWS];
  longint sent [NUM_FLOWS];
  int sequence_next [NUM_FLOWS];
  int fresh_cell;

  task automatic model_reset();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      stream[f].delete();
      frame_start[f].delete();
      cells[f].delete();
      tail_cell[f] = f;
      committed[f] = 0;
      sent[f] = 0;
      sequence_next[f] = 0;
    end
    free_pool.delete();
    for (int c = NUM_FLOWS; c < NUM_CELLS; c++) begin
      free_pool.push_back(c);
    end
    for (int c = 0; c < NUM_CELLS; c++) begin
      cell_freed[c] = 1'b0;
      cell_reads_in_flight[c] = 0;
    end
  endtask

  function automatic int take_cell();
    int c;
    if (free_pool.size() == 0) begin
      $fatal(1, "testbench ran out of cells");
    end
    c = free_pool.pop_front();
    cell_freed[c] = 1'b0;
    return c;
  endfunction

  // Store a frame as the enqueue does and commit it
  task automatic add_frame(input int f, input int length, input bit do_commit = 1'b1);
    byte unsigned bytes[];
    int cell_id;
    int fill;
    bytes = new[length];
    foreach (bytes[i]) bytes[i] = 8'($urandom);
    bytes[2] = 8'((length - 6) >> 8);
    bytes[3] = 8'(length - 6);
    cell_id = tail_cell[f];
    fill = 0;
    for (int i = 0; i < length; i++) begin
      int word;
      int lane;
      word = fill / 8;
      lane = fill % 8;
      bank_mem[word][cell_id][63 - 8 * lane -: 8] = bytes[i];
      stream[f].push_back(bytes[i]);
      frame_start[f].push_back(i == 0);
      fill++;
      if (fill == 32 || i == length - 1) begin
        int next_cell;
        next_cell = take_cell();
        link_mem[cell_id] = '{next: CELL_BITS'(next_cell), end_of_frame: (i == length - 1), fill_m1: 5'(fill - 1)};
        cells[f].push_back('{cell_id: cell_id, last_byte: longint'(stream[f].size() - 1)});
        cell_id = next_cell;
        fill = 0;
      end
    end
    tail_cell[f] = cell_id;
    if (do_commit) begin
      commit(f, length);
    end
  endtask

  task automatic commit(input int f, input int length);
    @(posedge clk);
    #1;
    commit_valid = 1'b1;
    commit_flow = FLOW_BITS'(f);
    commit_bytes = 11'(length);
    committed[f] += length;
    @(posedge clk);
    #1;
    commit_valid = 1'b0;
  endtask

  // Grants in queue order, as the egress must show them
  typedef struct {
    int flow;
    int bytes;
    longint committed_at_push;
    longint push_cycle;
  } grant_t;

  grant_t grants[$];
  int grants_pushed = 0;
  int grants_dropped = 0;
  int grants_in_events = 0;

  task automatic push_grant(input int f, input int bytes);
    @(posedge clk);
    #1;
    gq_push = 1'b1;
    gq_flow = FLOW_BITS'(f);
    gq_bytes = GRANT_BITS'(bytes);
    @(negedge clk);
    grants_pushed++;
    if (event_grant_drop) begin
      grants_dropped++;
    end else begin
      grants.push_back('{flow: f, bytes: bytes, committed_at_push: committed[f], push_cycle: cycle});
    end
    @(posedge clk);
    #1;
    gq_push = 1'b0;
  endtask

  always @(posedge clk) begin
    if (event_grant_in) grants_in_events++;
  end

  // HCS reference, bit by bit
  function automatic logic [15:0] crc16(input byte unsigned data[], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        logic feedback;
        feedback = crc[15] ^ data[i][b];
        crc = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // Egress monitor: one beat per eg_clk_div edge
  byte unsigned segment_bytes[$];
  bit in_segment = 1'b0;
  bit allow_gaps = 1'b0;
  int gaps_in_segments = 0;
  int segments_checked = 0;
  int idle_beats_in_burst = 0;
  bit burst_watch = 1'b0;
  longint first_sos_cycle = -1;
  int beats_seen = 0;

  always @(negedge clk) begin
    if (rst_n && clk_eg) begin
      if (!eg_valid) begin
        if (eg_sos || eg_data != 16'h0000) fail("eg_sos or eg_data set without eg_valid");
        if (in_segment) begin
          if (allow_gaps) gaps_in_segments++;
          else fail("idle beat inside a segment");
        end
        if (burst_watch && grants.size() != 0) idle_beats_in_burst++;
      end else begin
        beats_seen++;
        if (eg_sos) begin
          if (in_segment) fail("segment started before the previous one ended");
          if (grants.size() == 0) fail("segment without a grant");
          in_segment = 1'b1;
          segment_bytes.delete();
          if (first_sos_cycle < 0) first_sos_cycle = cycle;
        end else if (!in_segment) begin
          fail("beat outside a segment");
        end
        segment_bytes.push_back(eg_data[15:8]);
        segment_bytes.push_back(eg_data[7:0]);
        if (in_segment && grants.size() != 0 && segment_bytes.size() >= grants[0].bytes) begin
          check_segment();
          in_segment = 1'b0;
        end
      end
    end
  end

  task automatic check_segment();
    grant_t g;
    int f;
    int d;
    int pointer_expected;
    bit first_expected;
    longint low;
    longint high;
    byte unsigned head[];
    logic [15:0] hcs;
    g = grants.pop_front();
    f = g.flow;
    head = new[6];
    for (int i = 0; i < 6; i++) head[i] = segment_bytes[i];
    hcs = crc16(head, 6);
    if ({segment_bytes[6], segment_bytes[7]} != hcs) fail($sformatf("flow %0d HCS %04x expected %04x", f, {segment_bytes[6], segment_bytes[7]}, hcs));
    d = {segment_bytes[4], segment_bytes[5]};
    if (d > 8191) fail("DATA_BYTES bits 15:13 set");
    low = g.committed_at_push - sent[f];
    high = committed[f] - sent[f];
    if (low > g.bytes - 8) low = g.bytes - 8;
    if (high > g.bytes - 8) high = g.bytes - 8;
    if (d < low || d > high) fail($sformatf("flow %0d D %0d outside %0d..%0d (G %0d)", f, d, low, high, g.bytes));
    if (sent[f] + d > stream[f].size()) begin
      fail("D beyond the stored stream");
      d = stream[f].size() - sent[f];
    end
    first_expected = 1'b0;
    pointer_expected = 0;
    for (int i = 0; i < d; i++) begin
      if (frame_start[f][sent[f] + i]) begin
        first_expected = 1'b1;
        pointer_expected = i;
        break;
      end
    end
    if (segment_bytes[0][7] != first_expected) fail($sformatf("flow %0d FIRST_FRAME %0d expected %0d", f, segment_bytes[0][7], first_expected));
    if (segment_bytes[0][6]) fail("header byte 0 bit 6 set");
    if ({segment_bytes[0][5:0], segment_bytes[1]} != pointer_expected) fail($sformatf("flow %0d POINTER %0d expected %0d", f, {segment_bytes[0][5:0], segment_bytes[1]}, pointer_expected));
    if ({segment_bytes[2], segment_bytes[3]} != {13'(sequence_next[f]), 3'b000}) fail($sformatf("flow %0d SEQUENCE %0d expected %0d", f, {segment_bytes[2], segment_bytes[3]} >> 3, sequence_next[f]));
    for (int i = 0; i < d; i++) begin
      if (segment_bytes[8 + i] != stream[f][sent[f] + i]) begin
        fail($sformatf("flow %0d data byte %0d (stream %0d) %02x expected %02x", f, i, sent[f] + i, segment_bytes[8 + i], stream[f][sent[f] + i]));
        break;
      end
    end
    for (int i = 8 + d; i < segment_bytes.size(); i++) begin
      if (segment_bytes[i] != 8'h00) begin
        fail($sformatf("flow %0d fill byte %0d is %02x", f, i, segment_bytes[i]));
        break;
      end
    end
    if (segment_bytes.size() != g.bytes + (g.bytes % 2)) fail("segment length");
    sent[f] += d;
    sequence_next[f] = (sequence_next[f] + 1) % 8192;
    segments_checked++;
  endtask

  // Every cell that a stream has completely left is freed, and no other
  task automatic check_freed();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      foreach (cells[f][i]) begin
        bit left;
        left = cells[f][i].last_byte < sent[f];
        if (left != cell_freed[cells[f][i].cell_id]) begin
          fail($sformatf("flow %0d cell %0d (last byte %0d, sent %0d) freed %0d", f, cells[f][i].cell_id, cells[f][i].last_byte, sent[f], cell_freed[cells[f][i].cell_id]));
        end
      end
      while (cells[f].size() != 0 && cells[f][0].last_byte < sent[f]) begin
        void'(cells[f].pop_front());
      end
      if (cell_freed[tail_cell[f]]) fail($sformatf("flow %0d empty tail %0d freed", f, tail_cell[f]));
    end
  endtask

  task automatic wait_drained(input int limit = 200000);
    int n;
    n = 0;
    while (!(grants.size() == 0 && frag_idle && aligner_idle && !gq_push)) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("not drained, %0d grants left", grants.size()));
        return;
      end
    end
    repeat (4) @(posedge clk);
    if (!(frag_idle && aligner_idle)) fail("idle dropped after drain");
    check_freed();
  endtask

  task automatic check_spi(input int f);
    @(posedge clk);
    #1;
    flow_select = FLOW_BITS'(f);
    flow_select_strobe = 1'b1;
    @(posedge clk);
    #1;
    flow_select_strobe = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    if (flow_backlog != 16'(committed[f] - sent[f])) fail($sformatf("flow %0d FLOW_BACKLOG %0d expected %0d", f, flow_backlog, committed[f] - sent[f]));
    if (flow_bytes_out != 32'(sent[f])) fail($sformatf("flow %0d FLOW_BYTES_OUT %0d expected %0d", f, flow_bytes_out, sent[f]));
  endtask

  // Grant-to-first-beat latency: edges from the end of cycle 0 to the launch of the first header beat
  task automatic measure_latency(input int f, input bit phase, output int edges);
    longint push_edge;
    edges = -1;
    @(posedge clk);
    #1;
    if (divide_q != phase) begin
      @(posedge clk);
      #1;
    end
    gq_push = 1'b1;
    gq_flow = FLOW_BITS'(f);
    gq_bytes = GRANT_BITS'(16);
    push_edge = cycle;
    grants.push_back('{flow: f, bytes: 16, committed_at_push: committed[f], push_cycle: cycle});
    grants_pushed++;
    @(posedge clk);
    #1;
    gq_push = 1'b0;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      if (clk_eg && eg_valid && eg_sos) begin
        edges = int'(cycle - (push_edge + 2));
        break;
      end
    end
  endtask

  // Tests
  task automatic test_single();
    for (int f = 0; f < 8; f++) add_frame(f, 6 + 3 * f);
    for (int f = 0; f < 8; f++) push_grant(f, 40 + f);
    wait_drained();
  endtask

  task automatic test_cells();
    add_frame(3, 70);
    for (int i = 0; i < 3; i++) push_grant(3, 40);
    add_frame(5, 100);
    add_frame(5, 2047);
    for (int i = 0; i < 9; i++) push_grant(5, 16 + 37 * i);
    push_grant(5, 4096);
    wait_drained();
  endtask

  task automatic test_multi();
    for (int i = 0; i < 20; i++) add_frame(7, 6 + i * 7);
    push_grant(7, 1000);
    push_grant(7, 4096);
    wait_drained();
  endtask

  task automatic test_empty();
    push_grant(9, 16);
    push_grant(9, 17);
    push_grant(10, 100);
    add_frame(9, 10);
    push_grant(9, 33);
    push_grant(9, 16);
    wait_drained();
  endtask

  task automatic burst_check(input string name);
    burst_watch = 1'b0;
    $display("FIGURE idle_beats %s: %0d", name, idle_beats_in_burst);
    if (idle_beats_in_burst != 0 && !allow_gaps) fail($sformatf("%s: %0d idle beats between queued segments", name, idle_beats_in_burst));
  endtask

  task automatic test_b2b_one(input int min_length, input int max_length);
    int total;
    total = 0;
    while (total < 1200) begin
      int length;
      length = $urandom_range(max_length, min_length);
      add_frame(11, length);
      total += length;
    end
    idle_beats_in_burst = 0;
    fork
      begin
        for (int i = 0; i < 100; i++) push_grant(11, 16);
      end
      begin
        @(posedge eg_sos);
        burst_watch = 1'b1;
      end
    join
    wait_drained();
    burst_check("one flow");
  endtask

  task automatic test_b2b_many();
    for (int f = 16; f < 48; f++) begin
      for (int i = 0; i < 3; i++) add_frame(f, $urandom_range(40, 6));
    end
    idle_beats_in_burst = 0;
    fork
      begin
        for (int i = 0; i < 96; i++) push_grant(16 + (i % 32), 16);
      end
      begin
        @(posedge eg_sos);
        burst_watch = 1'b1;
      end
    join
    wait_drained();
    burst_check("many flows");
  endtask

  task automatic test_latency();
    int edges;
    add_frame(20, 64);
    for (int phase = 0; phase < 2; phase++) begin
      measure_latency(20, phase[0], edges);
      $display("FIGURE grant_to_header_cycles phase %0d: %0d", phase, edges);
      if (edges != 6 && edges != 7) fail($sformatf("latency %0d edges", edges));
      wait_drained();
    end
  endtask

  task automatic empty_flows();
    wait_drained();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      while (committed[f] > sent[f]) begin
        push_grant(f, 4096);
        wait_drained();
      end
    end
  endtask

  task automatic test_random(input int count);
    for (int i = 0; i < count; i++) begin
      int f;
      f = $urandom_range(NUM_FLOWS - 1);
      case ($urandom_range(3))
        0: add_frame(f, $urandom_range(2047, 6));
        1: add_frame(f, $urandom_range(40, 6));
        default: push_grant(f, $urandom_range(100, 16));
      endcase
      if ($urandom_range(9) == 0) push_grant(f, $urandom_range(4096, 16));
      if (free_pool.size() < 200) empty_flows();
    end
    empty_flows();
  endtask

  task automatic test_full();
    int dropped_before;
    dropped_before = grants_dropped;
    add_frame(30, 2047);
    add_frame(30, 2047);
    for (int i = 0; i < 300; i++) push_grant(30, 16 + (i % 5));
    if (grants_dropped - dropped_before == 0) fail("no grant dropped at a full queue");
    $display("full queue: %0d of 300 grants dropped", grants_dropped - dropped_before);
    wait_drained(400000);
  endtask

  task automatic test_spi();
    add_frame(40, 300);
    push_grant(40, 100);
    wait_drained();
    check_spi(40);
    check_spi(41);
    add_frame(41, 50);
    check_spi(41);
    push_grant(41, 20);
    // A strobe while the grant is in flight sees the bytes before or after its segment
    repeat (4) @(posedge clk);
    #1;
    flow_select = FLOW_BITS'(41);
    flow_select_strobe = 1'b1;
    @(posedge clk);
    #1;
    flow_select_strobe = 1'b0;
    repeat (8) @(posedge clk);
    if (flow_bytes_out != 32'(sent[41]) && flow_bytes_out != 32'(sent[41] + 12)) fail($sformatf("FLOW_BYTES_OUT %0d during a segment", flow_bytes_out));
    wait_drained();
    check_spi(41);
    check_spi(40);
  endtask

  task automatic test_clear();
    add_frame(50, 90);
    push_grant(50, 40);
    wait_drained();
    @(posedge clk);
    #1;
    clear = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    clear = 1'b0;
    model_reset();
    check_spi(50);
    add_frame(50, 20);
    push_grant(50, 40);
    wait_drained();
  endtask


  task automatic restart();
    wait_drained();
    @(posedge clk);
    #1;
    clear = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    clear = 1'b0;
    model_reset();
    repeat (3) @(posedge clk);
  endtask

  // Grant pushed so that cycle 0 ends on a chosen divider phase
  task automatic push_grant_phase(input int f, input int bytes, input bit phase);
    @(posedge clk);
    #1;
    if (divide_q != phase) begin
      @(posedge clk);
      #1;
    end
    gq_push = 1'b1;
    gq_flow = FLOW_BITS'(f);
    gq_bytes = GRANT_BITS'(bytes);
    grants.push_back('{flow: f, bytes: bytes, committed_at_push: committed[f], push_cycle: cycle});
    grants_pushed++;
    @(posedge clk);
    #1;
    gq_push = 1'b0;
  endtask

  // Every head offset with 0 to 4 bytes left in the frame and short frames
  // behind it, so that the first beats cross cells and frames, at both phases
  task automatic test_starts();
    int next_lengths[2] = '{6, 33};
    int sizes[2] = '{16, 40};
    for (int start = 8; start < 64; start++) begin
      for (int left = 0; left <= 4; left++) begin
        for (int n = 0; n < 2; n++) begin
          for (int g = 0; g < 2; g++) begin
            for (int phase = 0; phase < 2; phase++) begin
              restart();
              add_frame(1, start + left);
              add_frame(1, next_lengths[n]);
              add_frame(1, 6);
              add_frame(1, 40);
              push_grant(1, start + 8);
              wait_drained();
              repeat (3) @(posedge clk);
              push_grant_phase(1, sizes[g], phase[0]);
            end
          end
        end
      end
    end
    wait_drained();
  endtask

  // Cycle trace from cycle N with +debug=N
  longint debug_from = -1;
  initial void'($value$plusargs("debug=%d", debug_from));
  always @(posedge clk) if (debug_from >= 0 && cycle >= debug_from && cycle < debug_from + 80) $display("%0d gq=%b wv=%b pv=%b ph=%0d cmp=%b ws=%0d rest=%0d cell=%0d off=%0d rem=%0d hv=%b hr=%b brv=%b bcell=%0d tag=%h rv=%b rtag=%h lreq=%b lval=%b seg=%b need=%0d have=%b cnt=%0d bv=%b egv=%b cred=%0d span=%b ac=%b cp=%0d",
    cycle, gq_push, u_frag.write_valid, u_frag.prefetch_valid, u_frag.prefetch_phase, u_frag.compute, u_frag.walk_state, u_frag.walk_rest, u_frag.update_cell, u_frag.update_offset, u_frag.update_remain,
    header_valid, header_ready, bank_read_valid, bank_read_cell, bank_read_tag, read_valid, read_tag, link_read_req, link_read_valid, u_aligner.segment_valid, u_aligner.need, u_aligner.have, u_aligner.word_count, u_aligner.beat_valid, eg_valid, u_frag.u_reader.credits, u_frag.span_write, aligner_credit, u_aligner.credit_pending);

  string test_name;

  initial begin
    #1;
    rst_n = 1'b0;
    model_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (test_name == "all" || test_name == "single") test_single();
    if (test_name == "all" || test_name == "cells") test_cells();
    if (test_name == "all" || test_name == "multi") test_multi();
    if (test_name == "all" || test_name == "empty") test_empty();
    if (test_name == "all" || test_name == "latency") test_latency();
    if (test_name == "all" || test_name == "b2b_one") test_b2b_one(20, 100);
    if (test_name == "all" || test_name == "b2b_tiny") test_b2b_one(6, 8);
    if (test_name == "all" || test_name == "b2b_many") test_b2b_many();
    if (test_name == "all" || test_name == "spi") test_spi();
    if (test_name == "all" || test_name == "full") test_full();
    if (test_name == "all" || test_name == "clear") test_clear();
    if (test_name == "all" || test_name == "random") test_random(400);
    if (test_name == "all" || test_name == "starts") test_starts();
    // Link acks held back: the data must stay right, gaps are only counted
    if (test_name == "all" || test_name == "stall") begin
      link_stall_percent = 30;
      allow_gaps = 1'b1;
      test_random(150);
      test_b2b_one(6, 8);
      $display("FIGURE gaps_with_link_stalls: %0d in segments", gaps_in_segments);
      allow_gaps = 1'b0;
      link_stall_percent = 0;
    end
    // Free list pushes held back most of the time, so that the release FIFO
    // fills and holds reads back (+release_stall=0 is the bad case). Held
    // reads leave gaps in segments, which are only counted.
    if (test_name == "all" || test_name == "release_full") begin
      if (!$value$plusargs("release_stall=%d", push_stall_percent)) push_stall_percent = 95;
      allow_gaps = 1'b1;
      test_random(100);
      if (release_held_reads == 0) fail("the release FIFO never held a read back");
      allow_gaps = 1'b0;
      push_stall_percent = 30;
    end
    // The gap check itself must see the gaps that slow link hops cause
    if (test_name == "gap_detect") begin
      link_stall_percent = 90;
      allow_gaps = 1'b1;
      test_b2b_one(6, 8);
      if (idle_beats_in_burst == 0) fail("gap check saw no idle beat with link hops held back");
      allow_gaps = 1'b0;
      link_stall_percent = 0;
    end
    if (grants_in_events != grants_pushed - grants_dropped) fail($sformatf("GRANTS_IN events %0d expected %0d", grants_in_events, grants_pushed - grants_dropped));
    $display("%0d segments checked, %0d cells freed, %0d grants dropped", segments_checked, freed_count, grants_dropped);
    $display("release FIFO: at most %0d of 4 entries, full in %0d cycles, %0d reads held back by it",
             release_most, release_full_cycles, release_held_reads);
    if (errors == 0) begin
      $display("PASS frag_tb %s", test_name);
    end else begin
      $display("FAIL frag_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 5000000);
    $display("FAIL frag_tb: timeout");
    $finish;
  end

endmodule
