// ------------------------------------------------------------------
// sfc_order_check.sv  Column order check and scatter beat register
// ------------------------------------------------------------------
module sfc_order_check
  import sfc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // advance register
  input  logic                               stage_valid,
  input  logic                               stage_block,
  input  logic [3:0]                         stage_row,
  input  logic                               stage_half,
  input  logic                               stage_first,
  input  logic                               stage_last,
  input  logic                               stage_panel_end,
  input  logic                               stage_strip_end,
  input  logic                               stage_row_start,
  input  logic                               stage_row_err,
  input  logic                               stage_slot,
  input  logic                               stage_strip_start,
  input  logic [LANES-1:0]                   stage_consumed,
  input  logic [LANES-1:0][5:0]              stage_column,
  input  logic [LANES-1:0]                   stage_inside,
  input  logic [LANES-1:0][ELEMENT_BITS-1:0] stage_value,

  // dense rows
  input  logic                               dense_valid,
  input  scatter_beat_t                      dense_beat,
  input  logic                               dense_noc_err,

  // NoC errors of the held strips
  input  logic [1:0]                         noc_err,

  // scatter beats
  output logic                               strip_valid,
  output logic                               strip_slot,
  output logic                               beat_valid,
  output scatter_beat_t                      beat,
  output logic [15:0]                        strip_errors,
  output logic                               strip_noc_err
);

  // ----------------------------------------------------------------
  // Column order
  // ----------------------------------------------------------------
  logic             max_valid;
  logic [5:0]       max_column;
  logic             base_valid;
  logic [LANES-1:0] live;
  logic [LANES-1:0] above;
  logic [LANES-1:0] written;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] raises;
  logic [LANES-1:0] last_written;
  logic [5:0]       written_column;
  logic             block_written;

  assign base_valid = max_valid & ~stage_row_start;
  assign live = stage_consumed & stage_inside;

  // Every lane is compared with every earlier one, which is flatter than
  // a running maximum across the lanes. An earlier lane that was not
  // written lies below the maximum, so comparing with it changes nothing.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      above[lane] = ~base_valid | (stage_column[lane] > max_column);
      for (int earlier = 0; earlier < lane; earlier++) begin
        above[lane] = above[lane] & (~live[earlier] | (stage_column[lane] > stage_column[earlier]));
      end
    end
  end

  // Pair-row 1 opens with the row's first column from 32 up, so a lower
  // column after it is never above the maximum and needs no half check.
  assign written = live & above;

  // A block must also start on a multiple of four columns.
  assign block_written = live[0] & above[0] & (stage_column[0][1:0] == 2'd0);
  assign lane_enable = stage_block ? {LANES{block_written}} : written;
  assign raises = stage_block ? {{(LANES-1){1'b0}}, block_written} : written;

  // highest written column of the beat
  always_comb begin
    logic later;
    later = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      last_written[lane] = raises[lane] & ~later;
      later = later | raises[lane];
    end
  end

  always_comb begin
    written_column = 6'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      written_column = written_column | (last_written[lane] ? stage_column[lane] : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      max_valid <= 1'b0;
      max_column <= '0;
    end else if (stage_valid) begin
      if (|raises) begin
        max_valid <= 1'b1;
        max_column <= written_column;
      end else if (stage_row_start) begin
        max_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Malformed entries
  // ----------------------------------------------------------------
  logic [LANES-1:0] dropped;
  logic [LANES-1:0] dropped_lanes;
  logic             dropped_row;
  logic [5:0]       beat_errors;
  logic [16:0]      error_sum;
  logic [15:0]      error_total;
  logic [15:0]      error_next;

  assign dropped = stage_block ? {{(LANES-1){1'b0}}, stage_consumed[0] & ~block_written} : (stage_consumed & ~written);

  // Drops are counted after the beat register, and the strip's count is
  // a sum of registers that the back takes with strip_end.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_lanes <= '0;
      dropped_row <= 1'b0;
    end else if (dense_valid | stage_valid) begin
      dropped_lanes <= dense_valid ? '0 : dropped;
      dropped_row <= ~dense_valid & stage_row_err;
    end
  end

  always_comb begin
    beat_errors = {5'd0, dropped_row};
    for (int lane = 0; lane < LANES; lane++) begin
      beat_errors = beat_errors + {5'd0, dropped_lanes[lane]};
    end
  end

  assign error_sum = {1'b0, error_total} + {11'd0, beat_errors};
  assign error_next = error_sum[16] ? 16'hFFFF : error_sum[15:0];
  assign strip_errors = error_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_total <= '0;
    end else if (beat_valid) begin
      error_total <= beat.strip_end ? 16'd0 : error_next;
    end
  end

  // ----------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------
  scatter_beat_t lanes_beat;

  always_comb begin
    lanes_beat = '0;
    lanes_beat.kind = stage_block ? BEAT_BLOCK : BEAT_LANES;
    lanes_beat.row = stage_block ? {2'b00, stage_row[1:0]} : stage_row;
    lanes_beat.half = stage_half;
    lanes_beat.first = stage_first;
    lanes_beat.last = stage_last;
    lanes_beat.panel_end = stage_panel_end;
    lanes_beat.strip_end = stage_strip_end;
    lanes_beat.lane_en = lane_enable;
    lanes_beat.lane_val = stage_value;
    // A block row marker carries column 0 rather than an unused entry.
    if (stage_block) begin
      lanes_beat.lane_col[0] = stage_consumed[0] ? stage_column[0] : 6'd0;
    end else begin
      lanes_beat.lane_col = stage_column;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      strip_valid <= 1'b0;
    end else begin
      beat_valid <= stage_valid | dense_valid;
      strip_valid <= stage_strip_start;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_strip_start) begin
      strip_slot <= stage_slot;
    end
  end

  // Compress strips run alone, so dense beats never meet lanes or blocks.
  scatter_beat_t                      next_beat;
  logic [1:0]                         beat_kind;
  logic [3:0]                         beat_row;
  logic [4:0]                         beat_flags;
  logic [LANES-1:0]                   beat_enable;
  logic [LANES-1:0][5:0]              beat_column;
  logic [LANES-1:0][ELEMENT_BITS-1:0] beat_value;

  assign next_beat = dense_valid ? dense_beat : lanes_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_kind <= '0;
      beat_row <= '0;
      beat_flags <= '0;
      beat_enable <= '0;
      strip_noc_err <= 1'b0;
    end else if (dense_valid | stage_valid) begin
      beat_kind <= next_beat.kind;
      beat_row <= next_beat.row;
      beat_flags <= {next_beat.half, next_beat.first, next_beat.last, next_beat.panel_end, next_beat.strip_end};
      beat_enable <= next_beat.lane_en;
      strip_noc_err <= dense_valid ? dense_noc_err : noc_err[stage_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (dense_valid | stage_valid) begin
      beat_column <= next_beat.lane_col;
      beat_value <= next_beat.lane_val;
    end
  end

  always_comb begin
    beat.kind = beat_kind;
    beat.row = beat_row;
    {beat.half, beat.first, beat.last, beat.panel_end, beat.strip_end} = beat_flags;
    beat.lane_en = beat_enable;
    beat.lane_col = beat_column;
    beat.lane_val = beat_value;
  end

endmodule
