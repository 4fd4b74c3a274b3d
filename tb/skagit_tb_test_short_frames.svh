// Line-rate 6-byte frames on one flow while a segment reads 6-byte frames of another

bit short_frames_measuring;
int short_frames_commits;
longint short_frames_first;
longint short_frames_last;
longint short_frames_cycle;

`ifdef SKAGIT_RTL_MONITORS
// Commits of flow 2 in the enqueue, counted while the flow 1 segment is on the egress
always @(posedge clk_core) begin
  short_frames_cycle++;
  if (short_frames_measuring && egress_in_segment
      && dut.u_enqueue.commit_valid && dut.u_enqueue.commit_flow == 2) begin
    if (short_frames_commits == 0) begin
      short_frames_first = short_frames_cycle;
    end
    short_frames_last = short_frames_cycle;
    short_frames_commits++;
  end
end
`endif

// A grant on flow 1, whose backlog is 6-byte frames, and from the first beat
// of its segment count 6-byte frames on flow 2 at line rate
task automatic short_frames_during_segment(input int count, input int grant_size, input string label);
  real cycles_per_frame;

  send(make_grant(1, grant_size));
  short_frames_commits = 0;
  short_frames_measuring = 1;
  wait_segment_start();
  repeat (count) send(make_frame(2, 6));
  host_wait_idle();
  wait_segments_done();
  short_frames_measuring = 0;
  if (xoff_high_cycles != 0) begin
    fail($sformatf("%s: ing_xoff high for %0d cycles", label, xoff_high_cycles));
  end

`ifdef SKAGIT_RTL_MONITORS
  if (short_frames_commits > 1) begin
    cycles_per_frame = real'(short_frames_last - short_frames_first) / real'(short_frames_commits - 1);
    $display("%s: %0d flow 2 frames committed during the segment, %0.3f core cycles per frame",
             label, short_frames_commits, cycles_per_frame);
    if (cycles_per_frame > 5.2) begin
      fail($sformatf("%s: the enqueue takes %0.3f core cycles per 6-byte frame, the bus sends one every 5.12",
                     label, cycles_per_frame));
    end
  end else begin
    fail($sformatf("%s: %0d flow 2 frames committed during the segment", label, short_frames_commits));
  end
`endif
endtask

task automatic test_short_frames();
  wait_ingress_ready();
  repeat (300) send(make_frame(1, 6));
  host_wait_idle();
  settle(200);
  spi_expect(REG_FRAMES_IN, 16'd300, "short_frames: flow 1 committed");
  short_frames_during_segment(300, 4096, "short_frames");
  spi_expect(REG_FRAMES_IN, 16'd600, "short_frames: frames committed");
  drain_flow(2);
  wait_segments_done();
  check_counters("short_frames");
endtask
