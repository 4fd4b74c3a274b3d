// Aligner: segment header with HCS, data bytes from tagged words, fill, and the egress registers
//
// A header from the fragmenter becomes the active segment, whose beats are
// formed two bytes at a time: the eight header bytes, then data bytes taken in
// order from a four-word buffer, then 0x00 fill. Each beat is loaded into a
// clk_core register at the edge before an eg_clk_div edge and launched by the
// egress registers at that edge. Word slots are returned to the fragmenter as
// credits, all four of them once after reset.
module skagit_aligner
  import skagit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clk_eg,
  input  logic eg_rst_n,
  input  logic eg_phase,

  input  logic header_valid,
  output logic header_ready,
  input  header_t header,

  input  logic read_valid,
  input  logic [63:0] read_data,
  input  logic [READ_TAG_BITS-1:0] read_tag,
  output logic aligner_credit,
  output logic idle,

  output logic eg_valid,
  output logic eg_sos,
  output logic [15:0] eg_data
);

  localparam int BUFFER_WORDS = 4;

  // CRC-16 over the first six header bytes: x^16 + x^12 + x^5 + 1, preset to ones, MSB first
  function automatic logic [15:0] header_check(input logic [47:0] bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bytes[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // Coarse clock gate
  logic core_idle;
  logic gclk;

  skagit_cg u_cg (
    .clk(clk),
    .enable(~core_idle | header_valid | read_valid),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Word buffer
  logic [BUFFER_WORDS-1:0][63:0] word_data;
  logic [BUFFER_WORDS-1:0][2:0] word_start;
  logic [BUFFER_WORDS-1:0][3:0] word_end;
  logic [2:0] word_wptr;
  logic [2:0] word_rptr;
  logic [2:0] word_count;
  logic [1:0] head;
  logic [1:0] next;
  logic [3:0] head_bytes;
  logic [3:0] next_bytes;
  logic [7:0][7:0] head_word;
  logic [7:0][7:0] next_word;
  logic [7:0] byte_first;
  logic [7:0] byte_second;
  logic word_write;

  assign word_count = word_wptr - word_rptr;
  assign head = word_rptr[1:0];
  assign next = head + 2'd1;
  assign head_bytes = word_end[head] - {1'b0, word_start[head]};
  assign next_bytes = word_end[next] - {1'b0, word_start[next]};
  assign head_word = word_data[head];
  assign next_word = word_data[next];
  assign byte_first = head_word[3'd7 - word_start[head]];
  assign byte_second = (head_bytes >= 4'd2) ? head_word[3'd6 - word_start[head]] : next_word[3'd7 - word_start[next]];
  assign word_write = read_valid & read_tag[7];

  // Active segment
  logic segment_valid;
  logic [63:0] segment_header;
  logic segment_in_header;
  logic [1:0] segment_header_beat;
  logic [12:0] segment_data_left;
  logic [11:0] segment_beats_left;
  logic segment_last;
  logic [1:0] need;
  logic have;
  logic hold;
  logic beat_load;
  logic [15:0] beat_next;
  logic header_take;

  assign need = segment_in_header ? 2'd0 : ((segment_data_left >= 13'd2) ? 2'd2 : segment_data_left[1:0]);
  assign have = (need == 2'd0) | ((word_count != 3'd0) & ((need == 2'd1) | (head_bytes >= 4'd2) | (word_count >= 3'd2)));
  assign segment_last = segment_beats_left == 12'd1;

  // The beat register changes only at edges where eg_clk_div does not rise
  assign hold = header.delay_start & segment_in_header & (segment_header_beat == 2'd0);
  assign beat_load = ~eg_phase & segment_valid & have & ~hold;
  assign header_ready = ~segment_valid | (beat_load & segment_last);
  assign header_take = header_valid & header_ready;

  always_comb begin
    if (segment_in_header) begin
      beat_next = segment_header[63 - 16 * segment_header_beat -: 16];
    end else begin
      beat_next[15:8] = (need != 2'd0) ? byte_first : 8'h00;
      beat_next[7:0] = (need == 2'd2) ? byte_second : 8'h00;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else if (header_take | (beat_load & segment_last)) begin
      segment_valid <= header_take;
    end
  end

  always_ff @(posedge gclk) begin
    if (header_take) begin
      segment_header[63:16] <= {header.first_frame, 1'b0, header.pointer, header.sequence_number, 3'd0,
                                3'd0, header.data_bytes};
      segment_header[15:0] <= header_check({header.first_frame, 1'b0, header.pointer, header.sequence_number,
                                            3'd0, 3'd0, header.data_bytes});
      segment_in_header <= 1'b1;
      segment_header_beat <= '0;
      segment_data_left <= header.data_bytes;
      segment_beats_left <= header.segment_bytes[12:1] + 12'(header.segment_bytes[0]);
    end else if (beat_load) begin
      segment_beats_left <= segment_beats_left - 12'd1;
      if (segment_in_header) begin
        segment_header_beat <= segment_header_beat + 2'd1;
        segment_in_header <= segment_header_beat != 2'd3;
      end else begin
        segment_data_left <= segment_data_left - 13'(need);
      end
    end
  end

  // Bytes taken from the buffer by a beat
  logic take;
  logic pop_head;
  logic pop_next;
  logic [1:0] pops;

  assign take = beat_load & (need != 2'd0);
  assign pop_head = take & ((head_bytes == 4'd1) | ((need == 2'd2) & (head_bytes == 4'd2)));
  assign pop_next = take & (need == 2'd2) & (head_bytes == 4'd1) & (next_bytes == 4'd1);
  assign pops = {1'b0, pop_head} + {1'b0, pop_next};

  always_ff @(posedge gclk) begin
    if (word_write) begin
      word_data[word_wptr[1:0]] <= read_data;
      word_end[word_wptr[1:0]] <= {1'b0, read_tag[6:4]} + {1'b0, read_tag[3:1]} + 4'd1;
    end
    if (word_write) begin
      word_start[word_wptr[1:0]] <= read_tag[6:4];
    end
    if (take & ~pop_head) begin
      word_start[head] <= word_start[head] + 3'(need);
    end
    if (take & (need == 2'd2) & (head_bytes == 4'd1) & (next_bytes != 4'd1)) begin
      word_start[next] <= word_start[next] + 3'd1;
    end
  end

  // Credits: one for each word slot freed, four after reset
  logic [2:0] credit_pending;

  assign aligner_credit = credit_pending != 3'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_wptr <= '0;
      word_rptr <= '0;
      credit_pending <= 3'(BUFFER_WORDS);
    end else begin
      if (word_write) begin
        word_wptr <= word_wptr + 3'd1;
      end
      if (pops != 2'd0) begin
        word_rptr <= word_rptr + 3'(pops);
      end
      if (aligner_credit | (pops != 2'd0)) begin
        credit_pending <= credit_pending + 3'(pops) - 3'(aligner_credit);
      end
    end
  end

  // Beat register, clk_core side of the egress
  logic beat_valid;
  logic beat_sos;
  logic [15:0] beat_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (~eg_phase) begin
      beat_valid <= beat_load;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_load) begin
      beat_sos <= segment_in_header & (segment_header_beat == 2'd0);
      beat_data <= beat_next;
    end
  end

  // Egress registers on eg_clk_div
  always_ff @(posedge clk_eg or negedge eg_rst_n) begin
    if (!eg_rst_n) begin
      eg_valid <= 1'b0;
      eg_sos <= 1'b0;
      eg_data <= '0;
    end else if (beat_valid | eg_valid) begin
      eg_valid <= beat_valid;
      eg_sos <= beat_valid & beat_sos;
      eg_data <= beat_valid ? beat_data : 16'h0000;
    end
  end

  assign core_idle = ~segment_valid & (word_count == 3'd0) & ~beat_valid & (credit_pending == 3'd0);
  assign idle = core_idle & ~eg_valid;

endmodule
