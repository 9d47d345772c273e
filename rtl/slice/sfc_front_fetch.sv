// ------------------------------------------------------------------
// sfc_front_fetch.sv  Read requests, credits and response steering
// ------------------------------------------------------------------
module sfc_front_fetch
  import sfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // held strips
  input  logic [1:0]            held,
  input  logic [1:0]            pushed,
  input  strip_cmd_t [1:0]      slot_cmd,

  // read requests
  output logic                  rd_valid,
  input  logic                  rd_credit,
  output logic [ADDR_BITS-1:0]  rd_addr,

  // responses
  input  logic                  fill_valid,
  input  logic [1:0]            fill_part,
  output logic                  fill_rowptr,
  output logic                  fill_index,
  output logic                  fill_value,
  output logic                  fill_dense,
  output logic                  fill_slot,

  // row pointers
  input  logic                  rowptr_space,
  output logic                  rowptr_request,
  input  logic [1:0][31:0]      pointer_max,
  input  logic [1:0]            pointer_final,

  // index and value banks
  input  logic                  index_space,
  output logic                  index_request,
  input  logic                  value_space,
  output logic                  value_request,

  // dense rows
  input  logic                  dense_start,
  input  logic                  dense_slot,
  input  logic                  slots_full,
  output logic                  dense_spend
);

  // ----------------------------------------------------------------
  // Request kinds
  // ----------------------------------------------------------------
  localparam logic [1:0] KIND_ROWPTR = 2'd0;
  localparam logic [1:0] KIND_INDEX  = 2'd1;
  localparam logic [1:0] KIND_VALUE  = 2'd2;
  localparam logic [1:0] KIND_DENSE  = 2'd3;

  localparam int KIND_DEPTH = 64;

  logic [3:0] want;
  logic [3:0] grant;
  logic [3:0] granted;
  logic       issue;

  // ----------------------------------------------------------------
  // Row-pointer beats
  // ----------------------------------------------------------------
  logic       rowptr_slot;
  logic       rowptr_ready;
  logic       rowptr_finish;
  logic [11:0] rowptr_count;
  logic [11:0] rowptr_last;
  logic [1:0] rowptr_op;
  logic [11:0] rowptr_bands;
  logic       rowptr_skip;

  sfc_front_sequence u_rowptr_sequence (
    .clk    (clk),
    .rst    (rst),
    .held   (held),
    .pushed (pushed),
    .finish (rowptr_finish),
    .slot   (rowptr_slot),
    .ready  (rowptr_ready)
  );

  assign rowptr_op = slot_cmd[rowptr_slot].op;
  assign rowptr_bands = slot_cmd[rowptr_slot].bands;
  assign rowptr_skip = rowptr_op == OP_COMPRESS;

  // 16 pointers a beat, rows + 1 pointers a strip
  assign rowptr_last = (rowptr_op == OP_EXPAND_BSR) ? {2'b00, rowptr_bands[11:2]} : rowptr_bands;

  assign want[KIND_ROWPTR] = rowptr_ready & ~rowptr_skip & rowptr_space;
  assign rowptr_finish = (rowptr_ready & rowptr_skip) | (granted[KIND_ROWPTR] & (rowptr_count == rowptr_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      rowptr_count <= '0;
    end else if (rowptr_finish) begin
      rowptr_count <= '0;
    end else if (granted[KIND_ROWPTR]) begin
      rowptr_count <= rowptr_count + 12'd1;
    end
  end

  // ----------------------------------------------------------------
  // Index beats
  // ----------------------------------------------------------------
  logic        index_slot;
  logic        index_ready;
  logic        index_finish;
  logic        index_skip;
  logic [27:0] index_count;
  logic [27:0] index_beats;
  logic [31:0] index_max;
  logic        index_more;
  logic        index_final;

  sfc_front_sequence u_index_sequence (
    .clk    (clk),
    .rst    (rst),
    .held   (held),
    .pushed (pushed),
    .finish (index_finish),
    .slot   (index_slot),
    .ready  (index_ready)
  );

  assign index_skip = slot_cmd[index_slot].op == OP_COMPRESS;

  // 32 entries a beat
  assign index_max = pointer_max[index_slot];
  assign index_beats = {1'b0, index_max[31:5]} + {27'd0, index_max[4:0] != 5'd0};

  // The limit is registered with the count. A push clears a slot's limit
  // and the limit only grows after that, so a limit seen a cycle late
  // never lets a beat too many go out.
  assign want[KIND_INDEX] = index_ready & ~index_skip & index_more & index_space;
  assign index_finish = index_ready & (index_skip | (index_final & ~index_more));

  always_ff @(posedge clk) begin
    if (rst) begin
      index_count <= '0;
      index_more <= 1'b0;
      index_final <= 1'b0;
    end else if (index_finish) begin
      index_count <= '0;
      index_more <= pointer_max[~index_slot] != 32'd0;
      index_final <= pointer_final[~index_slot];
    end else begin
      if (granted[KIND_INDEX]) begin
        index_count <= index_count + 28'd1;
        index_more <= (index_count + 28'd1) < index_beats;
      end else begin
        index_more <= index_count < index_beats;
      end
      index_final <= pointer_final[index_slot];
    end
  end

  // ----------------------------------------------------------------
  // Value beats
  // ----------------------------------------------------------------
  logic        value_slot;
  logic        value_ready;
  logic        value_finish;
  logic        value_skip;
  logic        value_blocks;
  logic [31:0] value_count;
  logic [31:0] value_beats;
  logic [31:0] value_max;
  logic        value_more;
  logic        value_final;

  sfc_front_sequence u_value_sequence (
    .clk    (clk),
    .rst    (rst),
    .held   (held),
    .pushed (pushed),
    .finish (value_finish),
    .slot   (value_slot),
    .ready  (value_ready)
  );

  assign value_skip = slot_cmd[value_slot].op == OP_COMPRESS;
  assign value_blocks = slot_cmd[value_slot].op == OP_EXPAND_BSR;
  assign value_max = pointer_max[value_slot];

  // 32 values a beat, or two blocks of 16
  always_comb begin
    if (value_blocks) begin
      value_beats = {1'b0, value_max[31:1]} + {31'd0, value_max[0]};
    end else begin
      value_beats = {5'd0, value_max[31:5]} + {31'd0, value_max[4:0] != 5'd0};
    end
  end

  assign want[KIND_VALUE] = value_ready & ~value_skip & value_more & value_space;
  assign value_finish = value_ready & (value_skip | (value_final & ~value_more));

  always_ff @(posedge clk) begin
    if (rst) begin
      value_count <= '0;
      value_more <= 1'b0;
      value_final <= 1'b0;
    end else if (value_finish) begin
      value_count <= '0;
      value_more <= pointer_max[~value_slot] != 32'd0;
      value_final <= pointer_final[~value_slot];
    end else begin
      if (granted[KIND_VALUE]) begin
        value_count <= value_count + 32'd1;
        value_more <= (value_count + 32'd1) < value_beats;
      end else begin
        value_more <= value_count < value_beats;
      end
      value_final <= pointer_final[value_slot];
    end
  end

  // ----------------------------------------------------------------
  // Dense row beats
  // ----------------------------------------------------------------
  logic                 dense_active;
  logic [4:0]           dense_beat;
  logic [11:0]          dense_panel;
  logic [ADDR_BITS-1:0] dense_row_addr;
  logic [11:0]          dense_bands;
  logic                 dense_finish;

  assign dense_bands = slot_cmd[dense_slot].bands;

  // A panel starts only with every pair-row slot free.
  assign want[KIND_DENSE] = dense_active & ((dense_beat != 5'd0) | slots_full);
  assign dense_spend = grant[KIND_DENSE] & (dense_beat == 5'd0);
  assign dense_finish = granted[KIND_DENSE] & (dense_beat == 5'd31) & (dense_panel == dense_bands - 12'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      dense_active <= 1'b0;
      dense_beat <= '0;
      dense_panel <= '0;
    end else if (dense_start) begin
      dense_active <= 1'b1;
      dense_beat <= '0;
      dense_panel <= '0;
    end else if (granted[KIND_DENSE]) begin
      dense_beat <= dense_beat + 5'd1;
      if (dense_beat == 5'd31) begin
        dense_panel <= dense_panel + 12'd1;
      end
      if (dense_finish) begin
        dense_active <= 1'b0;
      end
    end
  end

  // first beat of the next dense row
  always_ff @(posedge clk) begin
    if (dense_start) begin
      dense_row_addr <= slot_cmd[dense_slot].dense_addr;
    end else if (granted[KIND_DENSE] & dense_beat[0]) begin
      dense_row_addr <= dense_row_addr + {6'd0, slot_cmd[dense_slot].dense_pitch};
    end
  end

  // ----------------------------------------------------------------
  // Rotation and issue
  // ----------------------------------------------------------------
  logic [1:0] turn;
  logic [1:0] pick;
  logic       picked;
  logic [2:0] credits;
  logic [6:0] kind_count;
  logic       can_issue;

  logic [1:0] pace;

  // A slice takes at most a beat every four cycles, so requests are
  // spaced by four. Their responses then reach the NoC interface apart,
  // and none waits for the slice's holding register behind another.
  assign can_issue = (credits != 3'd0) & (kind_count != 7'(KIND_DEPTH)) & (pace == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pace <= '0;
    end else if (issue) begin
      pace <= 2'd3;
    end else if (pace != 2'd0) begin
      pace <= pace - 2'd1;
    end
  end

  // first wanted kind at or after turn
  always_comb begin
    pick = turn;
    picked = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (want[2'(turn + 2'(step))]) begin
        pick = 2'(turn + 2'(step));
        picked = 1'b1;
      end
    end
  end

  assign issue = can_issue & picked;

  always_comb begin
    grant = 4'b0000;
    if (issue) begin
      grant[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      credits <= 3'(RD_CREDITS);
    end else begin
      if (issue) begin
        turn <= pick + 2'd1;
      end
      credits <= credits - {2'b00, issue} + {2'b00, rd_credit};
    end
  end

  // The address is formed in the cycle after the grant, from the counts
  // before they step, which the pacing leaves free of a second grant.
  logic                 issued;
  logic [1:0]           issued_kind;
  logic [ADDR_BITS-1:0] issue_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_kind <= pick;
    end
  end

  always_comb begin
    granted = 4'b0000;
    if (issued) begin
      granted[issued_kind] = 1'b1;
    end
  end

  always_comb begin
    case (issued_kind)
      KIND_ROWPTR: issue_addr = slot_cmd[rowptr_slot].rowptr_addr + ADDR_BITS'(rowptr_count);
      KIND_INDEX:  issue_addr = slot_cmd[index_slot].index_addr + index_count[ADDR_BITS-1:0];
      KIND_VALUE:  issue_addr = slot_cmd[value_slot].value_addr + value_count[ADDR_BITS-1:0];
      default:     issue_addr = dense_row_addr + ADDR_BITS'(dense_beat[0]);
    endcase
  end

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      rd_addr <= issue_addr;
    end
  end

  // Space is counted by the units from the same strobe.
  assign rowptr_request = granted[KIND_ROWPTR];
  assign index_request = granted[KIND_INDEX];
  assign value_request = granted[KIND_VALUE];

  // ----------------------------------------------------------------
  // Kind queue
  // ----------------------------------------------------------------
  logic [2:0] kind_queue [KIND_DEPTH];
  logic [5:0] kind_write;
  logic [5:0] kind_read;
  logic [2:0] kind_head;
  logic       issue_slot;
  logic       kind_pop;

  always_comb begin
    case (pick)
      KIND_ROWPTR: issue_slot = rowptr_slot;
      KIND_INDEX:  issue_slot = index_slot;
      KIND_VALUE:  issue_slot = value_slot;
      default:     issue_slot = dense_slot;
    endcase
  end

  assign kind_pop = fill_valid & (fill_part == 2'd3);

  always_ff @(posedge clk) begin
    if (issue) begin
      kind_queue[kind_write] <= {issue_slot, pick};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_write <= '0;
      kind_read <= '0;
      kind_count <= '0;
    end else begin
      if (issue) begin
        kind_write <= kind_write + 6'd1;
      end
      if (kind_pop) begin
        kind_read <= kind_read + 6'd1;
      end
      kind_count <= kind_count + {6'd0, issue} - {6'd0, kind_pop};
    end
  end

  // response steering
  assign kind_head = kind_queue[kind_read];
  assign fill_slot = kind_head[2];
  assign fill_rowptr = fill_valid & (kind_head[1:0] == KIND_ROWPTR);
  assign fill_index = fill_valid & (kind_head[1:0] == KIND_INDEX);
  assign fill_value = fill_valid & (kind_head[1:0] == KIND_VALUE);
  assign fill_dense = fill_valid & (kind_head[1:0] == KIND_DENSE);

endmodule
