// ------------------------------------------------------------------
// sfc_rowptr_stage.sv  Row-pointer staging, buffer and row walk
// ------------------------------------------------------------------
module sfc_rowptr_stage
  import sfc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // held strips
  input  logic [1:0]       held,
  input  logic [1:0]       pushed,
  input  strip_cmd_t [1:0] slot_cmd,

  // responses
  input  logic             fill_valid,
  input  logic [127:0]     fill_data,

  // request space
  input  logic             request,
  output logic             space,

  // fetch limits
  output logic [1:0][31:0] pointer_max,
  output logic [1:0]       pointer_final,
  output logic [1:0]       drain_open,

  // row queue
  output logic             row_valid,
  output logic             row_is_row,
  output logic [31:0]      row_length,
  output logic             row_err,
  output logic [3:0]       row_number,
  output logic             row_panel_end,
  output logic             row_strip_end,
  output logic [4:0]       row_tail,
  output logic             row_tail_value,
  input  logic             row_pop
);

  // ----------------------------------------------------------------
  // Staging register
  // ----------------------------------------------------------------
  // Three beats keep the buffer ahead for a round trip of up to 166
  // cycles. More would only take fill slots from the index and value beats
  // early in a strip, so the depth is 48 and its pointers wrap by compare.
  localparam int STAGING_DEPTH = 48;
  localparam int STAGING_ROWS  = STAGING_DEPTH / 4;

  logic [31:0] staging [STAGING_DEPTH];
  logic [3:0]  staging_write;
  logic [5:0]  staging_read;
  logic [5:0]  staging_count;
  logic [5:0]  staging_kept;
  logic [5:0]  staging_less;
  logic [5:0]  reserved;
  logic [5:0]  reserved_kept;
  logic [5:0]  reserved_less;
  logic        drain_pop;
  logic [31:0] drain_pointer;

  // Each outstanding beat holds 16 entries of the staging register, and
  // the request strobe comes a cycle after the grant that saw the space.
  assign space = ({1'b0, reserved} + (request ? 7'd16 : 7'd0)) <= 7'(STAGING_DEPTH - 16);

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        staging[{staging_write, 2'(lane)}] <= fill_data[32*lane +: 32];
      end
    end
  end

  // The drain pop comes late, so it only selects between counts that
  // are prepared ahead.
  assign staging_kept = staging_count + (fill_valid ? 6'd4 : 6'd0);
  assign staging_less = staging_count + (fill_valid ? 6'd3 : 6'h3F);
  assign reserved_kept = reserved + (request ? 6'd16 : 6'd0);
  assign reserved_less = reserved + (request ? 6'd15 : 6'h3F);

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_write <= '0;
      staging_read <= '0;
      staging_count <= '0;
      reserved <= '0;
    end else begin
      if (fill_valid) begin
        staging_write <= (staging_write == 4'(STAGING_ROWS - 1)) ? 4'd0 : staging_write + 4'd1;
      end
      if (drain_pop) begin
        staging_read <= (staging_read == 6'(STAGING_DEPTH - 1)) ? 6'd0 : staging_read + 6'd1;
      end
      staging_count <= drain_pop ? staging_less : staging_kept;
      reserved <= drain_pop ? reserved_less : reserved_kept;
    end
  end

  assign drain_pointer = staging[staging_read];

  // ----------------------------------------------------------------
  // Drain into the buffer
  // ----------------------------------------------------------------
  logic        drain_slot;
  logic        drain_ready;
  logic        drain_finish;
  logic        drain_skip;
  logic [15:0] drain_index;
  logic [15:0] drain_rows;
  logic        drain_used;
  logic        buffer_write;
  logic        buffer_room;
  logic        walk_read;
  logic [1:0]  drain_op;
  logic [11:0] drain_bands;

  sfc_front_sequence u_drain_sequence (
    .clk    (clk),
    .rst    (rst),
    .held   (held),
    .pushed (pushed),
    .finish (drain_finish),
    .slot   (drain_slot),
    .ready  (drain_ready)
  );

  assign drain_op = slot_cmd[drain_slot].op;
  assign drain_bands = slot_cmd[drain_slot].bands;
  assign drain_skip = drain_op == OP_COMPRESS;
  assign drain_rows = (drain_op == OP_EXPAND_BSR) ? {2'b00, drain_bands, 2'b00} : {drain_bands, 4'h0};

  // Pointers past the strip's last one fill out its last beat and are dropped.
  assign drain_used = drain_index <= drain_rows;
  assign drain_pop = drain_ready & ~drain_skip & (staging_count != 6'd0) & (~drain_used | (buffer_room & ~walk_read));
  assign buffer_write = drain_pop & drain_used;
  assign drain_finish = (drain_ready & drain_skip) | (drain_pop & (drain_index == {drain_rows[15:4], 4'hF}));
  assign drain_open = drain_ready ? (drain_slot ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_index <= '0;
    end else if (drain_finish) begin
      drain_index <= '0;
    end else if (drain_pop) begin
      drain_index <= drain_index + 16'd1;
    end
  end

  // fetch limit of each held strip
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_max <= '0;
      pointer_final <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (pushed[slot]) begin
          pointer_max[slot] <= '0;
          pointer_final[slot] <= 1'b0;
        end
      end
      if (buffer_write) begin
        if ((drain_index == 16'd0) | (drain_pointer > pointer_max[drain_slot])) begin
          pointer_max[drain_slot] <= drain_pointer;
        end
        if (drain_index == drain_rows) begin
          pointer_final[drain_slot] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Row-pointer buffer
  // ----------------------------------------------------------------
  logic [7:0]  buffer_write_addr;
  logic [7:0]  buffer_read_addr;
  logic [8:0]  buffer_count;
  logic [31:0] buffer_rdata;

  assign buffer_room = ~buffer_count[8];

  // The walk reads ahead of the drain, which waits for a free cycle.
  sfc_ram_rowptr u_buffer (
    .clk    (clk),
    .enable (walk_read | buffer_write),
    .write  (buffer_write),
    .addr   (walk_read ? buffer_read_addr : buffer_write_addr),
    .wdata  (drain_pointer),
    .rdata  (buffer_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_addr <= '0;
      buffer_read_addr <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_write) begin
        buffer_write_addr <= buffer_write_addr + 8'd1;
      end
      if (walk_read) begin
        buffer_read_addr <= buffer_read_addr + 8'd1;
      end
      if (buffer_write) begin
        buffer_count <= buffer_count + 9'd1;
      end else if (walk_read) begin
        buffer_count <= buffer_count - 9'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Row walk
  // ----------------------------------------------------------------
  localparam int ROW_DEPTH = 4;

  logic        walk_slot;
  logic        walk_ready;
  logic        walk_finish;
  logic        walk_skip;
  logic        walk_blocks;
  logic [15:0] walk_index;
  logic [15:0] walk_rows;
  logic [2:0]  row_count;
  logic [2:0]  row_reserved;
  logic        row_push;
  logic        row_credit;
  logic [1:0]  walk_op;
  logic [11:0] walk_bands;

  sfc_front_sequence u_walk_sequence (
    .clk    (clk),
    .rst    (rst),
    .held   (held),
    .pushed (pushed),
    .finish (walk_finish),
    .slot   (walk_slot),
    .ready  (walk_ready)
  );

  assign walk_op = slot_cmd[walk_slot].op;
  assign walk_bands = slot_cmd[walk_slot].bands;
  assign walk_skip = walk_op == OP_COMPRESS;
  assign walk_blocks = walk_op == OP_EXPAND_BSR;
  assign walk_rows = walk_blocks ? {2'b00, walk_bands, 2'b00} : {walk_bands, 4'h0};

  // read pipeline
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_blocks;
  logic [3:0]  read_row;
  logic        pointer_valid;
  logic        pointer_first;
  logic        pointer_last;
  logic        pointer_blocks;
  logic [3:0]  pointer_row;
  logic [31:0] pointer;

  assign row_credit = row_reserved < 3'(ROW_DEPTH);
  assign walk_read = walk_ready & ~walk_skip & (buffer_count != 9'd0) & row_credit;
  assign walk_finish = (walk_ready & walk_skip) | (walk_read & (walk_index == walk_rows));

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_index <= '0;
    end else if (walk_finish) begin
      walk_index <= '0;
    end else if (walk_read) begin
      walk_index <= walk_index + 16'd1;
    end
  end

  // queue entries and reads on their way to it
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      pointer_valid <= 1'b0;
      row_reserved <= '0;
    end else begin
      read_valid <= walk_read;
      pointer_valid <= read_valid;
      row_reserved <= row_reserved + {2'd0, walk_read} - {2'd0, row_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      read_first <= walk_index == 16'd0;
      read_last <= walk_index == walk_rows;
      read_blocks <= walk_blocks;
      read_row <= walk_index[3:0] - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pointer <= buffer_rdata;
      pointer_first <= read_first;
      pointer_last <= read_last;
      pointer_blocks <= read_blocks;
      pointer_row <= read_row;
    end
  end

  // running start of the next row
  logic [31:0] entry_start;
  logic [31:0] entry_end;
  logic [31:0] entry_length;
  logic [32:0] entry_step;
  logic        entry_back;

  assign entry_step = {1'b0, pointer} - {1'b0, entry_start};
  assign entry_back = entry_step[32];
  assign entry_end = entry_back ? entry_start : pointer;
  assign entry_length = entry_back ? 32'd0 : entry_step[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_start <= '0;
    end else if (pointer_valid) begin
      entry_start <= pointer_first ? pointer : entry_end;
    end
  end

  // ----------------------------------------------------------------
  // Row queue
  // ----------------------------------------------------------------
  localparam int ROW_BITS_WIDE = 46;

  logic [ROW_BITS_WIDE-1:0] row_queue [ROW_DEPTH];
  logic [ROW_BITS_WIDE-1:0] row_entry;
  logic [ROW_BITS_WIDE-1:0] row_head;
  logic [1:0]               row_write;
  logic [1:0]               row_read;
  logic [3:0]               entry_number;
  logic                     entry_panel_end;
  logic [4:0]               entry_tail;

  assign row_push = pointer_valid;

  assign entry_number = pointer_blocks ? {2'b00, pointer_row[1:0]} : pointer_row;
  assign entry_panel_end = pointer_blocks ? (pointer_row[1:0] == 2'd3) : (pointer_row == 4'd15);
  assign entry_tail = 5'd0 - entry_end[4:0];

  // The first pointer gives the entries to skip ahead of row 0.
  always_comb begin
    if (pointer_first) begin
      row_entry = {1'b0, pointer, 1'b0, 4'd0, 1'b0, 1'b0, 5'd0, 1'b0};
    end else begin
      row_entry = {1'b1, entry_length, entry_back, entry_number, entry_panel_end, pointer_last, entry_tail, entry_end[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_queue[row_write] <= row_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write <= '0;
      row_read <= '0;
      row_count <= '0;
    end else begin
      if (row_push) begin
        row_write <= row_write + 2'd1;
      end
      if (row_pop) begin
        row_read <= row_read + 2'd1;
      end
      row_count <= row_count + {2'd0, row_push} - {2'd0, row_pop};
    end
  end

  assign row_head = row_queue[row_read];
  assign row_valid = row_count != 3'd0;
  assign row_is_row = row_head[45];
  assign row_length = row_head[44:13];
  assign row_err = row_head[12];
  assign row_number = row_head[11:8];
  assign row_panel_end = row_head[7];
  assign row_strip_end = row_head[6];
  assign row_tail = row_head[5:1];
  assign row_tail_value = row_head[0];

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks start once rst has been high at four edges in a row. A
  // random power-up state can pulse rst and the state behind it before
  // the real reset has arrived.
  logic [2:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst};
    if (&{reset_history, rst}) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    request |-> reserved <= 6'(STAGING_DEPTH - 16));
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    fill_valid |-> staging_count <= 6'(STAGING_DEPTH - 4));
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    buffer_write |-> !walk_read);
`endif

endmodule
