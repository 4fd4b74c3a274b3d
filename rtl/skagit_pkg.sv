// Skagit-QM shared sizes and bundles
package skagit_pkg;

  // Flow count, set from the trial synthesis (32 to 64)
  localparam int NUM_FLOWS = 64;
  localparam int FLOW_BITS = 6;

  // Shared buffer
  localparam int NUM_CELLS = 1024;
  localparam int CELL_BITS = 10;
  localparam int CELL_BYTES = 32;
  localparam int WORD_BITS = 64;
  localparam int FREE_BITS = 11;

  // Frame and grant limits
  localparam int MIN_FRAME_BYTES = 6;
  localparam int MAX_FRAME_BYTES = 2047;
  localparam int MIN_GRANT_BYTES = 16;
  localparam int MAX_GRANT_BYTES = 4096;
  localparam int GRANT_BITS = 13;
  localparam int HEADER_BYTES = 8;

  // ing_xoff threshold in unreserved free cells
  localparam int XOFF_CELLS = 200;

  // Bank read tag, owned by the fragmenter and aligner
  localparam int READ_TAG_BITS = 8;

  // Ingress message types (beat 0, bits 15:12)
  localparam logic [3:0] MSG_FRAME = 4'h1;
  localparam logic [3:0] MSG_GRANT = 4'h2;

  // Frame FIFO entry kinds
  localparam logic [1:0] ENTRY_TAG = 2'd0;
  localparam logic [1:0] ENTRY_WORD = 2'd1;
  localparam logic [1:0] ENTRY_ABORT = 2'd2;

  // Frame FIFO entry. A tag carries {bad, flow, length} in data[24:0].
  typedef struct packed {
    logic [1:0] kind;
    logic last;
    logic [2:0] last_bytes_m1;
    logic [63:0] data;
  } frame_entry_t;

  // Grant FIFO entry: frames is the count of frame messages begun before the grant
  typedef struct packed {
    logic [7:0] flow;
    logic [15:0] bytes;
    logic [7:0] frames;
  } grant_entry_t;

  // Link RAM entry
  typedef struct packed {
    logic [CELL_BITS-1:0] next;
    logic end_of_frame;
    logic [4:0] fill_m1;
  } link_entry_t;

  // Segment header fields, fragmenter to aligner. delay_start is high in
  // cycle 5 alone, when the segment's first beat must wait a cycle.
  typedef struct packed {
    logic first_frame;
    logic [13:0] pointer;
    logic [12:0] sequence_number;
    logic [12:0] data_bytes;
    logic [12:0] segment_bytes;
    logic delay_start;
  } header_t;

  // March controller to the memories of one group
  typedef struct packed {
    logic en;
    logic men;
    logic wen;
    logic ren;
    logic [9:0] addr;
    logic data;
    logic check;
    logic expect_value;
  } bist_req_t;

endpackage
