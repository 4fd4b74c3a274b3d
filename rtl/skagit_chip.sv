// Skagit-QM chip top: pad ring, clocks and resets, datapath, control and test
module skagit_chip
  import skagit_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ing_clk,
  input  logic ing_valid,
  input  logic ing_sof,
  input  logic [15:0] ing_data,
  output logic ing_xoff,
  output logic eg_clk,
  output logic eg_valid,
  output logic eg_sos,
  output logic [15:0] eg_data,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq_n,
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  output logic tdo
);

  // Pad ring, core side
  logic pad_clk_core;
  logic pad_rst_n;
  logic pad_test_mode;
  logic pad_scan_en;
  logic pad_ing_clk;
  logic pad_ing_valid;
  logic pad_ing_sof;
  logic [15:0] pad_ing_data;
  logic pad_spi_sclk;
  logic pad_spi_cs_n;
  logic pad_spi_mosi;
  logic pad_tck;
  logic pad_tms;
  logic pad_tdi;
  logic pad_trst_n;
  logic core_ing_xoff;
  logic core_eg_clk;
  logic core_eg_valid;
  logic core_eg_sos;
  logic [15:0] core_eg_data;
  logic core_spi_miso;
  logic core_irq_n;
  logic core_tdo;

  skagit_pads u_pads (
    .clk_core(clk_core), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .ing_clk(ing_clk), .ing_valid(ing_valid), .ing_sof(ing_sof), .ing_data(ing_data),
    .ing_xoff(ing_xoff),
    .eg_clk(eg_clk), .eg_valid(eg_valid), .eg_sos(eg_sos), .eg_data(eg_data),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .irq_n(irq_n),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo),
    .core_clk_core(pad_clk_core), .core_rst_n(pad_rst_n),
    .core_test_mode(pad_test_mode), .core_scan_en(pad_scan_en),
    .core_ing_clk(pad_ing_clk), .core_ing_valid(pad_ing_valid),
    .core_ing_sof(pad_ing_sof), .core_ing_data(pad_ing_data),
    .core_ing_xoff(core_ing_xoff),
    .core_eg_clk(core_eg_clk), .core_eg_valid(core_eg_valid),
    .core_eg_sos(core_eg_sos), .core_eg_data(core_eg_data),
    .core_spi_sclk(pad_spi_sclk), .core_spi_cs_n(pad_spi_cs_n), .core_spi_mosi(pad_spi_mosi),
    .core_spi_miso(core_spi_miso), .core_irq_n(core_irq_n),
    .core_tck(pad_tck), .core_tms(pad_tms), .core_tdi(pad_tdi), .core_trst_n(pad_trst_n),
    .core_tdo(core_tdo)
  );

  // Clocks and resets
  logic clk;
  logic clk_ing;
  logic clk_eg;
  logic eg_phase;
  logic core_rst_n;
  logic ing_rst_n;
  logic eg_rst_n;
  logic ingress_hold;
  logic ingress_ready;

  skagit_clkrst u_clkrst (
    .clk_core(pad_clk_core), .ing_clk(pad_ing_clk), .rst_n(pad_rst_n),
    .test_mode(pad_test_mode), .ingress_hold(ingress_hold),
    .clk(clk), .clk_ing(clk_ing), .clk_eg(clk_eg), .eg_clk_out(core_eg_clk),
    .eg_phase(eg_phase),
    .core_rst_n(core_rst_n), .ing_rst_n(ing_rst_n), .eg_rst_n(eg_rst_n),
    .ingress_ready(ingress_ready)
  );

  // Control state shared by the datapath
  logic enable;
  logic datapath_enable;
  logic datapath_clear;
  logic chip_idle;
  logic drained;
  logic [NUM_FLOWS-1:0] flow_admit;
  logic [FLOW_BITS-1:0] flow_select;
  logic flow_select_strobe;

  // Ingress
  logic frame_valid;
  logic frame_pop;
  frame_entry_t frame_entry;
  logic grant_valid;
  logic grant_pop;
  grant_entry_t grant_entry;

  skagit_ingress u_ingress (
    .clk_ing(clk_ing), .ing_rst_n(ing_rst_n), .scan_en(pad_scan_en),
    .ing_valid(pad_ing_valid), .ing_sof(pad_ing_sof), .ing_data(pad_ing_data),
    .clk(clk), .rst_n(core_rst_n), .ingress_hold(ingress_hold),
    .frame_valid(frame_valid), .frame_pop(frame_pop), .frame_entry(frame_entry),
    .grant_valid(grant_valid), .grant_pop(grant_pop), .grant_entry(grant_entry)
  );

  // Enqueue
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
  logic enqueue_idle;
  logic [15:0] flow_frames_in;
  logic [31:0] flow_bytes_in;
  logic event_frame_in;
  logic event_drop_room;
  logic event_drop_length;
  logic event_drop_off;
  logic event_abort;
  logic event_grant_invalid;
  bist_req_t bist_g0;
  bist_req_t bist_g1;
  bist_req_t bist_g2;
  bist_req_t bist_g3;
  logic [3:0] mismatch_g0;
  logic [1:0] mismatch_g1;
  logic [1:0] mismatch_g2;
  logic mismatch_g3;

  skagit_enqueue u_enqueue (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en), .test_mode(pad_test_mode),
    .chip_idle(chip_idle), .clear(datapath_clear), .enable(datapath_enable),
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
    .ing_xoff(core_ing_xoff), .unreserved_cells(unreserved_cells), .idle(enqueue_idle),
    .flow_select(flow_select), .flow_select_strobe(flow_select_strobe),
    .flow_frames_in(flow_frames_in), .flow_bytes_in(flow_bytes_in),
    .event_frame_in(event_frame_in), .event_drop_room(event_drop_room),
    .event_drop_length(event_drop_length), .event_drop_off(event_drop_off),
    .event_abort(event_abort), .event_grant_invalid(event_grant_invalid),
    .bist_g2(bist_g2), .mismatch_tail(mismatch_g2[1])
  );

  // Shared buffer: banks, link RAM, free list
  logic bank_read_valid;
  logic [1:0] bank_read_bank;
  logic [CELL_BITS-1:0] bank_read_cell;
  logic [READ_TAG_BITS-1:0] bank_read_tag;
  logic read_valid;
  logic [63:0] read_data;
  logic [READ_TAG_BITS-1:0] read_tag;

  skagit_banks u_banks (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en), .test_mode(pad_test_mode),
    .chip_idle(chip_idle), .clear(datapath_clear),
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
    .bist_g0(bist_g0), .mismatch_g0(mismatch_g0),
    .bist_g1(bist_g1), .mismatch_g1(mismatch_g1)
  );

  // Fragmenter
  logic header_valid;
  logic header_ready;
  header_t header;
  logic aligner_credit;
  logic frag_idle;
  logic aligner_idle;
  logic [15:0] flow_backlog;
  logic [31:0] flow_bytes_out;
  logic event_grant_in;
  logic event_grant_drop;
  logic event_segment;

  skagit_frag u_frag (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en), .test_mode(pad_test_mode),
    .chip_idle(chip_idle), .clear(datapath_clear), .enable(datapath_enable),
    .gq_push(gq_push), .gq_flow(gq_flow), .gq_bytes(gq_bytes),
    .commit_valid(commit_valid), .commit_flow(commit_flow), .commit_bytes(commit_bytes),
    .bank_read_valid(bank_read_valid), .bank_read_bank(bank_read_bank),
    .bank_read_cell(bank_read_cell), .bank_read_tag(bank_read_tag),
    .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag),
    .link_read_req(link_read_req[1:0]), .link_read_cell(link_read_cell[1:0]),
    .link_read_ack(link_read_ack[1:0]), .link_read_valid(link_read_valid[1:0]),
    .link_read_data(link_read_data),
    .free_push_req(free_push_req[0]), .free_push_cell(free_push_cell[0]),
    .free_push_ack(free_push_ack[0]),
    .header_valid(header_valid), .header_ready(header_ready), .header(header),
    .aligner_credit(aligner_credit), .idle(frag_idle),
    .flow_select(flow_select), .flow_select_strobe(flow_select_strobe),
    .flow_backlog(flow_backlog), .flow_bytes_out(flow_bytes_out),
    .event_grant_in(event_grant_in), .event_grant_drop(event_grant_drop),
    .event_segment(event_segment),
    .bist_g2(bist_g2), .mismatch_head(mismatch_g2[0]),
    .bist_g3(bist_g3), .mismatch_grantq(mismatch_g3)
  );

  // Aligner and egress registers
  skagit_aligner u_aligner (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en),
    .clk_eg(clk_eg), .eg_rst_n(eg_rst_n), .eg_phase(eg_phase),
    .header_valid(header_valid), .header_ready(header_ready), .header(header),
    .read_valid(read_valid), .read_data(read_data), .read_tag(read_tag),
    .aligner_credit(aligner_credit), .idle(aligner_idle),
    .eg_valid(core_eg_valid), .eg_sos(core_eg_sos), .eg_data(core_eg_data)
  );

  // SPI registers
  logic bist_busy;

  skagit_spi u_spi (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en),
    .spi_sclk(pad_spi_sclk), .spi_cs_n(pad_spi_cs_n), .spi_mosi(pad_spi_mosi),
    .spi_miso(core_spi_miso), .irq_n(core_irq_n),
    .enable(enable), .ingress_hold(ingress_hold),
    .flow_admit(flow_admit), .flow_select(flow_select), .flow_select_strobe(flow_select_strobe),
    .ingress_ready(ingress_ready), .drained(drained), .xoff(core_ing_xoff), .bist_busy(bist_busy),
    .unreserved_cells(unreserved_cells),
    .flow_backlog(flow_backlog), .flow_frames_in(flow_frames_in),
    .flow_bytes_in(flow_bytes_in), .flow_bytes_out(flow_bytes_out),
    .event_frame_in(event_frame_in), .event_drop_room(event_drop_room),
    .event_drop_length(event_drop_length), .event_drop_off(event_drop_off),
    .event_abort(event_abort), .event_grant_in(event_grant_in),
    .event_grant_drop(event_grant_drop), .event_grant_invalid(event_grant_invalid),
    .event_segment(event_segment)
  );

  // Datapath state for the SPI status, BIST hand-over and idle assertions
  assign datapath_enable = enable & ~bist_busy;
  assign drained = ~enable & enqueue_idle & frag_idle & aligner_idle;
  assign chip_idle = enqueue_idle & frag_idle & aligner_idle & ~bist_busy & ~frame_valid & ~grant_valid;

  // TAP and IJTAG network
  logic ijtag_select;
  logic tap_capture_dr;
  logic tap_shift_dr;
  logic tap_update_dr;
  logic tap_tdi;
  logic network_tdo;
  logic [3:0] bist_start;
  logic [3:0] bist_done;
  logic [8:0] bist_fail;

  skagit_tap u_tap (
    .tck(pad_tck), .trst_n(pad_trst_n), .tms(pad_tms), .tdi(pad_tdi), .tdo(core_tdo),
    .ijtag_select(ijtag_select), .capture_dr(tap_capture_dr), .shift_dr(tap_shift_dr),
    .update_dr(tap_update_dr), .network_tdi(tap_tdi), .network_tdo(network_tdo)
  );

  skagit_ijtag u_ijtag (
    .tck(pad_tck), .trst_n(pad_trst_n),
    .select(ijtag_select), .capture_dr(tap_capture_dr), .shift_dr(tap_shift_dr),
    .update_dr(tap_update_dr), .tdi(tap_tdi), .tdo(network_tdo),
    .start(bist_start), .done(bist_done), .fail(bist_fail)
  );

  // March controllers, one per memory group
  logic [3:0] bist_active;

  skagit_mbist #(.NUM_MEMS(4), .ADDR_BITS(10)) u_mbist_g0 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en),
    .start_level(bist_start[0]), .drained(drained), .active(bist_active[0]),
    .req(bist_g0), .mismatch(mismatch_g0), .done(bist_done[0]), .fail(bist_fail[3:0])
  );

  skagit_mbist #(.NUM_MEMS(2), .ADDR_BITS(10)) u_mbist_g1 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en),
    .start_level(bist_start[1]), .drained(drained), .active(bist_active[1]),
    .req(bist_g1), .mismatch(mismatch_g1), .done(bist_done[1]), .fail(bist_fail[5:4])
  );

  skagit_mbist #(.NUM_MEMS(2), .ADDR_BITS(6)) u_mbist_g2 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en),
    .start_level(bist_start[2]), .drained(drained), .active(bist_active[2]),
    .req(bist_g2), .mismatch(mismatch_g2), .done(bist_done[2]), .fail(bist_fail[7:6])
  );

  skagit_mbist #(.NUM_MEMS(1), .ADDR_BITS(8)) u_mbist_g3 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(pad_scan_en),
    .start_level(bist_start[3]), .drained(drained), .active(bist_active[3]),
    .req(bist_g3), .mismatch(mismatch_g3), .done(bist_done[3]), .fail(bist_fail[8])
  );

  // A March run overwrites the queue state, so the datapath is held clear while any group runs
  assign bist_busy = |bist_active;
  assign datapath_clear = bist_busy;

endmodule
