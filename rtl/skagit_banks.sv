// Shared buffer: four word banks, link RAM and free list
//
// Cell c keeps word w in bank w at address c. Reads take a bank's port
// first and a write that meets a read waits one cycle in that bank's write
// buffer. The link RAM serves two fragmenter read ports, the enqueue write
// port and the enqueue abort read port by fixed priority, and the free list
// is a FIFO of cell numbers in its own RAM behind a counter that hands out
// every cell above the flows' own cells once after reset or clear.
module skagit_banks
  import skagit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic chip_idle,
  input  logic clear,

  // Bank writes from the enqueue
  input  logic bank_write_valid,
  input  logic [1:0] bank_write_bank,
  input  logic [CELL_BITS-1:0] bank_write_cell,
  input  logic [63:0] bank_write_data,
  output logic bank_write_idle,
  output logic bank_write_buffered,

  // Bank reads from the fragmenter
  input  logic bank_read_valid,
  input  logic [1:0] bank_read_bank,
  input  logic [CELL_BITS-1:0] bank_read_cell,
  input  logic [READ_TAG_BITS-1:0] bank_read_tag,
  output logic read_valid,
  output logic [63:0] read_data,
  output logic [READ_TAG_BITS-1:0] read_tag,

  // Link RAM
  input  logic link_write_req,
  input  logic [CELL_BITS-1:0] link_write_cell,
  input  link_entry_t link_write_data,
  output logic link_write_ack,
  input  logic [2:0] link_read_req,
  input  logic [2:0][CELL_BITS-1:0] link_read_cell,
  output logic [2:0] link_read_ack,
  output logic [2:0] link_read_valid,
  output link_entry_t link_read_data,

  // Free list
  output logic alloc_valid,
  output logic [CELL_BITS-1:0] alloc_cell,
  input  logic alloc_take,
  input  logic [1:0] free_push_req,
  input  logic [1:0][CELL_BITS-1:0] free_push_cell,
  output logic [1:0] free_push_ack,
  output logic [FREE_BITS-1:0] free_cells,

  // March groups 0 and 1
  input  bist_req_t bist_g0,
  output logic [3:0] mismatch_g0,
  input  bist_req_t bist_g1,
  output logic [1:0] mismatch_g1
);

  localparam int SHARED_CELLS = NUM_CELLS - NUM_FLOWS;

  // Coarse clock gates
  logic [3:0] buffer_valid;
  logic [3:0] bank_men_q;
  logic [3:0] bank_wen_q;
  logic read_valid_1;
  logic read_valid_2;
  logic read_valid_3;
  logic clk_buffer;
  logic clk_bank;
  logic clk_read;

  skagit_cg u_cg_buffer (
    .clk(clk),
    .enable(bank_write_valid),
    .scan_en(scan_en),
    .gclk(clk_buffer)
  );

  // A bank's write buffer and macro enable change only with a request, a
  // buffered write or an enable to drop
  skagit_cg u_cg_bank (
    .clk(clk),
    .enable(bank_write_valid | bank_read_valid | (|buffer_valid) | (|bank_men_q)),
    .scan_en(scan_en),
    .gclk(clk_bank)
  );

  skagit_cg u_cg_read (
    .clk(clk),
    .enable(bank_read_valid | read_valid_1 | read_valid_2 | read_valid_3 | read_valid),
    .scan_en(scan_en),
    .gclk(clk_read)
  );

  // Bank port arbitration
  logic [3:0] read_hit;
  logic [3:0] write_hit;
  logic [3:0] bank_read_now;
  logic [3:0] bank_write_now;
  logic [3:0] buffer_load;
  logic [3:0] buffer_drain;
  logic [3:0][CELL_BITS-1:0] buffer_cell;
  logic [3:0][63:0] buffer_data;
  logic [3:0] bank_ren_q;
  logic [3:0][CELL_BITS-1:0] bank_addr_q;
  logic [3:0][63:0] bank_din_q;
  logic [3:0][63:0] bank_dout;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign read_hit[b] = bank_read_valid & (bank_read_bank == b);
    assign write_hit[b] = bank_write_valid & (bank_write_bank == b);
    assign bank_read_now[b] = read_hit[b];
    assign buffer_drain[b] = buffer_valid[b] & ~read_hit[b];
    assign bank_write_now[b] = ~read_hit[b] & (buffer_valid[b] | write_hit[b]);
    assign buffer_load[b] = write_hit[b] & read_hit[b];

    always_ff @(posedge clk_bank or negedge rst_n) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
      end else if (buffer_load[b] | buffer_drain[b]) begin
        buffer_valid[b] <= buffer_load[b];
      end
    end

    always_ff @(posedge clk_buffer) begin
      if (buffer_load[b]) begin
        buffer_cell[b] <= bank_write_cell;
        buffer_data[b] <= bank_write_data;
      end
    end

    // Macro inputs
    always_ff @(posedge clk_bank or negedge rst_n) begin
      if (!rst_n) begin
        bank_men_q[b] <= 1'b0;
      end else begin
        if ((bank_read_now[b] | bank_write_now[b]) != bank_men_q[b]) begin
          bank_men_q[b] <= bank_read_now[b] | bank_write_now[b];
        end
      end
    end

    always_ff @(posedge clk_bank) begin
      if (bank_read_now[b] | bank_write_now[b]) begin
        bank_wen_q[b] <= bank_write_now[b];
        bank_ren_q[b] <= bank_read_now[b];
      end
      if (bank_read_now[b]) begin
        bank_addr_q[b] <= bank_read_cell;
      end else if (buffer_valid[b]) begin
        bank_addr_q[b] <= buffer_cell[b];
      end else if (write_hit[b]) begin
        bank_addr_q[b] <= bank_write_cell;
      end
      if (bank_write_now[b]) begin
        bank_din_q[b] <= buffer_valid[b] ? buffer_data[b] : bank_write_data;
      end
    end

    // Writes to one bank come at most every fourth cycle, so the buffer has
    // drained by then unless the bank was read in every cycle between
    always_ff @(posedge clk) begin
      if (rst_n && write_hit[b]) begin
        assert (!buffer_valid[b])
          else $error("bank %0d write met a full write buffer", b);
      end
    end
  end

  skagit_sram_1p #(.WORDS(NUM_CELLS), .BITS(64)) u_bank0 (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .men(bank_men_q[0]), .wen(bank_wen_q[0]), .ren(bank_ren_q[0]),
    .addr(bank_addr_q[0]), .din(bank_din_q[0]), .dout_q(bank_dout[0]),
    .bist(bist_g0), .bist_mismatch(mismatch_g0[0])
  );

  skagit_sram_1p #(.WORDS(NUM_CELLS), .BITS(64)) u_bank1 (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .men(bank_men_q[1]), .wen(bank_wen_q[1]), .ren(bank_ren_q[1]),
    .addr(bank_addr_q[1]), .din(bank_din_q[1]), .dout_q(bank_dout[1]),
    .bist(bist_g0), .bist_mismatch(mismatch_g0[1])
  );

  skagit_sram_1p #(.WORDS(NUM_CELLS), .BITS(64)) u_bank2 (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .men(bank_men_q[2]), .wen(bank_wen_q[2]), .ren(bank_ren_q[2]),
    .addr(bank_addr_q[2]), .din(bank_din_q[2]), .dout_q(bank_dout[2]),
    .bist(bist_g0), .bist_mismatch(mismatch_g0[2])
  );

  skagit_sram_1p #(.WORDS(NUM_CELLS), .BITS(64)) u_bank3 (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .men(bank_men_q[3]), .wen(bank_wen_q[3]), .ren(bank_ren_q[3]),
    .addr(bank_addr_q[3]), .din(bank_din_q[3]), .dout_q(bank_dout[3]),
    .bist(bist_g0), .bist_mismatch(mismatch_g0[3])
  );

  assign bank_write_idle = ~(|buffer_valid) & ~(|(bank_men_q & bank_wen_q));
  assign bank_write_buffered = |buffer_valid;

  // Read pipeline: macro inputs, macro, capture at the bank, output mux
  logic [1:0] read_bank_1;
  logic [1:0] read_bank_2;
  logic [1:0] read_bank_3;
  logic [READ_TAG_BITS-1:0] read_tag_1;
  logic [READ_TAG_BITS-1:0] read_tag_2;
  logic [READ_TAG_BITS-1:0] read_tag_3;

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid_1 <= bank_read_valid;
      read_valid_2 <= read_valid_1;
      read_valid_3 <= read_valid_2;
      read_valid <= read_valid_3;
    end
  end

  always_ff @(posedge clk_read) begin
    if (bank_read_valid) begin
      read_bank_1 <= bank_read_bank;
      read_tag_1 <= bank_read_tag;
    end
    if (read_valid_1) begin
      read_bank_2 <= read_bank_1;
      read_tag_2 <= read_tag_1;
    end
    if (read_valid_2) begin
      read_bank_3 <= read_bank_2;
      read_tag_3 <= read_tag_2;
    end
    if (read_valid_3) begin
      read_data <= bank_dout[read_bank_3];
      read_tag <= read_tag_3;
    end
  end

  // Link port: fragmenter reads, enqueue write, enqueue abort read
  logic link_men_q;
  logic link_wen_q;
  logic link_ren_q;
  logic [CELL_BITS-1:0] link_addr_q;
  logic [15:0] link_din_q;
  logic [15:0] link_dout;
  logic [2:0] link_read_1;
  logic [2:0] link_read_2;
  logic link_access;

  assign link_read_ack[0] = link_read_req[0];
  assign link_read_ack[1] = link_read_req[1] & ~link_read_req[0];
  assign link_write_ack = link_write_req & ~(|link_read_req[1:0]);
  assign link_read_ack[2] = link_read_req[2] & ~(|link_read_req[1:0]) & ~link_write_req;
  assign link_access = (|link_read_req) | link_write_req;

  // The link port's registers change only with a request, a read in flight
  // or an enable to drop
  logic clk_link;

  skagit_cg u_cg_link (
    .clk(clk),
    .enable(link_access | link_men_q | (|link_read_1) | (|link_read_2) | (|link_read_valid)),
    .scan_en(scan_en),
    .gclk(clk_link)
  );

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      link_men_q <= 1'b0;
      link_read_1 <= 3'b000;
      link_read_2 <= 3'b000;
      link_read_valid <= 3'b000;
    end else begin
      if (link_access != link_men_q) begin
        link_men_q <= link_access;
      end
      if (link_read_ack != link_read_1) begin
        link_read_1 <= link_read_ack;
      end
      if (link_read_1 != link_read_2) begin
        link_read_2 <= link_read_1;
      end
      if (link_read_2 != link_read_valid) begin
        link_read_valid <= link_read_2;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_access) begin
      link_wen_q <= link_write_ack;
      link_ren_q <= ~link_write_ack;
    end
    if (link_read_ack[0]) begin
      link_addr_q <= link_read_cell[0];
    end else if (link_read_ack[1]) begin
      link_addr_q <= link_read_cell[1];
    end else if (link_write_ack) begin
      link_addr_q <= link_write_cell;
    end else if (link_read_ack[2]) begin
      link_addr_q <= link_read_cell[2];
    end
    if (link_write_ack) begin
      link_din_q <= link_write_data;
    end
  end

  skagit_sram_1p #(.WORDS(NUM_CELLS), .BITS(16)) u_link (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .men(link_men_q), .wen(link_wen_q), .ren(link_ren_q),
    .addr(link_addr_q), .din(link_din_q), .dout_q(link_dout),
    .bist(bist_g1), .bist_mismatch(mismatch_g1[0])
  );

  assign link_read_data = link_dout;

  // Free list: fresh-cell counter, FIFO in the free list RAM, presented cell
  logic [CELL_BITS:0] fresh_cell;
  logic fresh_left;
  logic [CELL_BITS-1:0] list_head;
  logic [CELL_BITS-1:0] list_tail;
  logic [CELL_BITS-1:0] list_count;
  logic refill_1;
  logic refill_2;
  logic refill_3;
  logic refill_need;
  logic refill_fresh;
  logic refill_read;
  logic free_men_q;
  logic free_wen_q;
  logic free_ren_q;
  logic [CELL_BITS-1:0] free_addr_q;
  logic [CELL_BITS-1:0] free_din_q;
  logic [15:0] free_dout;
  logic push_any;
  logic [CELL_BITS-1:0] push_cell;

  // Pushes have the port first, so that their acks do not wait on the
  // enqueue's take decision; a refill read takes the next free cycle
  assign free_push_ack[0] = free_push_req[0];
  assign free_push_ack[1] = free_push_req[1] & ~free_push_req[0];
  assign push_any = |free_push_req;

  assign fresh_left = ~fresh_cell[CELL_BITS];
  assign refill_need = (~alloc_valid | alloc_take) & ~(refill_1 | refill_2 | refill_3);
  assign refill_fresh = refill_need & fresh_left;
  assign refill_read = refill_need & ~fresh_left & (list_count != 0) & ~push_any;
  assign push_cell = free_push_ack[0] ? free_push_cell[0] : free_push_cell[1];

  // The free list's registers change only with a clear, a refill, a push, a
  // take, a read in flight or an enable to drop
  logic clk_free;

  skagit_cg u_cg_free (
    .clk(clk),
    .enable(clear | refill_fresh | refill_read | push_any | alloc_take | refill_1 | refill_2 | refill_3 | free_men_q),
    .scan_en(scan_en),
    .gclk(clk_free)
  );

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      fresh_cell <= (CELL_BITS + 1)'(NUM_FLOWS);
      list_head <= '0;
      list_tail <= '0;
      list_count <= '0;
      refill_1 <= 1'b0;
      refill_2 <= 1'b0;
      refill_3 <= 1'b0;
      alloc_valid <= 1'b0;
      free_men_q <= 1'b0;
      free_cells <= FREE_BITS'(SHARED_CELLS);
    end else if (clear) begin
      fresh_cell <= (CELL_BITS + 1)'(NUM_FLOWS);
      list_head <= '0;
      list_tail <= '0;
      list_count <= '0;
      refill_1 <= 1'b0;
      refill_2 <= 1'b0;
      refill_3 <= 1'b0;
      alloc_valid <= 1'b0;
      free_men_q <= 1'b0;
      free_cells <= FREE_BITS'(SHARED_CELLS);
    end else begin
      if (refill_fresh) begin
        fresh_cell <= fresh_cell + 1'b1;
      end
      if (refill_read) begin
        list_head <= list_head + 1'b1;
      end
      if (push_any) begin
        list_tail <= list_tail + 1'b1;
      end
      if (refill_read) begin
        list_count <= list_count - 1'b1;
      end else if (push_any) begin
        list_count <= list_count + 1'b1;
      end
      if (refill_read != refill_1) begin
        refill_1 <= refill_read;
      end
      if (refill_1 != refill_2) begin
        refill_2 <= refill_1;
      end
      if (refill_2 != refill_3) begin
        refill_3 <= refill_2;
      end
      if (refill_fresh | refill_3 | alloc_take) begin
        alloc_valid <= refill_fresh | refill_3;
      end
      if ((refill_read | push_any) != free_men_q) begin
        free_men_q <= refill_read | push_any;
      end
      if (alloc_take | push_any) begin
        free_cells <= free_cells - FREE_BITS'(alloc_take) + FREE_BITS'(free_push_ack[0]) + FREE_BITS'(free_push_ack[1]);
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (refill_fresh) begin
      alloc_cell <= fresh_cell[CELL_BITS-1:0];
    end else if (refill_3) begin
      alloc_cell <= free_dout[CELL_BITS-1:0];
    end
    if (refill_read | push_any) begin
      free_wen_q <= push_any;
      free_ren_q <= refill_read;
      free_addr_q <= push_any ? list_tail : list_head;
    end
    if (push_any) begin
      free_din_q <= push_cell;
    end
  end

  skagit_sram_1p #(.WORDS(NUM_CELLS), .BITS(16)) u_free (
    .clk(clk), .scan_en(scan_en), .test_mode(test_mode), .chip_idle(chip_idle),
    .men(free_men_q), .wen(free_wen_q), .ren(free_ren_q),
    .addr(free_addr_q), .din({6'b000000, free_din_q}), .dout_q(free_dout),
    .bist(bist_g1), .bist_mismatch(mismatch_g1[1])
  );

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      assert (alloc_valid)
        else $error("cell taken while none is presented");
    end
  end

endmodule
