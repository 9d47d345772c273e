// ------------------------------------------------------------------
// sfc_advance.sv  Segment advance and strip sequencing
// ------------------------------------------------------------------
module sfc_advance
  import sfc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // held strips
  input  logic [1:0]                         held,
  input  strip_cmd_t [1:0]                   slot_cmd,
  output logic                               run_slot,
  output logic                               strip_release,
  output logic                               dense_start,
  input  logic                               dense_done,
  input  logic [1:0]                         drain_open,

  // row queue
  input  logic                               row_valid,
  input  logic                               row_is_row,
  input  logic [31:0]                        row_length,
  input  logic                               row_err,
  input  logic [3:0]                         row_number,
  input  logic                               row_panel_end,
  input  logic                               row_strip_end,
  input  logic [4:0]                         row_tail,
  input  logic                               row_tail_value,
  output logic                               row_pop,

  // window
  input  logic [5:0]                         occupancy,
  input  logic [LANES:0]                     lane_high,
  input  logic [LANES-1:0][5:0]              lane_column,
  input  logic [LANES-1:0]                   lane_inside,
  input  logic [LANES-1:0][ELEMENT_BITS-1:0] lane_value,
  output logic [4:0]                         advance,

  // blocked-sparse values
  input  logic                               value_valid,
  input  logic [ROW_BITS-1:0]                value_word,
  output logic                               value_take,

  // pair-row slots
  input  logic [5:0]                         slot_free,
  input  logic                               dense_spend,
  output logic                               slots_full,

  // advance register
  output logic                               stage_valid,
  output logic                               stage_block,
  output logic [3:0]                         stage_row,
  output logic                               stage_half,
  output logic                               stage_first,
  output logic                               stage_last,
  output logic                               stage_panel_end,
  output logic                               stage_strip_end,
  output logic                               stage_row_start,
  output logic                               stage_row_err,
  output logic                               stage_slot,
  output logic                               stage_strip_start,
  output logic [LANES-1:0]                   stage_consumed,
  output logic [LANES-1:0][5:0]              stage_column,
  output logic [LANES-1:0]                   stage_inside,
  output logic [LANES-1:0][ELEMENT_BITS-1:0] stage_value
);

  // ----------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    SKIP,
    HALF0,
    HALF1,
    BLOCK_SKIP,
    BLOCK,
    TAIL,
    VALUE_DROP,
    DENSE,
    RELEASE
  } phase_t;

  phase_t      phase;
  logic        blocks;
  logic        transpose;
  logic        first;
  logic [31:0] remain;
  logic [3:0]  number;
  logic        panel_end;
  logic        strip_end;
  logic        err;
  logic [4:0]  tail;
  logic        tail_value;
  logic [5:0]  slots;

  logic        multi;
  logic        single;
  logic        lanes_beat;
  logic        half0;

  assign multi = (phase == SKIP) | (phase == HALF0) | (phase == HALF1) | (phase == TAIL);
  assign single = (phase == BLOCK_SKIP) | (phase == BLOCK);
  assign lanes_beat = (phase == HALF0) | (phase == HALF1);
  assign half0 = phase == HALF0;

  // ----------------------------------------------------------------
  // Lane limits
  // ----------------------------------------------------------------
  logic [5:0]     remain_cap;
  logic [LANES:0] in_row;
  logic [LANES:0] in_limit;
  logic [LANES:0] available;

  // These come from registers only and settle while the shifter works.
  assign remain_cap = (remain[31:5] != 27'd0) ? 6'd63 : {1'b0, remain[4:0]};

  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      in_row[lane] = remain_cap > 6'(lane);
      available[lane] = occupancy > 6'(lane);
    end
  end

  assign in_limit = in_row & available;

  // ----------------------------------------------------------------
  // Advance loop
  // ----------------------------------------------------------------
  logic [LANES:0]   stop;
  logic [LANES:0]   row_ends;
  logic [LANES+1:0] open;
  logic [LANES:0]   first_stop;
  logic [4:0]       multi_advance;
  logic             multi_last;

  // A lane stops the segment at the row's end, at the first column in
  // the strip's columns 32 to 63 while in pair-row 0, or where the window
  // runs out. Only the first two end the pair-row. Columns outside the
  // strip never end pair-row 0, so that a lower column after one of them
  // can still be written.
  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      stop[lane] = ~in_limit[lane] | (half0 & lane_high[lane]);
      row_ends[lane] = ~in_row[lane] | (half0 & available[lane] & lane_high[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane <= LANES + 1; lane++) begin
      open[lane] = 1'b1;
      for (int earlier = 0; earlier < lane; earlier++) begin
        open[lane] = open[lane] & ~stop[earlier];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_stop[lane] = open[lane] & stop[lane];
    end
    first_stop[LANES] = open[LANES];
  end

  always_comb begin
    multi_advance = 5'd0;
    for (int lane = 1; lane <= LANES; lane++) begin
      if (first_stop[lane]) begin
        multi_advance = multi_advance | 5'(lane);
      end
    end
  end

  assign multi_last = |(open[LANES:0] & row_ends);

  // one block a cycle
  logic block_ok;
  logic single_last;

  assign block_ok = (remain != 32'd0) & (occupancy != 6'd0) & value_valid;
  assign single_last = (remain == 32'd0) | (block_ok & (remain == 32'd1));

  // ----------------------------------------------------------------
  // Pair-row slots
  // ----------------------------------------------------------------
  logic [5:0] need;
  logic       go;
  logic       emit;
  logic       step_done;

  always_comb begin
    need = 6'd0;
    if (first & lanes_beat) begin
      if (transpose) begin
        need = (half0 & (number == 4'd0)) ? 6'd32 : 6'd0;
      end else begin
        need = 6'd1;
      end
    end
    if (first & (phase == BLOCK)) begin
      if (transpose) begin
        need = (number == 4'd0) ? 6'd32 : 6'd0;
      end else begin
        need = 6'd8;
      end
    end
  end

  assign go = slots >= need;
  assign slots_full = slots == 6'd32;

  always_comb begin
    advance = 5'd0;
    step_done = 1'b0;
    emit = 1'b0;
    value_take = 1'b0;
    if (go & multi) begin
      advance = multi_advance;
      step_done = multi_last;
      emit = lanes_beat & (open[1] | multi_last);
    end
    if (go & single) begin
      advance = {4'd0, block_ok};
      step_done = single_last;
      emit = (phase == BLOCK) & (block_ok | (remain == 32'd0));
      value_take = block_ok;
    end
    if (phase == VALUE_DROP) begin
      step_done = value_valid;
      value_take = value_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots <= 6'(PAIR_SLOTS);
    end else begin
      slots <= slots - (emit ? need : 6'd0) - (dense_spend ? 6'd32 : 6'd0) + slot_free;
    end
  end

  // The upper part of the count is decremented ahead, so that the late
  // advance only meets a 6-bit subtraction and a select.
  logic [5:0]  remain_low;
  logic [26:0] remain_high_less;
  logic [31:0] remain_less;

  assign remain_low = {1'b0, remain[4:0]} - {1'b0, advance};
  assign remain_high_less = remain[31:5] - 27'd1;
  assign remain_less = {remain_low[5] ? remain_high_less : remain[31:5], remain_low[4:0]};

  // ----------------------------------------------------------------
  // Phase sequence
  // ----------------------------------------------------------------
  logic [1:0] run_op;
  logic       start;
  logic       load_row;
  logic       row_over;
  logic       strip_over;

  assign run_op = slot_cmd[run_slot].op;
  assign start = (phase == IDLE) & held[run_slot];
  assign dense_start = start & (run_op == OP_COMPRESS);

  // The tail skip and the value drop bring the streams to the next
  // strip's first beat. The strip is then held until the drain has
  // dropped the unused pointers of its last row-pointer beat, which an
  // empty strip can reach after its rows.
  assign row_over = step_done & ((phase == SKIP) | (phase == BLOCK_SKIP) | (((phase == HALF1) | (phase == BLOCK)) & ~strip_end));
  assign load_row = row_valid & (row_over | (phase == NEXT));
  assign row_pop = load_row;
  assign strip_over = (phase == RELEASE) & ~drain_open[run_slot];
  assign strip_release = strip_over;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      run_slot <= 1'b0;
      blocks <= 1'b0;
      transpose <= 1'b0;
      first <= 1'b0;
      remain <= '0;
    end else begin
      if (start) begin
        blocks <= run_op == OP_EXPAND_BSR;
        transpose <= slot_cmd[run_slot].transpose;
        phase <= (run_op == OP_COMPRESS) ? DENSE : NEXT;
      end
      if (strip_over) begin
        phase <= IDLE;
        run_slot <= ~run_slot;
      end
      if (emit) begin
        first <= 1'b0;
      end
      if (step_done & half0) begin
        phase <= HALF1;
        first <= 1'b1;
      end
      if (step_done & ((phase == HALF1) | (phase == BLOCK)) & strip_end) begin
        phase <= TAIL;
      end
      if (step_done & (phase == TAIL)) begin
        phase <= (blocks & tail_value) ? VALUE_DROP : RELEASE;
      end
      if ((step_done & (phase == VALUE_DROP)) | (dense_done & (phase == DENSE))) begin
        phase <= RELEASE;
      end
      if (row_over & ~row_valid) begin
        phase <= NEXT;
      end
      if (load_row) begin
        first <= 1'b1;
        if (row_is_row) begin
          phase <= blocks ? BLOCK : HALF0;
        end else begin
          phase <= blocks ? BLOCK_SKIP : SKIP;
        end
      end

      // entries left in the row or skip
      if (load_row) begin
        remain <= row_length;
      end else if (step_done & ((phase == HALF1) | (phase == BLOCK)) & strip_end) begin
        remain <= {27'd0, tail};
      end else begin
        remain <= remain_less;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_row) begin
      number <= row_number;
      panel_end <= row_panel_end;
      strip_end <= row_strip_end;
      err <= row_err;
      tail <= row_tail;
      tail_value <= row_tail_value;
    end
  end

  // ----------------------------------------------------------------
  // Advance register
  // ----------------------------------------------------------------
  logic row_close;

  assign row_close = step_done & ((phase == HALF1) | (phase == BLOCK));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_strip_start <= 1'b0;
    end else begin
      stage_valid <= emit;
      stage_strip_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage_slot <= run_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      stage_block <= phase == BLOCK;
      stage_row <= number;
      stage_half <= phase == HALF1;
      stage_first <= first;
      stage_last <= step_done;
      stage_panel_end <= row_close & panel_end;
      stage_strip_end <= row_close & strip_end;
      stage_row_start <= first & ((phase == HALF0) | (phase == BLOCK));
      stage_row_err <= first & ((phase == HALF0) | (phase == BLOCK)) & err;
      stage_column <= lane_column;
      stage_inside <= lane_inside;
      if (phase == BLOCK) begin
        stage_consumed <= {{(LANES-1){1'b0}}, block_ok};
        stage_value <= value_word;
      end else begin
        stage_consumed <= open[LANES:1];
        stage_value <= lane_value;
      end
    end
  end

endmodule
