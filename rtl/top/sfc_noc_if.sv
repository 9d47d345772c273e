// ------------------------------------------------------------------
// sfc_noc_if.sv  NoC read port shared by four slices
// ------------------------------------------------------------------
module sfc_noc_if
  import sfc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  output logic                      noc_req_valid,
  input  logic                      noc_req_ready,
  output logic [ADDR_BITS-1:0]      noc_req_addr,
  input  logic                      noc_rsp_valid,
  output logic                      noc_rsp_ready,
  input  logic [BEAT_BITS-1:0]      noc_rsp_data,
  input  logic                      noc_rsp_err,

  input  logic [3:0]                rd_valid,
  input  logic [3:0][ADDR_BITS-1:0] rd_addr,
  output logic [3:0]                rd_credit,
  output logic [3:0]                fill_valid,
  output logic [3:0][1:0]           fill_part,
  output logic [3:0][FILL_BITS-1:0] fill_data,
  output logic [3:0]                fill_err
);

  localparam int QUEUE_DEPTH = RD_CREDITS;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int ORDER_DEPTH = 128;
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);

  logic [ADDR_BITS-1:0]        queue_addr [4][QUEUE_DEPTH];
  logic [3:0][QUEUE_BITS-1:0]  queue_head;
  logic [3:0][QUEUE_BITS-1:0]  queue_tail;
  logic [3:0][QUEUE_BITS:0]    queue_count;
  logic [3:0]                  queue_pop;
  logic                        issue;
  logic                        issue_any;
  logic [1:0]                  issue_slice;
  logic [1:0]                  order_slice [ORDER_DEPTH];
  logic [ORDER_BITS:0]         order_count;
  logic                        order_room;
  logic                        response;
  logic [1:0]                  head_slice;
  logic [3:0]                  load;
  logic [3:0]                  hold_err;
  logic [3:0]                  feed_valid;
  logic [3:0][1:0]             feed_part;

  // ----------------------------------------------------------------
  // Request queues, one a slice
  // ----------------------------------------------------------------
  // Requests come from the slice links' registers.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (rd_valid[slice]) begin
        queue_addr[slice][queue_tail[slice]] <= rd_addr[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_tail[slice]  <= queue_tail[slice] + QUEUE_BITS'(rd_valid[slice]);
        queue_head[slice]  <= queue_head[slice] + QUEUE_BITS'(queue_pop[slice]);
        queue_count[slice] <= queue_count[slice] + (QUEUE_BITS+1)'(rd_valid[slice])
                                                 - (QUEUE_BITS+1)'(queue_pop[slice]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------
  // The rotation picks into a register, which moves on to the port
  // register, or to the spare register while the port stalls, so
  // noc_req_ready reaches only the port stage. The request order is
  // recorded as the pick moves on.
  logic [3:0]           queue_waiting;
  logic                 pick_valid;
  logic [1:0]           pick_slice;
  logic [ADDR_BITS-1:0] pick_addr;
  logic                 pick_move;
  logic                 accepted;
  logic                 spare_valid;
  logic [ADDR_BITS-1:0] spare_addr;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      queue_waiting[slice] = queue_count[slice] != '0;
    end
  end

  sfc_rr_arbiter #(
    .N (4)
  ) u_issue_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (queue_waiting),
    .accept  (issue),
    .any     (issue_any),
    .choice  (issue_slice)
  );

  assign pick_move = pick_valid && !spare_valid && order_room;
  assign issue     = issue_any && (!pick_valid || pick_move);
  assign accepted  = noc_req_valid && noc_req_ready;

  always_comb begin
    queue_pop = '0;
    queue_pop[issue_slice] = issue;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid    <= 1'b0;
      pick_slice    <= '0;
      noc_req_valid <= 1'b0;
      spare_valid   <= 1'b0;
      rd_credit     <= '0;
    end else begin
      if (issue) begin
        pick_valid <= 1'b1;
        pick_slice <= issue_slice;
      end else if (pick_move) begin
        pick_valid <= 1'b0;
      end
      if (!noc_req_valid || accepted) begin
        noc_req_valid <= spare_valid || pick_move;
        spare_valid   <= 1'b0;
      end else if (pick_move) begin
        spare_valid <= 1'b1;
      end
      rd_credit <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pick_addr <= queue_addr[issue_slice][queue_head[issue_slice]];
    end
    if (!noc_req_valid || accepted) begin
      noc_req_addr <= spare_valid ? spare_addr : pick_addr;
    end
    if (pick_move) begin
      spare_addr <= pick_addr;
    end
  end

  // ----------------------------------------------------------------
  // Request order
  // ----------------------------------------------------------------
  assign response = noc_rsp_valid && noc_rsp_ready;

  // The record is a shift register, newest entry first, so entry
  // order_count - 1 is the oldest. Entries alternate in polarity, so that
  // each loads the inverting output of the one below it directly.
  logic order_clk;

  sfc_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (pick_move),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_slice[0] <= pick_slice;
    for (int entry = 1; entry < ORDER_DEPTH; entry++) begin
      order_slice[entry] <= ~order_slice[entry-1];
    end
  end

  // noc_rsp_valid arrives late, so both outcomes of a response are
  // prepared and it only selects between them.
  logic [ORDER_BITS:0] count_if_response;
  logic [ORDER_BITS:0] count_if_none;

  assign count_if_response = pick_move ? order_count : order_count - (ORDER_BITS+1)'(1);
  assign count_if_none     = pick_move ? order_count + (ORDER_BITS+1)'(1) : order_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
      order_room  <= 1'b1;
    end else begin
      if (response) begin
        order_count <= count_if_response;
        order_room  <= count_if_response != (ORDER_BITS+1)'(ORDER_DEPTH);
      end else begin
        order_count <= count_if_none;
        order_room  <= count_if_none != (ORDER_BITS+1)'(ORDER_DEPTH);
      end
    end
  end

  // The head and the entry behind it are kept in registers, so that the
  // ready decision does not wait for the array read.
  logic [1:0] kept_head_slice;
  logic [1:0] popped_head_slice;
  logic [1:0] following_slice;
  logic [1:0] third_slice;

  logic [ORDER_BITS-1:0] third_entry;

  assign third_entry       = ORDER_BITS'(order_count - (ORDER_BITS+1)'(3));
  assign third_slice       = order_slice[third_entry] ^ {2{third_entry[0]}};
  assign kept_head_slice   = order_count != '0 ? head_slice : pick_slice;
  assign popped_head_slice = order_count > (ORDER_BITS+1)'(1) ? following_slice : pick_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slice      <= '0;
      following_slice <= '0;
    end else if (response) begin
      head_slice      <= popped_head_slice;
      following_slice <= order_count > (ORDER_BITS+1)'(2) ? third_slice : pick_slice;
    end else begin
      head_slice      <= kept_head_slice;
      following_slice <= order_count > (ORDER_BITS+1)'(1) ? following_slice : pick_slice;
    end
  end

  // ----------------------------------------------------------------
  // Holding registers
  // ----------------------------------------------------------------
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      load[slice] = response && head_slice == 2'(slice);
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : gen_hold
    logic                 hold_clk;
    logic [BEAT_BITS-1:0] beat;
    logic [3:0]           quarter;

    sfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[slice]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      beat <= noc_rsp_data;
    end

    // An error beat reaches the slice as zeros, because no quarter is
    // selected for it.
    always_comb begin
      fill_data[slice] = '0;
      for (int part = 0; part < 4; part++) begin
        quarter[part] = feed_part[slice] == 2'(part) && !hold_err[slice];
        fill_data[slice] |= beat[part*FILL_BITS +: FILL_BITS] & {FILL_BITS{quarter[part]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_err   <= '0;
      feed_valid <= '0;
      feed_part  <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (load[slice]) begin
          hold_err[slice]   <= noc_rsp_err;
          feed_valid[slice] <= 1'b1;
          feed_part[slice]  <= 2'd0;
        end else if (feed_valid[slice]) begin
          feed_valid[slice] <= feed_part[slice] != 2'd3;
          feed_part[slice]  <= feed_part[slice] + 2'd1;
        end
      end
    end
  end

  assign fill_valid = feed_valid;
  assign fill_part  = feed_part;
  assign fill_err   = hold_err;

  // Low while the next head's slice is still feeding its quarters, so a
  // holding register is never loaded while full. Both outcomes of this
  // cycle's response are prepared ahead, since noc_rsp_valid is late.
  logic [ORDER_BITS:0] count_kept;
  logic                ready_kept;
  logic                ready_popped;
  logic [3:0]          free_kept;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      free_kept[slice] = !feed_valid[slice] || feed_part[slice][1];
    end
  end

  assign count_kept   = order_count + (ORDER_BITS+1)'(pick_move);
  assign ready_kept   = count_kept != '0 && free_kept[kept_head_slice];
  assign ready_popped = count_kept != (ORDER_BITS+1)'(1) && popped_head_slice != head_slice
                     && free_kept[popped_head_slice];

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_rsp_ready <= 1'b0;
    end else begin
      noc_rsp_ready <= response ? ready_popped : ready_kept;
    end
  end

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

  for (genvar slice = 0; slice < 4; slice++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      load[slice] |-> !feed_valid[slice] || feed_part[slice] == 2'd3);
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      rd_valid[slice] |-> queue_count[slice] != (QUEUE_BITS+1)'(QUEUE_DEPTH) || queue_pop[slice]);
  end
`endif

endmodule
