// A grant between a frame that waits for its commit and a frame resolved at once

typedef enum int {
  RESOLVE_OFF,
  RESOLVE_BAD_FLOW,
  RESOLVE_BAD_LENGTH,
  RESOLVE_ROOM,
  RESOLVE_CUT_BEFORE_LENGTH,
  RESOLVE_ABORT,
  RESOLVE_LEN_MISMATCH
} resolve_kind_t;

// rst_n, ADMIT of flow 7 off, and every cell once through the allocation
// counter. The cases take their cells from the free list, because its refill
// of three cycles stalls a cell that closes right after another, and the
// frame's commit is then still pending when the frames behind it arrive.
task automatic grant_turn_start();
  chip_reset(100.0);
  wait_ingress_ready();
  spi_write(REG_FLOW_SELECT, 16'd7);
  spi_write(REG_FLOW_CONTROL, 16'h0000);
  admit_shadow[7] = 0;
  repeat (2) begin
    for (int i = 0; i < 490; i++) begin
      send(make_frame(16 + i % 48, 6));
    end
    for (int f = 16; f < NUM_FLOWS; f++) begin
      drain_flow(f);
    end
    wait_segments_done();
  end
  settle(20);
  spi_expect(REG_FREE_CELLS, 16'(SHARED_CELLS), "grant_turn: free cells after the start");
endtask

task automatic grant_turn_case(input int length, input resolve_kind_t kind);
  host_message first;
  host_message third;
  host_message message;
  logic [15:0] grants_in;
  realtime sent;
  int segments_before;
  string label;

  label = $sformatf("grant_turn L %0d, third frame %s", length, kind.name());

  // Leave exactly the cells of the first frame unreserved, so the third finds no room
  if (kind == RESOLVE_ROOM) begin
    for (int i = 0; i < 20; i++) begin
      message = make_frame(10 + i, (i < 15) ? 2016 : 32);
      message.ignore_xoff = 1;
      send(message);
    end
    host_wait_idle();
    settle(200);
    spi_expect(REG_FREE_CELLS, 16'(cells_of(length)), $sformatf("%s: free cells before the case", label));
  end

  first = make_frame(5, length);
  case (kind)
    RESOLVE_OFF: third = make_frame(7, 6);
    RESOLVE_BAD_FLOW: third = make_frame(70, 6);
    RESOLVE_BAD_LENGTH: third = make_frame(8, 5);
    RESOLVE_ROOM: begin
      third = make_frame(8, 6);
      third.outcome = OUTCOME_DROP_ROOM;
      third.frame = null;
      host_backlog[8] -= 6;
    end
    RESOLVE_CUT_BEFORE_LENGTH: third = make_frame(8, 6, -1, 1);
    RESOLVE_ABORT: third = make_frame(8, 40, -1, 3);
    default: third = make_frame(8, 6, 10);
  endcase
  first.ignore_xoff = 1;
  third.ignore_xoff = 1;

  // Back to back; the last grant also ends a cut third frame at once
  segments_before = segments_started;
  send(first);
  send(make_grant(46, 29));
  send(third);
  send(make_grant(5, length + 8));
  host_wait_idle();
  sent = $realtime;

  while (segments_started - segments_before < 2 && $realtime - sent < 200.0 * core_period) begin
    @(posedge clk_core);
  end
  if (segments_started - segments_before < 2) begin
    spi_read(REG_GRANTS_IN, grants_in);
    fail($sformatf("%s: %0d of 2 segments within 200 cycles of the last message, GRANTS_IN %0d, expected %0d",
                   label, segments_started - segments_before, grants_in, expected_count[REG_GRANTS_IN]));
    grant_turn_start();
    return;
  end
  wait_segments_done();

  // The rest of a full buffer would take 300 us to send, so a reset clears it
  if (kind == RESOLVE_ROOM) begin
    check_counters(label);
    grant_turn_start();
    return;
  end
  spi_expect(REG_GRANTS_IN, 16'(expected_count[REG_GRANTS_IN]), $sformatf("%s: grants queued", label));
  spi_expect(REG_FREE_CELLS, 16'(SHARED_CELLS), $sformatf("%s: free cells", label));
endtask

task automatic test_grant_turn();
  int lengths[$] = '{162, 163, 164, 193, 194, 195, 196, 225, 226, 227, 228, 257, 258, 259, 260};

  grant_turn_start();
  for (int length = 289; length <= 292; length++) begin
    for (int kind = RESOLVE_OFF; kind <= RESOLVE_LEN_MISMATCH; kind++) begin
      grant_turn_case(length, resolve_kind_t'(kind));
    end
  end
  foreach (lengths[i]) begin
    grant_turn_case(lengths[i], RESOLVE_OFF);
  end
  check_counters("grant_turn");
endtask

// Short form for the xoff run, which by its end takes every cell from the free list
task automatic grant_turn_short();
  grant_turn_case(289, RESOLVE_BAD_FLOW);
  grant_turn_case(291, RESOLVE_CUT_BEFORE_LENGTH);
endtask
