// Segments that start on the last byte of a cell, with one more byte of the frame in the next cell

// After rst_n, flows 1 to 6 each hold a 33-byte frame, a 6-byte frame and
// extra bytes, and a 39-byte grant leaves each head at byte 31 of the first frame
task automatic segment_gap_setup(input int extra);
  chip_reset(100.0);
  for (int flow = 1; flow <= 6; flow++) begin
    send(make_frame(flow, 33));
    send(make_frame(flow, 6));
    if (extra > 0) begin
      send(make_frame(flow, extra));
    end
  end
  for (int flow = 1; flow <= 6; flow++) begin
    send(make_grant(flow, 39));
  end
  wait_segments_done();
endtask

// One grant of the given size on each flow in turn until both eg_clk phases
// were met at the grant queue write
task automatic segment_gap_grants(input int size, input bit writes, inout int paused, inout int slowest);
  bit phase_seen[2];
  int gaps_before;
  int phase;

  phase_seen = '{0, 0};
  for (int flow = 1; flow <= 6 && !(phase_seen[0] && phase_seen[1]); flow++) begin
    settle(flow % 3);
    repeat (flow % 2) @(posedge ing_clk);
    gaps_before = egress_gap_beats;
    send(make_grant(flow, size));
    if (writes) begin
      send(make_frame(20 + flow, 120));
      send(make_frame(30 + flow, 64));
    end
    wait_segments_done();
    if (egress_last_cycles < 0) begin
      fail($sformatf("segment_gap: no latency for the %0d-byte grant on flow %0d", size, flow));
      continue;
    end
    phase = egress_last_cycles % 2;
    if (egress_last_cycles > slowest) begin
      slowest = egress_last_cycles;
    end
    phase_seen[phase] = 1;
    if (egress_gap_beats != gaps_before) begin
      paused++;
      $display("segment_gap: G %0d, header after %0d cycles: %0d idle beats inside the segment",
               size, egress_last_cycles, egress_gap_beats - gaps_before);
    end
  end
  if (!(phase_seen[0] && phase_seen[1])) begin
    fail($sformatf("segment_gap: the %0d-byte grants did not meet both eg_clk phases", size));
  end
endtask

task automatic test_segment_gap();
  int paused;
  int slowest;

  paused = 0;
  slowest = 0;
  wait_ingress_ready();

  // A 72-byte grant while other flows' frames are written
  segment_gap_setup(50);
  segment_gap_grants(72, 1, paused, slowest);

  for (int size = 16; size <= 40; size++) begin
    segment_gap_setup(0);
    segment_gap_grants(size, 0, paused, slowest);
  end

  $display("segment_gap: %0d segments paused, %0d idle beats inside segments, headers at most %0d cycles after the queue write",
           paused, egress_gap_beats, slowest);
  if (slowest > 9) begin
    fail($sformatf("segment_gap: grant to header takes %0d cycles, the limit is 9", slowest));
  end
  if (paused != 0) begin
    fail($sformatf("segment_gap: %0d segments paused inside", paused));
  end
endtask
