// ------------------------------------------------------------------
// sfc_scatter.sv  Scatter crossbar into the dense bank write ports
// ------------------------------------------------------------------
module sfc_scatter
  import sfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          strip_valid,
  input  logic [1:0]                    strip_op,
  input  logic                          strip_transpose,
  input  logic                          beat_valid,
  input  scatter_beat_t                 beat,

  output logic [LANES-1:0]              bank_write,
  output logic [LANES-1:0][4:0]         bank_addr,
  output logic [LANES-1:0][31:0]        bank_data,
  output logic [LANES-1:0][1:0]         bank_mask,
  output logic [3:0][LANES-1:0]         presence,

  output logic [6:0]                    rows_ready,
  output logic                          panel_end,
  output logic                          strip_end,
  output logic [7:0]                    panel_cycles
);

  // ----------------------------------------------------------------
  // Strip mode
  // ----------------------------------------------------------------
  logic [1:0] write_op;
  logic       write_transpose;

  // The front drives strips and beats from its own registers, and a
  // strip's first beat comes at least a cycle after its strip_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_op        <= OP_EXPAND_CSR;
      write_transpose <= 1'b0;
    end else if (strip_valid) begin
      write_op        <= strip_op;
      write_transpose <= strip_transpose;
    end
  end

  // ----------------------------------------------------------------
  // Beat decode
  // ----------------------------------------------------------------
  logic [1:0] strip_kind;
  logic [1:0] kind;
  logic       transposed;
  logic [3:0] skew;
  logic [1:0] block_row;
  logic [3:0] block_column;
  logic       block_present;
  logic [2:0] quarter;

  always_comb begin
    case (write_op)
      OP_EXPAND_BSR: strip_kind = BEAT_BLOCK;
      OP_COMPRESS:   strip_kind = BEAT_DENSE;
      default:       strip_kind = BEAT_LANES;
    endcase
  end

  // A marker acts as a beat of the strip's own kind that carries nothing.
  assign kind          = beat.kind == BEAT_MARKER ? strip_kind : beat.kind;
  assign transposed    = write_transpose && write_op != OP_COMPRESS;
  assign skew          = {beat.row[1:0], beat.row[3:2]};
  assign block_row     = beat.row[1:0];
  assign block_column  = beat.lane_col[0][5:2];
  assign block_present = beat.kind == BEAT_BLOCK && beat.lane_en[0];
  assign quarter       = beat.lane_col[0][2:0];

  // ----------------------------------------------------------------
  // Lane targets
  // ----------------------------------------------------------------
  logic [LANES-1:0]      target_enable;
  logic [LANES-1:0][3:0] target_bank;
  logic [LANES-1:0]      target_half;

  // Targets follow the beat's own kind, since a marker enables no lane.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (beat.kind)
        BEAT_BLOCK: begin
          target_enable[lane] = block_present;
          target_bank[lane]   = {block_column[1:0] ^ 2'(lane >> 2), 2'(lane) ^ block_row};
          target_half[lane]   = block_column[2];
        end
        BEAT_DENSE: begin
          target_enable[lane] = lane < 8;
          target_bank[lane]   = {quarter[0], 3'(lane)} ^ skew;
          target_half[lane]   = quarter[1];
        end
        default: begin
          target_enable[lane] = beat.kind == BEAT_LANES && beat.lane_en[lane];
          target_bank[lane]   = beat.lane_col[lane][3:0] ^ skew;
          target_half[lane]   = beat.lane_col[lane][4];
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Crossbar
  // ----------------------------------------------------------------
  logic [LANES-1:0][1:0]                   hit;
  logic [LANES-1:0][1:0][ELEMENT_BITS-1:0] gathered;
  logic                                    match;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      for (int half = 0; half < 2; half++) begin
        hit[bank][half]      = 1'b0;
        gathered[bank][half] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          match                = target_enable[lane] && target_bank[lane] == 4'(bank) && target_half[lane] == 1'(half);
          hit[bank][half]      = hit[bank][half] | match;
          gathered[bank][half] = gathered[bank][half] | ({ELEMENT_BITS{match}} & beat.lane_val[lane]);
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Bank write registers
  // ----------------------------------------------------------------
  logic                  full_write;
  logic [LANES-1:0][1:0] next_mask;
  logic [LANES-1:0][4:0] next_addr;

  // The first beat of a pair-row writes all of it, zeros included.
  assign full_write = kind == BEAT_LANES && beat.first;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      next_mask[bank] = full_write ? 2'b11 : hit[bank];
      case (kind)
        BEAT_BLOCK: next_addr[bank] = {block_column[3], block_row, 2'(bank >> 2) ^ block_column[1:0]};
        BEAT_DENSE: next_addr[bank] = {quarter[2], beat.row};
        default:    next_addr[bank] = {beat.half, beat.row};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < LANES; bank++) begin
        bank_write[bank] <= beat_valid && next_mask[bank] != 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      bank_addr <= next_addr;
      bank_data <= gathered;
      bank_mask <= next_mask;
    end
  end

  // ----------------------------------------------------------------
  // Block presence
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      presence <= '0;
    end else if (beat_valid && kind == BEAT_BLOCK) begin
      if (beat.first) begin
        presence[block_row] <= LANES'(block_present) << block_column;
      end else if (block_present) begin
        presence[block_row][block_column] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Rows ready and panel events
  // ----------------------------------------------------------------
  always_comb begin
    rows_ready = '0;
    if (beat_valid) begin
      if (transposed) begin
        if (beat.panel_end) begin
          rows_ready = 7'd64;
        end
      end else if (kind == BEAT_LANES && beat.last) begin
        rows_ready = 7'd2;
      end else if (kind == BEAT_BLOCK && beat.last) begin
        rows_ready = 7'd16;
      end
    end
  end

  assign panel_end = beat_valid && beat.panel_end;
  assign strip_end = beat_valid && beat.strip_end;

  // ----------------------------------------------------------------
  // Scatter cycle count
  // ----------------------------------------------------------------
  logic       panel_open;
  logic [7:0] elapsed_cycles;

  assign panel_cycles = !panel_open ? 8'd1 : elapsed_cycles == 8'd255 ? 8'd255 : elapsed_cycles + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_open     <= 1'b0;
      elapsed_cycles <= '0;
    end else if (panel_end) begin
      panel_open     <= 1'b0;
    end else if (beat_valid || panel_open) begin
      panel_open     <= 1'b1;
      elapsed_cycles <= panel_cycles;
    end
  end

endmodule
