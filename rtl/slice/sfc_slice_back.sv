// ------------------------------------------------------------------
// sfc_slice_back.sv  Slice back half, scatter to tile rows
// ------------------------------------------------------------------
module sfc_slice_back
  import sfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 strip_valid,
  input  strip_cmd_t           strip_cmd,
  input  logic                 beat_valid,
  input  scatter_beat_t        beat,
  input  logic [15:0]          strip_errors,
  input  logic                 strip_noc_err,
  output logic [5:0]           slot_free,

  input  logic                 pnl_strobe,
  output logic [6:0]           pnl_add,
  output logic                 out_valid,
  output logic [ROW_BITS-1:0]  out_data,

  output logic                 cmp_strip_start,
  output logic [9:0]           cmp_strip,
  output logic [ADDR_BITS-1:0] cmp_rowptr_addr,
  output logic [ADDR_BITS-1:0] cmp_index_addr,
  output logic [ADDR_BITS-1:0] cmp_value_addr,
  output logic                 row_valid,
  input  logic                 row_ready,
  output logic [ROW_BITS-1:0]  row_data,
  output logic [1:0]           row_tile,
  output logic                 row_end,
  output logic                 row_strip_end,
  input  logic                 cmp_strip_done,

  output logic                 stat_done,
  output logic [15:0]          stat_errors,
  output logic                 stat_noc_err,
  output logic                 stat_panel,
  output logic [7:0]           stat_scatter
);

  // ----------------------------------------------------------------
  // Strip queue
  // ----------------------------------------------------------------
  logic [1:0]                  entry_valid;
  logic [1:0][1:0]             entry_op;
  logic [1:0]                  entry_transpose;
  logic [1:0][9:0]             entry_strip;
  logic [1:0][ADDR_BITS-1:0]   entry_rowptr;
  logic [1:0][ADDR_BITS-1:0]   entry_index;
  logic [1:0][ADDR_BITS-1:0]   entry_value;
  logic [1:0][15:0]            entry_errors;
  logic [1:0]                  entry_noc_err;
  logic                        alloc_ptr;
  logic                        read_ptr;
  logic                        done_ptr;
  logic [1:0]                  next_valid;
  logic [1:0][1:0]             next_op;
  logic [1:0]                  next_transpose;
  logic                        next_read_ptr;
  logic                        strip_read;
  logic                        out_strip_done;
  logic                        unused_cmd;

  assign unused_cmd = ^{strip_cmd.bands, strip_cmd.dense_addr, strip_cmd.dense_pitch};

  always_comb begin
    next_valid     = entry_valid;
    next_op        = entry_op;
    next_transpose = entry_transpose;
    for (int entry = 0; entry < 2; entry++) begin
      if (strip_valid && alloc_ptr == 1'(entry)) begin
        next_valid[entry]     = 1'b1;
        next_op[entry]        = strip_cmd.op;
        next_transpose[entry] = strip_cmd.transpose;
      end else if (stat_done && done_ptr == 1'(entry)) begin
        next_valid[entry] = 1'b0;
      end
    end
    next_read_ptr = read_ptr ^ (strip_read || cmp_strip_done);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid     <= '0;
      entry_op        <= '0;
      entry_transpose <= '0;
      alloc_ptr       <= 1'b0;
      read_ptr        <= 1'b0;
      done_ptr        <= 1'b0;
    end else begin
      entry_valid     <= next_valid;
      entry_op        <= next_op;
      entry_transpose <= next_transpose;
      alloc_ptr       <= alloc_ptr ^ strip_valid;
      read_ptr        <= next_read_ptr;
      done_ptr        <= done_ptr ^ stat_done;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid) begin
      entry_strip[alloc_ptr]  <= strip_cmd.strip;
      entry_rowptr[alloc_ptr] <= strip_cmd.rowptr_addr;
      entry_index[alloc_ptr]  <= strip_cmd.index_addr;
      entry_value[alloc_ptr]  <= strip_cmd.value_addr;
    end
  end

  // Errors belong to the strip allocated last, even when the next
  // strip is allocated in the same cycle.
  always_ff @(posedge clk) begin
    if (beat_valid && beat.strip_end) begin
      entry_errors[!alloc_ptr]  <= strip_errors;
      entry_noc_err[!alloc_ptr] <= strip_noc_err;
    end
  end

  // ----------------------------------------------------------------
  // Head strip
  // ----------------------------------------------------------------
  logic       head_block;
  logic       head_column;
  logic       head_compress;
  logic       compress_open;
  logic       compress_reading;
  logic       panel_done;
  logic       panel_last;

  // The head strip's mode is registered, because it steers the bank
  // read enable and address in the strobe's own cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_block    <= 1'b0;
      head_column   <= 1'b0;
      head_compress <= 1'b0;
    end else begin
      head_block    <= next_op[next_read_ptr] == OP_EXPAND_BSR;
      head_column   <= next_transpose[next_read_ptr] && next_op[next_read_ptr] != OP_COMPRESS;
      head_compress <= next_valid[next_read_ptr] && next_op[next_read_ptr] == OP_COMPRESS;
    end
  end

  assign cmp_strip_start = head_compress && !compress_open;
  assign cmp_strip       = entry_strip[read_ptr];
  assign cmp_rowptr_addr = entry_rowptr[read_ptr];
  assign cmp_index_addr  = entry_index[read_ptr];
  assign cmp_value_addr  = entry_value[read_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      compress_open <= 1'b0;
    end else if (cmp_strip_done) begin
      compress_open <= 1'b0;
    end else if (cmp_strip_start) begin
      compress_open <= 1'b1;
    end
  end

  // Read-back stops after the strip's last panel, because the panel
  // queue may already hold the next strip's panel.
  always_ff @(posedge clk) begin
    if (rst) begin
      compress_reading <= 1'b0;
    end else if (cmp_strip_start) begin
      compress_reading <= 1'b1;
    end else if (head_compress && panel_done && panel_last) begin
      compress_reading <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Scatter and banks
  // ----------------------------------------------------------------
  logic [LANES-1:0]       bank_write;
  logic [LANES-1:0][4:0]  bank_waddr;
  logic [LANES-1:0][31:0] bank_wdata;
  logic [LANES-1:0][1:0]  bank_wmask;
  logic                   bank_read;
  logic [LANES-1:0][4:0]  bank_raddr;
  logic [LANES-1:0][31:0] bank_rdata;
  logic [3:0][LANES-1:0]  presence;
  logic [6:0]             rows_ready;
  logic                   panel_end;
  logic                   strip_end;
  logic [7:0]             panel_cycles;

  sfc_scatter u_scatter (
    .clk             (clk),
    .rst             (rst),
    .strip_valid     (strip_valid),
    .strip_op        (strip_cmd.op),
    .strip_transpose (strip_cmd.transpose),
    .beat_valid      (beat_valid),
    .beat            (beat),
    .bank_write      (bank_write),
    .bank_addr       (bank_waddr),
    .bank_data       (bank_wdata),
    .bank_mask       (bank_wmask),
    .presence        (presence),
    .rows_ready      (rows_ready),
    .panel_end       (panel_end),
    .strip_end       (strip_end),
    .panel_cycles    (panel_cycles)
  );

  sfc_dense_banks u_banks (
    .clk   (clk),
    .write (bank_write),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .wmask (bank_wmask),
    .read  (bank_read),
    .raddr (bank_raddr),
    .rdata (bank_rdata)
  );

  // ----------------------------------------------------------------
  // Panel queue
  // ----------------------------------------------------------------
  logic       panel_push;
  logic       panel_push_last;
  logic [1:0] panel_count;
  logic [1:0] panel_last_flag;
  logic       panel_write_ptr;
  logic       panel_read_ptr;
  logic       panel_ready;

  // A panel is queued a cycle after its last write was registered, so
  // a compress read-back never reads a bank word in its write cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      panel_push      <= 1'b0;
      panel_push_last <= 1'b0;
    end else begin
      panel_push      <= panel_end;
      panel_push_last <= strip_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_count     <= '0;
      panel_write_ptr <= 1'b0;
      panel_read_ptr  <= 1'b0;
    end else begin
      panel_count <= panel_count + 2'(panel_push) - 2'(panel_done);
      if (panel_push) begin
        panel_write_ptr <= !panel_write_ptr;
      end
      if (panel_done) begin
        panel_read_ptr <= !panel_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (panel_push) begin
      panel_last_flag[panel_write_ptr] <= panel_push_last;
    end
  end

  assign panel_ready = panel_count != 2'd0;
  assign panel_last  = panel_last_flag[panel_read_ptr];

  // ----------------------------------------------------------------
  // Read and unskew
  // ----------------------------------------------------------------
  sfc_readout u_readout (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .strobe           (pnl_strobe),
    .head_block       (head_block),
    .head_column      (head_column),
    .head_compress    (head_compress),
    .compress_reading (compress_reading),
    .presence         (presence),
    .panel_ready      (panel_ready),
    .panel_last       (panel_last),
    .panel_done       (panel_done),
    .strip_read       (strip_read),
    .bank_read        (bank_read),
    .bank_raddr       (bank_raddr),
    .bank_rdata       (bank_rdata),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_strip_done   (out_strip_done),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_data         (row_data),
    .row_tile         (row_tile),
    .row_end          (row_end),
    .row_strip_end    (row_strip_end),
    .slot_free        (slot_free)
  );

  // ----------------------------------------------------------------
  // Rows reported
  // ----------------------------------------------------------------
  logic [6:0] held_rows;

  // Rows of a strip behind a compress strip are held back until
  // compaction is done, because compressed words share out_data.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_rows <= '0;
    end else if (head_compress) begin
      held_rows <= held_rows + rows_ready;
    end else begin
      held_rows <= '0;
    end
  end

  assign pnl_add = head_compress ? '0 : held_rows + rows_ready;

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------
  assign stat_done    = out_strip_done || cmp_strip_done;
  assign stat_errors  = entry_errors[done_ptr];
  assign stat_noc_err = entry_noc_err[done_ptr];
  assign stat_panel   = panel_end;
  assign stat_scatter = panel_cycles;

endmodule
