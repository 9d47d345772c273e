// ------------------------------------------------------------------
// sfc_top_pkg.sv  Types shared by the top's units
// ------------------------------------------------------------------
package sfc_top_pkg;

  import sfc_pkg::ADDR_BITS;
  import sfc_pkg::FILL_BITS;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int SLICES    = 8;
  localparam int PORTS     = 4;
  localparam int JOB_SLOTS = 4;
  localparam int SLOT_BITS = 2;

  localparam logic [7:0] CREDIT_DEPTH_RESET = 8'd32;

  // ----------------------------------------------------------------
  // Scan chains
  // ----------------------------------------------------------------
  // Three a slice, then the top's own clk chains and one hclk chain
  localparam int SLICE_CHAINS = 3;
  localparam int CLK_CHAINS   = 6;
  localparam int SCAN_CHAINS  = SLICES * SLICE_CHAINS + CLK_CHAINS + 1;

  // ----------------------------------------------------------------
  // Descriptor queue entry
  // ----------------------------------------------------------------
  // A configuration entry uses port alone and carries its depth in
  // bands[7:0].
  typedef struct packed {
    logic                 configure;
    logic [1:0]           op;
    logic                 transpose;
    logic [1:0]           port;
    logic [3:0]           id;
    logic [11:0]          bands;
    logic [9:0]           strips;
    logic [ADDR_BITS-1:0] rowptr_base;
    logic [ADDR_BITS-1:0] rowptr_stride;
    logic [ADDR_BITS-1:0] index_base;
    logic [ADDR_BITS-1:0] index_stride;
    logic [ADDR_BITS-1:0] value_base;
    logic [ADDR_BITS-1:0] value_stride;
    logic [ADDR_BITS-1:0] dense_base;
    logic [19:0]          dense_pitch;
  } descriptor_t;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);

  // ----------------------------------------------------------------
  // Completion queue entry
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  id;
    logic        noc_error;
    logic        write_error;
    logic [25:0] errors;
    logic [21:0] panels;
    logic [15:0] scatter_sum;
    logic [7:0]  scatter_max;
  } completion_t;

  localparam int COMPLETION_BITS = $bits(completion_t);

  // ----------------------------------------------------------------
  // Compressed word, concentrator to compressed write concentrator
  // ----------------------------------------------------------------
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 last;
    logic [27:0]          addr;
    logic [15:0]          strb;
    logic [FILL_BITS-1:0] data;
  } cw_word_t;

  typedef struct packed {
    logic     first;
    logic     final_word;
    cw_word_t word;
  } cw_link_t;

endpackage
