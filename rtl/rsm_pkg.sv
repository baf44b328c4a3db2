// Shared types and sizes
package rsm_pkg;

  localparam int CELLS = 6;
  localparam int SLOTS = 64;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int LIST_MAX = 16;
  localparam int TAG_BITS = 30;

  // slot states
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_WRITING = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_BOUND = 2'd3;

  // subframe context handed to the mapper
  typedef struct packed {
    logic [2:0] cell_index;
    logic [13:0] n_abs;
    logic [3:0] sf10;
    logic [3:0] blk_sf10;
    logic [8:0] cell_id;
    logic [1:0] crs_shift;
  } sf_info_t;

  // one entry of the transmission list
  typedef struct packed {
    logic [6:0] entry;
    logic [5:0] slot;
    logic [3:0] nb;
    logic [2:0] prb_start;
    logic [2:0] prb_num;
    logic qam16;
    logic [3:0] first_sym;
    logic [15:0] rnti;
  } list_entry_t;

  // codeword FIFO word
  typedef struct packed {
    logic header;
    logic last;
    logic [63:0] data;
  } fifo_word_t;

endpackage
