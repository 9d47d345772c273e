// ------------------------------------------------------------------
// sfc_pkg.sv  Shared types and constants of the converter
// ------------------------------------------------------------------
package sfc_pkg;

  // operations
  localparam logic [1:0] OP_EXPAND_CSR = 2'd0;
  localparam logic [1:0] OP_EXPAND_BSR = 2'd1;
  localparam logic [1:0] OP_COMPRESS   = 2'd2;

  // geometry
  localparam int LANES         = 16;
  localparam int STRIP_COLUMNS = 64;
  localparam int PANEL_ROWS    = 16;
  localparam int ELEMENT_BITS  = 16;
  localparam int ROW_BITS      = LANES * ELEMENT_BITS;
  localparam int BEAT_BITS     = 512;
  localparam int FILL_BITS     = 128;
  localparam int ADDR_BITS     = 26;

  // Cycles from a send strobe at the slice's pin to its tile row at out_data.
  localparam int OUT_LATENCY = 4;

  // Request and compressed-word slots that a slice may fill ahead of credits.
  localparam int RD_CREDITS = 4;
  localparam int CW_CREDITS = 4;

  // strip assignment
  typedef struct packed {
    logic [1:0]           op;
    logic                 transpose;
    logic [9:0]           strip;
    logic [11:0]          bands;
    logic [ADDR_BITS-1:0] rowptr_addr;
    logic [ADDR_BITS-1:0] index_addr;
    logic [ADDR_BITS-1:0] value_addr;
    logic [ADDR_BITS-1:0] dense_addr;
    logic [19:0]          dense_pitch;
  } strip_cmd_t;

  localparam int CMD_BITS = $bits(strip_cmd_t);

  // A strip assignment crosses to the slice as five words, low word first.
  localparam int CMD_WORD_BITS = 32;
  localparam int CMD_WORDS     = (CMD_BITS + CMD_WORD_BITS - 1) / CMD_WORD_BITS;

  // scatter beat kinds, slice front to back
  localparam logic [1:0] BEAT_LANES  = 2'd0;
  localparam logic [1:0] BEAT_BLOCK  = 2'd1;
  localparam logic [1:0] BEAT_DENSE  = 2'd2;
  localparam logic [1:0] BEAT_MARKER = 2'd3;

  // Pair-row slots of the dense banks, held as credits by the slice front.
  localparam int PAIR_SLOTS = 32;

  // One cycle of work for the scatter crossbar. The fields are read as
  // the kind says. Lanes: row, half, first, last and every lane. Block:
  // row[1:0] is the block row, lane_col[0][5:2] the block column, the 16
  // lane values the block in row-major order, first and last open and
  // close the block row. Dense: row, lane_col[0][2:0] the quarter of the
  // dense row, lane values 7:0 its elements. Marker: only the flags.
  typedef struct packed {
    logic [1:0]                    kind;
    logic [3:0]                    row;
    logic                          half;
    logic                          first;
    logic                          last;
    logic                          panel_end;
    logic                          strip_end;
    logic [LANES-1:0]              lane_en;
    logic [LANES-1:0][5:0]         lane_col;
    logic [LANES-1:0][ELEMENT_BITS-1:0] lane_val;
  } scatter_beat_t;

endpackage
