// ------------------------------------------------------------------
// sfc_readout.sv  Dense bank reads, unskew and slot return
// ------------------------------------------------------------------
module sfc_readout
  import sfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   strobe,
  input  logic                   head_block,
  input  logic                   head_column,
  input  logic                   head_compress,
  input  logic                   compress_reading,
  input  logic [3:0][LANES-1:0]  presence,
  input  logic                   panel_ready,
  input  logic                   panel_last,
  output logic                   panel_done,
  output logic                   strip_read,

  output logic                   bank_read,
  output logic [LANES-1:0][4:0]  bank_raddr,
  input  logic [LANES-1:0][31:0] bank_rdata,

  output logic                   out_valid,
  output logic [ROW_BITS-1:0]    out_data,
  output logic                   out_strip_done,

  output logic                   row_valid,
  input  logic                   row_ready,
  output logic [ROW_BITS-1:0]    row_data,
  output logic [1:0]             row_tile,
  output logic                   row_end,
  output logic                   row_strip_end,

  output logic [5:0]             slot_free
);

  // ----------------------------------------------------------------
  // Strobe position
  // ----------------------------------------------------------------
  logic [3:0] read_row;
  logic [1:0] read_tile;
  logic       strobe_read;
  logic       strobe_last;

  // Tiles 0 and 2 read the pair-row, tiles 1 and 3 reuse that read.
  assign strobe_read = strobe && !read_tile[0];
  assign strobe_last = strobe && read_row == 4'd15 && read_tile == 2'd3;
  assign strip_read  = strobe_last && panel_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row  <= '0;
      read_tile <= '0;
    end else if (strobe) begin
      {read_row, read_tile} <= {read_row, read_tile} + 6'd1;
    end
  end

  // ----------------------------------------------------------------
  // Row key and block mask
  // ----------------------------------------------------------------
  logic [3:0]       strobe_key;
  logic [LANES-1:0] strobe_keep;

  assign strobe_key = head_column ? read_row : {read_row[1:0], read_row[3:2]};

  always_comb begin
    for (int x = 0; x < LANES; x++) begin
      if (!head_block) begin
        strobe_keep[x] = 1'b1;
      end else if (head_column) begin
        strobe_keep[x] = presence[x[3:2]][{read_tile, read_row[3:2]}];
      end else begin
        strobe_keep[x] = presence[read_row[3:2]][{read_tile, 2'(x >> 2)}];
      end
    end
  end

  // ----------------------------------------------------------------
  // Compress read-back
  // ----------------------------------------------------------------
  logic [5:0] issue_count;
  logic [5:0] taken_count;
  logic [1:0] held_tiles;
  logic [4:0] held_pair;
  logic [1:0] next_held;
  logic [4:0] next_pair;
  logic       offer_second;
  logic       move;
  logic       landing_free;
  logic       compress_read;
  logic       read_held;
  logic       compress_done;
  logic       access_valid;
  logic       access_read;
  logic       access_compress;
  logic [4:0] access_pair;
  logic       unskew_valid;

  // Pair-rows are read ahead while compaction takes rows. A read that
  // lands while the data register still holds a tile is dropped and
  // issued again, so a stall costs no buffer. The issue does not wait
  // for row_ready, which comes late from compaction, and after a drop
  // it waits for the next row to be taken.
  assign row_valid     = held_tiles != 2'd0;
  assign offer_second  = held_tiles == 2'd1;
  assign move          = row_valid && row_ready;
  assign landing_free  = held_tiles == 2'd0 || (offer_second && move);
  assign compress_read = head_compress && compress_reading && panel_ready && !issue_count[5]
                         && !access_compress && !access_valid && !unskew_valid && !read_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_count <= '0;
    end else if (compress_done) begin
      issue_count <= '0;
    end else if (compress_read) begin
      issue_count <= issue_count + 6'd1;
    end else if (access_compress && !landing_free) begin
      issue_count <= issue_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held <= 1'b0;
    end else if (move) begin
      read_held <= 1'b0;
    end else if (access_compress && !landing_free) begin
      read_held <= 1'b1;
    end
  end

  // The panel's last row is registered before it frees the slots,
  // which keeps row_ready off the panel queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_count   <= '0;
      compress_done <= 1'b0;
    end else begin
      compress_done <= move && taken_count == 6'd63;
      if (move) begin
        taken_count <= taken_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_tiles <= '0;
    end else begin
      held_tiles <= next_held;
    end
  end

  always_ff @(posedge clk) begin
    held_pair <= next_pair;
  end

  assign row_tile      = {held_pair[0], offer_second};
  assign row_end       = held_pair[0] && offer_second;
  assign row_strip_end = panel_last && held_pair == 5'd31 && offer_second;

  // ----------------------------------------------------------------
  // Bank read
  // ----------------------------------------------------------------
  assign bank_read = strobe_read || compress_read;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (head_compress) begin
        bank_raddr[bank] = {issue_count[0], issue_count[4:1]};
      end else if (head_column) begin
        bank_raddr[bank] = {read_tile[1], read_row[1:0] ^ 2'(bank), read_row[3:2] ^ 2'(bank >> 2)};
      end else begin
        bank_raddr[bank] = {read_tile[1], read_row};
      end
    end
  end

  // ----------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------
  logic                   access_half;
  logic [3:0]             access_key;
  logic                   access_column;
  logic [LANES-1:0]       access_keep;
  logic                   access_last;
  logic                   unskew_half;
  logic [3:0]             unskew_key;
  logic                   unskew_column;
  logic [LANES-1:0]       unskew_keep;
  logic                   unskew_last;
  logic [LANES-1:0][31:0] words;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid    <= 1'b0;
      access_read     <= 1'b0;
      access_compress <= 1'b0;
      access_last     <= 1'b0;
      unskew_valid    <= 1'b0;
      unskew_last     <= 1'b0;
    end else begin
      access_valid    <= strobe;
      access_read     <= strobe_read;
      access_compress <= compress_read;
      access_last     <= strip_read;
      unskew_valid    <= access_valid;
      unskew_last     <= access_last;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      access_half   <= read_tile[0];
      access_key    <= strobe_key;
      access_column <= head_column;
      access_keep   <= strobe_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (compress_read) begin
      access_pair <= issue_count[4:0];
    end
  end

  // The unskew controls come straight from registers. Between tile
  // rows they follow the compress tile on offer.
  always_comb begin
    if (access_compress && landing_free) begin
      next_held = 2'd2;
      next_pair = access_pair;
    end else begin
      next_held = held_tiles - 2'(move);
      next_pair = held_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      unskew_half   <= access_half;
      unskew_key    <= access_key;
      unskew_column <= access_column;
      unskew_keep   <= access_keep;
    end else begin
      unskew_half   <= next_held == 2'd1;
      unskew_key    <= {next_pair[2:1], next_pair[4:3]};
      unskew_column <= 1'b0;
      unskew_keep   <= '1;
    end
  end

  // The banks drive their outputs only in the cycle after a read. The
  // data register has a clock gate of its own, because its enable
  // depends on row_ready, which compaction drives late in the cycle.
  logic words_load;
  logic words_clk;

  assign words_load = access_read || (access_compress && landing_free);

  sfc_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (words_load),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    words <= bank_rdata;
  end

  // ----------------------------------------------------------------
  // Unskew
  // ----------------------------------------------------------------
  logic [ROW_BITS-1:0]    unskewed;

  sfc_readout_unskew u_unskew (
    .words  (words),
    .half   (unskew_half),
    .key    (unskew_key),
    .column (unskew_column),
    .keep   (unskew_keep),
    .row    (unskewed)
  );

  assign out_valid      = unskew_valid;
  assign out_data       = unskewed;
  assign out_strip_done = unskew_valid && unskew_last;
  assign row_data       = unskewed;

  // ----------------------------------------------------------------
  // Panel end and slot return
  // ----------------------------------------------------------------
  assign panel_done = strobe_last || compress_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '0;
    end else if (compress_done || (strobe_last && head_column)) begin
      slot_free <= 6'd32;
    end else if (strobe && read_tile[0] && !head_column) begin
      slot_free <= 6'd1;
    end else begin
      slot_free <= '0;
    end
  end

endmodule
