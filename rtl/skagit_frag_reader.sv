// Fragmenter data reads: byte spans become tagged bank reads, and passed cells are freed after their last word returns
//
// Read tag: [7] word for the aligner, [6:4] first byte in the word, [3:1]
// bytes minus 1, [0] last word of a cell that is then freed. A tag with bit 7
// clear is a frame-length read of the walker and never reaches the aligner.
module skagit_frag_reader
  import skagit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Spans from the walker
  input  logic span_write,
  input  logic [CELL_BITS-1:0] span_cell,
  input  logic [4:0] span_offset,
  input  logic [5:0] span_count,
  input  logic span_release,
  output logic span_ready,

  // Bank read port, shared with the walker's length reads
  input  logic port_busy,
  output logic read_request,
  output logic [1:0] read_bank,
  output logic [CELL_BITS-1:0] read_cell,
  output logic [READ_TAG_BITS-1:0] read_request_tag,
  input  logic read_valid,
  input  logic [READ_TAG_BITS-1:0] read_tag,
  input  logic aligner_credit,

  // Free list push
  input  logic push_hold,
  output logic free_push_req,
  output logic [CELL_BITS-1:0] free_push_cell,
  input  logic free_push_ack,

  output logic idle
);

  // Span queue
  logic [3:0][CELL_BITS-1:0] span_cells;
  logic [3:0][4:0] span_offsets;
  logic [3:0][5:0] span_counts;
  logic [3:0] span_releases;
  logic [2:0] span_wptr;
  logic [2:0] span_rptr;
  logic span_empty;

  assign span_empty = span_wptr == span_rptr;
  assign span_ready = ~((span_wptr[2] != span_rptr[2]) & (span_wptr[1:0] == span_rptr[1:0]));

  always_ff @(posedge clk) begin
    if (span_write) begin
      span_cells[span_wptr[1:0]] <= span_cell;
      span_offsets[span_wptr[1:0]] <= span_offset;
      span_counts[span_wptr[1:0]] <= span_count;
      span_releases[span_wptr[1:0]] <= span_release;
    end
  end

  // Read cursor within the head span
  logic cursor_active;
  logic [4:0] cursor_offset;
  logic [5:0] cursor_left;
  logic [4:0] head_offset;
  logic [5:0] head_left;
  logic [2:0] first_byte;
  logic [3:0] word_space;
  logic word_last;
  logic [3:0] word_bytes;
  logic release_now;
  logic release_room;
  logic [2:0] credits;
  logic issue;

  assign head_offset = cursor_active ? cursor_offset : span_offsets[span_rptr[1:0]];
  assign head_left = cursor_active ? cursor_left : span_counts[span_rptr[1:0]];
  assign first_byte = head_offset[2:0];
  assign word_space = 4'd8 - {1'b0, first_byte};
  assign word_last = {2'b00, word_space} >= head_left;
  assign word_bytes = word_last ? head_left[3:0] : word_space;
  assign release_now = word_last & span_releases[span_rptr[1:0]];

  assign issue = ~span_empty & (credits != 3'd0) & ~port_busy & (~release_now | release_room);
  assign read_request = issue;
  assign read_bank = head_offset[4:3];
  assign read_cell = span_cells[span_rptr[1:0]];
  assign read_request_tag = {1'b1, first_byte, word_bytes[2:0] - 3'd1, release_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_wptr <= '0;
      span_rptr <= '0;
      cursor_active <= 1'b0;
      credits <= '0;
    end else begin
      if (span_write) begin
        span_wptr <= span_wptr + 3'd1;
      end
      if (issue) begin
        cursor_active <= ~word_last;
      end
      if (issue & word_last) begin
        span_rptr <= span_rptr + 3'd1;
      end
      if (issue | aligner_credit) begin
        credits <= credits + 3'(aligner_credit) - 3'(issue);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue & ~word_last) begin
      cursor_offset <= head_offset + {1'b0, word_bytes};
      cursor_left <= head_left - {2'b00, word_bytes};
    end
  end

  // Cells waiting for the return of their last word, then for the push
  logic [3:0][CELL_BITS-1:0] release_cells;
  logic [2:0] release_wptr;
  logic [2:0] release_rptr;
  logic [2:0] release_returned;
  logic word_returned;

  assign release_room = ~((release_wptr[2] != release_rptr[2]) & (release_wptr[1:0] == release_rptr[1:0]));
  assign word_returned = read_valid & read_tag[7] & read_tag[0];
  // A walker link read still waiting for its ack may be of the cell, so the push waits for it
  assign free_push_req = (release_returned != 3'd0) & ~push_hold;
  assign free_push_cell = release_cells[release_rptr[1:0]];

  always_ff @(posedge clk) begin
    if (issue & release_now) begin
      release_cells[release_wptr[1:0]] <= span_cells[span_rptr[1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wptr <= '0;
      release_rptr <= '0;
      release_returned <= '0;
    end else begin
      if (issue & release_now) begin
        release_wptr <= release_wptr + 3'd1;
      end
      if (free_push_ack) begin
        release_rptr <= release_rptr + 3'd1;
      end
      if (word_returned | free_push_ack) begin
        release_returned <= release_returned + 3'(word_returned) - 3'(free_push_ack);
      end
    end
  end

  assign idle = span_empty & ~cursor_active & (release_wptr == release_rptr);

endmodule
