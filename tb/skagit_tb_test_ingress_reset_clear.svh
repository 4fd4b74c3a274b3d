// CONTROL.INGRESS_RESET with frames and grants in flight, and the FIFO read side at each clk_core edge

bit reset_clear_watch;
int reset_clear_holds;

`ifdef SKAGIT_RTL_MONITORS
// The read side is sampled between edges. With ingress_hold low before an
// edge, each read pointer may only hold or step by one across it, and
// frame_valid may only fall after a pop.
bit reset_clear_sampled;
logic reset_clear_hold_q;
logic reset_clear_valid_q;
logic reset_clear_pop_q;
logic reset_clear_grant_valid_q;
logic [3:0] reset_clear_frame_q;
logic [3:0] reset_clear_grant_q;

always @(negedge clk_core) begin
  logic [3:0] frame_now;
  logic [3:0] grant_now;
  logic valid_now;

  frame_now = dut.u_ingress.frame_read_bin;
  grant_now = dut.u_ingress.grant_read_bin;
  valid_now = dut.u_ingress.frame_valid;
  if (reset_clear_watch && rst_n && reset_clear_sampled && !reset_clear_hold_q) begin
    if (frame_now != reset_clear_frame_q && frame_now != reset_clear_frame_q + 4'd1) begin
      fail($sformatf("frame_read_bin %0d to %0d across one clk_core edge with ingress_hold %0b after it",
                     reset_clear_frame_q, frame_now, dut.ingress_hold));
    end
    if (grant_now != reset_clear_grant_q && grant_now != reset_clear_grant_q + 4'd1) begin
      fail($sformatf("grant_read_bin %0d to %0d across one clk_core edge with ingress_hold %0b after it",
                     reset_clear_grant_q, grant_now, dut.ingress_hold));
    end
    if (reset_clear_valid_q && !valid_now && !reset_clear_pop_q) begin
      fail($sformatf("frame_valid falls without a frame_pop, ingress_hold %0b after the edge", dut.ingress_hold));
    end
    if (dut.ingress_hold) begin
      reset_clear_holds++;
      $display("ingress_reset_clear: ingress_hold rises at %0.3f ns with frame_read_bin %0d, grant_read_bin %0d, frame_valid %0b, grant_valid %0b",
               $realtime, reset_clear_frame_q, reset_clear_grant_q, reset_clear_valid_q, reset_clear_grant_valid_q);
    end
  end
  reset_clear_sampled = reset_clear_watch && rst_n;
  reset_clear_hold_q = dut.ingress_hold;
  reset_clear_valid_q = valid_now;
  reset_clear_pop_q = dut.u_ingress.frame_pop;
  reset_clear_grant_valid_q = dut.u_ingress.grant_valid;
  reset_clear_frame_q = frame_now;
  reset_clear_grant_q = grant_now;
end
`endif

// Probe frames go to flows 16 to 63 and are granted only after the clear, so
// the ones that the hold took can be found from FLOW_FRAMES and dropped from
// the model. Grants in flight go to flows 0 to 15, whose frames were
// committed long before, and the grants that GRANTS_IN falls short of are
// the last ones sent.
task automatic reset_clear_reconcile(input string label, input realtime hold_time, input int cut_frames,
                                     input int aborted_expected, input host_message grants[$]);
  logic [15:0] value;
  int lost_frames;
  int lost_grants;
  int aborted;
  int missing;
  frame_record frame;
  grant_record grant;

  lost_frames = 0;
  for (int f = 16; f < NUM_FLOWS; f++) begin
    if (model.flows[f].frames.size() == 0 || model.flows[f].frames[$].end_time < hold_time - 1_000.0) begin
      continue;
    end
    spi_write(REG_FLOW_SELECT, 16'(f));
    spi_read(REG_FLOW_FRAMES, value);
    missing = model.flows[f].frames_in - int'(value);
    if (missing < 0 || missing > model.flows[f].frames.size()) begin
      fail($sformatf("%s: flow %0d has FLOW_FRAMES %0d against %0d sent", label, f, value,
                     model.flows[f].frames_in));
      continue;
    end
    repeat (missing) begin
      frame = model.flows[f].frames.pop_back();
      if (frame.end_time < hold_time - 1_000.0) begin
        fail($sformatf("%s: a frame of flow %0d that ended %0.0f ns before the hold was lost", label, f,
                       hold_time - frame.end_time));
      end
      model.flows[f].frames_in--;
      model.flows[f].bytes_in -= frame.length;
      host_backlog[f] -= frame.length;
      expected_count[REG_FRAMES_IN]--;
      lost_frames++;
    end
  end

  // At most the one frame in the enqueue is partly stored and counts as aborted
  spi_read(REG_FRAMES_ABORTED, value);
  aborted = int'(value) - expected_count[REG_FRAMES_ABORTED];
  if (aborted < 0 || aborted > 1 || aborted > lost_frames + cut_frames) begin
    fail($sformatf("%s: FRAMES_ABORTED rose by %0d with %0d frames lost and %0d cut", label, aborted,
                   lost_frames, cut_frames));
  end else if (aborted_expected >= 0 && aborted != aborted_expected) begin
    fail($sformatf("%s: FRAMES_ABORTED rose by %0d, expected %0d", label, aborted, aborted_expected));
  end
  expected_count[REG_FRAMES_ABORTED] = int'(value);

  spi_read(REG_GRANTS_IN, value);
  lost_grants = expected_count[REG_GRANTS_IN] - int'(value);
  if (lost_grants < 0 || lost_grants > grants.size()) begin
    fail($sformatf("%s: GRANTS_IN %0d against %0d sent", label, value, expected_count[REG_GRANTS_IN]));
    lost_grants = 0;
  end
  for (int i = grants.size() - 1; i >= grants.size() - lost_grants; i--) begin
    grant = model.waiting.pop_back();
    if (grant != grants[i].grant) begin
      fail($sformatf("%s: a grant of flow %0d lost ahead of a later one", label, grants[i].flow));
    end
    if (grant.end_time < hold_time - 1_000.0) begin
      fail($sformatf("%s: a grant of flow %0d sent %0.0f ns before the hold was lost", label, grant.flow,
                     hold_time - grant.end_time));
    end
    host_backlog[grants[i].flow] += grants[i].granted;
    grants_accepted--;
    grants_queued--;
    expected_count[REG_GRANTS_IN]--;
  end
  $display("%s: %0d frames and %0d grants lost, FRAMES_ABORTED +%0d", label, lost_frames, lost_grants, aborted);
endtask

// Hold, then clear; the host begins nothing until the ingress is ready again
task automatic reset_clear_hold(input string label, input int cut_frames, input int aborted_expected,
                                input host_message grants[$]);
  realtime hold_time;

  hold_time = $realtime + 23.5 * 2.0 * SPI_HALF;
  spi_write(REG_CONTROL, 16'h0003);
  host_cancel_queued();
  host_ready = 0;
  host_wait_idle();
  wait_xoff(1'b1, label);
  settle(40);
  spi_write(REG_CONTROL, 16'h0001);
  wait_ingress_ready();
  for (int i = grants.size() - 1; i >= 0; i--) begin
    if (grants[i].grant.end_time == 0.0) begin
      grants.delete(i);
    end
  end
  reset_clear_reconcile(label, hold_time, cut_frames, aborted_expected, grants);
endtask

task automatic reset_clear_round(input int round);
  host_message message;
  host_message grants[$];
  int cut_frames;
  string label;

  label = $sformatf("ingress_reset_clear round %0d", round);

  // Frames on flows 0 to 7, partly sent, so that the FIFO pointers move on
  for (int f = 0; f < 8; f++) begin
    send(make_frame(f, random_range(40, 300)));
  end
  for (int f = 0; f < 3 + round; f++) begin
    send(make_grant(f, 24));
  end
  host_wait_idle();
  settle(100);

  // A long segment with grants queued behind it
  send(make_grant(15, 1500));
  for (int f = 4; f < 8; f++) begin
    send(make_grant(f, 40));
  end

  // Points of a frame at which the hold lands: before the length beat, in a
  // long frame, and in a stream of short frames and grants
  cut_frames = 0;
  case (round)
    0: begin
      for (int i = 0; i < 4; i++) begin
        send(make_frame(16 + i, 20 + i));
      end
      message = make_frame(20, 40, -1, 1);
      message.outcome = OUTCOME_IGNORED;
      send(message);
      cut_frames = 1;
      host_wait_idle();
      settle(30);
    end
    1: begin
      send(make_frame(21, 2047));
      wait_frame_position(100);
    end
    default: begin
      for (int i = 0; i < 100; i++) begin
        send(make_frame(22 + i % 40, (round == 2) ? random_range(6, 40) : 6));
        if (i % 3 == 2) begin
          message = make_grant(i % 8, 16);
          grants.push_back(message);
          send(message);
        end
      end
      wait_frame_position(0);
      #(250.0 * (round - 2) + 113.7);
    end
  endcase

  reset_clear_hold(label, cut_frames, (round == 1) ? 1 : -1, grants);

  // Traffic after the clear
  for (int i = 0; i < 6; i++) begin
    send(make_frame(16 + (i * 7 + round) % 48, random_range(6, 200)));
  end
  send(make_grant(16 + round, 40));
  for (int f = 0; f < NUM_FLOWS; f++) begin
    drain_flow(f);
  end
  wait_segments_done();
endtask

task automatic test_ingress_reset_clear();
  logic [15:0] free_before;

  wait_ingress_ready();
  spi_read(REG_FREE_CELLS, free_before);
  reset_clear_watch = 1;
  for (int round = 0; round < 4; round++) begin
    reset_clear_round(round);
    settle(50);
    spi_expect(REG_FREE_CELLS, free_before, $sformatf("ingress_reset_clear round %0d: free cells", round));
    check_counters($sformatf("ingress_reset_clear round %0d", round));
  end
  reset_clear_watch = 0;
`ifdef SKAGIT_RTL_MONITORS
  if (reset_clear_holds != 4) begin
    fail($sformatf("ingress_reset_clear: the monitor saw ingress_hold rise %0d times, not 4", reset_clear_holds));
  end
`endif
endtask


// Short form for the resets run, which must call it with every flow empty.
// The hold lands in a stream of 6-byte frames on flow 22 and 16-byte grants
// on flows 0 to 7, behind a segment of the empty flow 15 with grants queued.
// The probe frames share one flow, so that one FLOW_FRAMES read finds the
// ones the hold took.
task automatic ingress_reset_clear_short();
  host_message message;
  host_message grants[$];
  int holds_before;
  string label;

  label = "resets: INGRESS_RESET in a stream";
  holds_before = reset_clear_holds;
  reset_clear_watch = 1;

  for (int f = 0; f < 8; f++) begin
    send(make_frame(f, 40 + f));
  end
  host_wait_idle();
  settle(100);
  send(make_grant(15, 600));
  for (int f = 4; f < 8; f++) begin
    send(make_grant(f, 24));
  end

  for (int i = 0; i < 60; i++) begin
    send(make_frame(22, 6));
    if (i % 3 == 2) begin
      message = make_grant(i % 8, 16);
      grants.push_back(message);
      send(message);
    end
  end
  wait_frame_position(0);
  #(363.7);
  reset_clear_hold(label, 0, -1, grants);
  reset_clear_watch = 0;

  for (int f = 0; f < NUM_FLOWS; f++) begin
    drain_flow(f);
  end
  wait_segments_done();
  settle(50);
  spi_expect(REG_FREE_CELLS, 16'(SHARED_CELLS), $sformatf("%s: free cells", label));
`ifdef SKAGIT_RTL_MONITORS
  if (reset_clear_holds != holds_before + 1) begin
    fail($sformatf("%s: the monitor saw ingress_hold rise %0d times, not once", label,
                   reset_clear_holds - holds_before));
  end
`endif
endtask
