// ------------------------------------------------------------------
// sfc_compaction.sv  Compress output, tile rows to compressed words
// ------------------------------------------------------------------
module sfc_compaction
  import sfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 strip_start,
  input  logic [9:0]           strip,
  input  logic [ADDR_BITS-1:0] rowptr_addr,
  input  logic [ADDR_BITS-1:0] index_addr,
  input  logic [ADDR_BITS-1:0] value_addr,
  input  logic                 row_valid,
  output logic                 row_ready,
  input  logic [ROW_BITS-1:0]  row_data,
  input  logic [1:0]           row_tile,
  input  logic                 row_end,
  input  logic                 strip_end,
  output logic                 cw_valid,
  output logic [27:0]          cw_addr,
  output logic [15:0]          cw_strb,
  output logic [FILL_BITS-1:0] cw_data,
  output logic                 cw_last,
  input  logic                 cw_credit,
  output logic                 strip_done
);

  localparam int WORD_ENTRIES  = FILL_BITS / ELEMENT_BITS;
  localparam int WORD_POINTERS = FILL_BITS / 32;
  localparam int SLOTS         = 3 * WORD_ENTRIES;
  localparam int CREDIT_BITS   = $clog2(CW_CREDITS + 1);

  // A strip holds at most 4096 bands of 16 rows with 64 entries each,
  // so its entry count needs 23 bits and the pointers' upper bits are zero.
  localparam int COUNT_BITS    = 23;

  typedef struct packed {
    logic [1:0]              tile;
    logic [3:0]              lane;
    logic [ELEMENT_BITS-1:0] value;
  } entry_t;

  logic advance;
  logic enter;

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  logic                               in_valid;
  logic [LANES-1:0][ELEMENT_BITS-1:0] in_data;
  logic [1:0]                         in_tile;
  logic                               in_row_end;
  logic                               in_strip_end;

  assign row_ready = advance && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (advance) begin
      in_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && row_ready) begin
      in_data      <= row_data;
      in_tile      <= row_tile;
      in_row_end   <= row_end;
      in_strip_end <= strip_end;
    end
  end

  // ----------------------------------------------------------------
  // Drop flags and prefix
  // ----------------------------------------------------------------
  logic [LANES-1:0]      drop;
  logic [LANES-1:0][3:0] dropped_below;
  logic [4:0]            dropped_total;

  // A job does not say whether it holds BF16 or FP8 pairs, so every
  // element is tested with the BF16 mask. The FP8 mask would drop BF16
  // values such as 0x0080, while this one only keeps a zero pair whose
  // low byte is a negative zero, and that pair expands back unchanged.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      drop[lane] = in_data[lane][ELEMENT_BITS-2:0] == '0;
    end
  end

  sfc_prefix u_prefix (
    .flags (drop),
    .below (dropped_below),
    .total (dropped_total)
  );

  // ----------------------------------------------------------------
  // Placement
  // ----------------------------------------------------------------
  logic [LANES-1:0]                   packed_live;
  logic [LANES-1:0][ELEMENT_BITS-1:0] packed_value;

  // The last slot can only hold the last lane, so its lane number is unread.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0][3:0]              packed_lane;
  // verilator lint_on UNUSEDSIGNAL

  sfc_compaction_place u_place (
    .keep         (~drop),
    .shift        (dropped_below),
    .values       (in_data),
    .packed_live  (packed_live),
    .packed_lane  (packed_lane),
    .packed_value (packed_value)
  );

  // ----------------------------------------------------------------
  // Packed register
  // ----------------------------------------------------------------
  logic                               pack_valid;
  logic [LANES-1:0]                   pack_live;
  logic [3:0]                         pack_lane [LANES];
  logic [LANES-1:0][ELEMENT_BITS-1:0] pack_value;
  logic [4:0]                         pack_kept;
  logic [1:0]                         pack_tile;
  logic                               pack_row_end;
  logic                               pack_strip_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else if (advance) begin
      pack_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      pack_live      <= packed_live;
      pack_value     <= packed_value;
      pack_kept      <= 5'(LANES) - dropped_total;
      pack_tile      <= in_tile;
      pack_row_end   <= in_row_end;
      pack_strip_end <= in_strip_end;
    end
  end

  // Slot j of a packed row holds lane j or above, so the lane number's
  // upper bits down to the highest zero bit of j are ones and are not stored.
  function automatic int stored_lane_bits(int slot);
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if (((slot >> bit_index) & 1) == 0) begin
        return bit_index + 1;
      end
    end
    return 0;
  endfunction

  for (genvar slot = 0; slot < LANES; slot++) begin : g_pack_lane
    localparam int STORED = stored_lane_bits(slot);

    if (STORED > 0) begin : g_stored
      logic [STORED-1:0] lane_low;

      always_ff @(posedge clk) begin
        if (advance && in_valid) begin
          lane_low <= packed_lane[slot][STORED-1:0];
        end
      end

      assign pack_lane[slot] = (4'hF << STORED) | 4'(lane_low);
    end else begin : g_fixed
      assign pack_lane[slot] = 4'hF;
    end
  end

  // ----------------------------------------------------------------
  // Strip state
  // ----------------------------------------------------------------
  logic [9:0]            next_strip;
  logic [ADDR_BITS-1:0]  next_rowptr_addr;
  logic [ADDR_BITS-1:0]  next_index_addr;
  logic [ADDR_BITS-1:0]  next_value_addr;
  logic [9:0]            strip_id;
  logic                  strip_open;
  logic                  strip_closing;
  logic                  strip_load;
  logic [COUNT_BITS-1:0] entry_count;
  logic [COUNT_BITS-1:0] pointer;
  logic                  close_row;

  // The next strip's addresses wait here while the last one drains.
  always_ff @(posedge clk) begin
    if (strip_start) begin
      next_strip       <= strip;
      next_rowptr_addr <= rowptr_addr;
      next_index_addr  <= index_addr;
      next_value_addr  <= value_addr;
    end
  end

  assign close_row  = pack_row_end || pack_strip_end;
  assign strip_load = enter && !strip_open;
  assign pointer    = (strip_open ? entry_count : '0) + COUNT_BITS'(pack_kept);

  always_ff @(posedge clk) begin
    if (strip_load) begin
      strip_id <= next_strip;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      entry_count <= pointer;
    end
  end

  // ----------------------------------------------------------------
  // Slot buffer
  // ----------------------------------------------------------------
  // Three words of entries in a ring. A row enters only when all its
  // entries fit, and a row can never need a fourth word.
  entry_t     slot_entry [SLOTS];
  entry_t     shift_entry [4][SLOTS];
  logic       shift_live [4][SLOTS];
  entry_t     slot_in [SLOTS];
  logic       slot_write [SLOTS];
  logic [2:0] write_offset;
  logic [1:0] write_word;
  logic [1:0] read_word;
  logic       read_value;
  logic [4:0] occupied;
  logic [4:0] write_sum;
  logic       fits;
  logic       pointer_room;
  logic [1:0] pointer_index;
  logic [2:0] pointer_count;

  // add modulo three words
  function automatic logic [1:0] word_add(input logic [1:0] word, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(word) + 3'(step);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // shift by the write offset
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot < LANES) begin
        shift_entry[0][slot] = '{tile: pack_tile, lane: pack_lane[slot], value: pack_value[slot]};
        shift_live[0][slot]  = pack_live[slot];
      end else begin
        shift_entry[0][slot] = '0;
        shift_live[0][slot]  = 1'b0;
      end
    end

    for (int step = 0; step < 3; step++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!write_offset[step]) begin
          shift_entry[step+1][slot] = shift_entry[step][slot];
          shift_live[step+1][slot]  = shift_live[step][slot];
        end else if (slot >= (1 << step)) begin
          shift_entry[step+1][slot] = shift_entry[step][slot-(1<<step)];
          shift_live[step+1][slot]  = shift_live[step][slot-(1<<step)];
        end else begin
          shift_entry[step+1][slot] = '0;
          shift_live[step+1][slot]  = 1'b0;
        end
      end
    end
  end

  // rotate by the write word
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (write_word)
        2'd1: begin
          slot_in[slot]    = shift_entry[3][(slot+2*WORD_ENTRIES)%SLOTS];
          slot_write[slot] = shift_live[3][(slot+2*WORD_ENTRIES)%SLOTS];
        end
        2'd2: begin
          slot_in[slot]    = shift_entry[3][(slot+WORD_ENTRIES)%SLOTS];
          slot_write[slot] = shift_live[3][(slot+WORD_ENTRIES)%SLOTS];
        end
        default: begin
          slot_in[slot]    = shift_entry[3][slot];
          slot_write[slot] = shift_live[3][slot];
        end
      endcase
    end
  end

  // slot writes
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (enter && slot_write[slot]) begin
        slot_entry[slot] <= slot_in[slot];
      end
    end
  end

  // entry conditions
  assign fits         = 6'(pack_kept) + 6'(occupied) <= 6'(SLOTS);
  assign pointer_room = !close_row || pointer_count != 3'(WORD_POINTERS);
  assign enter        = pack_valid && !strip_closing && fits && pointer_room;
  assign advance      = !pack_valid || enter;
  assign write_sum    = 5'(write_offset) + pack_kept;

  // ----------------------------------------------------------------
  // Word choice
  // ----------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credits;
  logic                   send_pointer;
  logic                   send_data;
  logic                   send_last;
  logic                   send;
  logic                   pointer_full;
  logic                   data_ready;
  logic [3:0]             data_entries;

  assign pointer_full = pointer_count == 3'(WORD_POINTERS);
  assign data_ready   = occupied >= 5'(WORD_ENTRIES) || (strip_closing && occupied != '0);
  assign data_entries = (occupied >= 5'(WORD_ENTRIES)) ? 4'(WORD_ENTRIES) : occupied[3:0];

  // A full pointer word goes first, except the strip's final one, which
  // waits for every index and value word so that it can carry cw_last.
  assign send_pointer = credits != '0 && pointer_full && !strip_closing;
  assign send_data    = credits != '0 && data_ready && !send_pointer;
  assign send_last    = credits != '0 && strip_closing && occupied == '0;
  assign send         = send_pointer || send_data || send_last;

  // credit count
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CW_CREDITS);
    end else if (send && !cw_credit) begin
      credits <= credits - 1'b1;
    end else if (!send && cw_credit) begin
      credits <= credits + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Buffer and strip control
  // ----------------------------------------------------------------
  logic [4:0] drained;

  assign drained = (send_data && read_value) ? 5'(data_entries) : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      occupied <= occupied - drained + (enter ? pack_kept : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || send_last) begin
      write_offset <= '0;
      write_word   <= '0;
    end else if (enter) begin
      write_offset <= write_sum[2:0];
      write_word   <= word_add(write_word, write_sum[4:3]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || send_last) begin
      read_word  <= '0;
      read_value <= 1'b0;
    end else if (send_data) begin
      read_value <= !read_value;
      if (read_value) begin
        read_word <= word_add(read_word, 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || send_last) begin
      strip_open    <= 1'b0;
      strip_closing <= 1'b0;
    end else if (enter) begin
      strip_open    <= 1'b1;
      strip_closing <= pack_strip_end;
    end
  end

  // ----------------------------------------------------------------
  // Row pointers
  // ----------------------------------------------------------------
  logic [COUNT_BITS-1:0] pointer_slot [WORD_POINTERS];

  // Pointer 0 of a strip is written with its first row.
  assign pointer_index = strip_open ? pointer_count[1:0] : 2'd1;

  always_ff @(posedge clk) begin
    if (strip_load) begin
      pointer_slot[0] <= '0;
    end
    if (enter && close_row) begin
      pointer_slot[pointer_index] <= pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || send_pointer || send_last) begin
      pointer_count <= '0;
    end else if (strip_load || (enter && close_row)) begin
      pointer_count <= 3'(pointer_index) + 3'(close_row);
    end
  end

  // ----------------------------------------------------------------
  // Word addresses
  // ----------------------------------------------------------------
  logic [27:0] rowptr_word;
  logic [27:0] index_word;
  logic [27:0] value_word;

  always_ff @(posedge clk) begin
    if (strip_load) begin
      rowptr_word <= {next_rowptr_addr, 2'b00};
      index_word  <= {next_index_addr, 2'b00};
      value_word  <= {next_value_addr, 2'b00};
    end else begin
      if (send_pointer) begin
        rowptr_word <= rowptr_word + 1'b1;
      end
      if (send_data && !read_value) begin
        index_word <= index_word + 1'b1;
      end
      if (send_data && read_value) begin
        value_word <= value_word + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------
  entry_t               read_entry [WORD_ENTRIES];
  logic [FILL_BITS-1:0] word_data;
  logic [27:0]          word_addr;
  logic [7:0]           word_strb;
  logic [7:0]           strobe_pairs;

  // oldest word of entries
  always_comb begin
    for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
      case (read_word)
        2'd1:    read_entry[entry] = slot_entry[WORD_ENTRIES+entry];
        2'd2:    read_entry[entry] = slot_entry[2*WORD_ENTRIES+entry];
        default: read_entry[entry] = slot_entry[entry];
      endcase
    end
  end

  // word, address and strobes
  always_comb begin
    word_data = '0;
    word_addr = rowptr_word;
    for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
      word_strb[entry] = entry / 2 < int'(pointer_count);
    end

    if (send_data) begin
      word_addr = read_value ? value_word : index_word;
      for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
        word_strb[entry] = entry < int'(data_entries);
      end
    end

    for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
      if (!send_data) begin
        if (entry < WORD_POINTERS) begin
          word_data[32*entry+:32] = 32'(pointer_slot[entry]);
        end
      end else if (read_value) begin
        word_data[16*entry+:16] = read_entry[entry].value;
      end else begin
        word_data[16*entry+:16] = {strip_id, read_entry[entry].tile, read_entry[entry].lane};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid     <= 1'b0;
      cw_last      <= 1'b0;
      strobe_pairs <= '0;
      strip_done   <= 1'b0;
    end else begin
      cw_valid     <= send;
      cw_last      <= send_last;
      strobe_pairs <= send ? word_strb : '0;
      strip_done   <= cw_valid && cw_last;
    end
  end

  // byte enables in pairs
  always_comb begin
    for (int entry = 0; entry < WORD_ENTRIES; entry++) begin
      cw_strb[2*entry+:2] = {2{strobe_pairs[entry]}};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cw_addr <= word_addr;
      cw_data <= word_data;
    end
  end

endmodule
