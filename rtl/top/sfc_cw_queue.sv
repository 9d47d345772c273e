// ------------------------------------------------------------------
// sfc_cw_queue.sv  Compressed word queue of one slice, by line
// ------------------------------------------------------------------
module sfc_cw_queue
  import sfc_top_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  logic     scan_en,

  input  logic     push,
  input  cw_word_t push_word,

  input  logic     pop,
  output logic     head_valid,
  output cw_link_t head,
  output logic     group_ready
);

  localparam int DEPTH      = sfc_pkg::CW_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int IDLE_LIMIT = 16;

  cw_word_t              words [DEPTH];
  logic [DEPTH-1:0]      starts;
  logic [DEPTH-1:0]      ends;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  settle;
  logic [INDEX_BITS-1:0] settle_index;
  logic [27:0]           settled_addr;
  logic                  settled_last;
  logic                  tail_open;
  logic [25:0]           tail_line;
  logic [1:0]            tail_position;
  logic [3:0]            idle;
  logic [25:0]           settled_line;
  logic [1:0]            settled_position;
  logic                  settled_starts;
  logic                  settled_ends;
  logic                  later_start;

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------
  // A word is stored straight from the slice's pins and joins the queue
  // a cycle later, once its group flags are known, so that no logic
  // sits on the transport from the slice.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic     entry_clk;
    cw_word_t entry_word;

    sfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_word;
    end

    assign words[entry] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      settle      <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push);
      settle      <= push;
    end
  end

  always_ff @(posedge clk) begin
    settle_index <= write_index;
  end

  assign settled_addr = words[settle_index].addr;
  assign settled_last = words[settle_index].last;

  // ----------------------------------------------------------------
  // Grouping
  // ----------------------------------------------------------------
  // A word starts a group unless it continues the open line upward. A
  // group closes on a strip end, on its top word, or after IDLE_LIMIT
  // cycles without a word.
  assign settled_line     = settled_addr[27:2];
  assign settled_position = settled_addr[1:0];
  assign settled_starts   = !tail_open || settled_line != tail_line || settled_position <= tail_position;
  assign settled_ends     = settled_last || settled_position == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_open <= 1'b0;
    end else if (settle) begin
      tail_open <= !settled_ends;
    end else if (tail_open) begin
      tail_open <= idle != 4'(IDLE_LIMIT - 1);
    end
  end

  // The open line and its idle count, qualified by tail_open
  always_ff @(posedge clk) begin
    if (settle) begin
      tail_line     <= settled_line;
      tail_position <= settled_position;
      idle          <= '0;
    end else if (tail_open) begin
      idle <= idle + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      starts     <= '0;
      ends       <= '0;
      read_index <= '0;
      count      <= '0;
    end else begin
      if (settle) begin
        starts[settle_index] <= settled_starts;
        ends[settle_index]   <= settled_ends;
      end
      read_index <= read_index + INDEX_BITS'(pop);
      count      <= count + (INDEX_BITS+1)'(settle) - (INDEX_BITS+1)'(pop);
    end
  end

  // ----------------------------------------------------------------
  // Head group
  // ----------------------------------------------------------------
  always_comb begin
    later_start = 1'b0;
    for (int step = 1; step < DEPTH; step++) begin
      if (count > (INDEX_BITS+1)'(step) && starts[read_index + INDEX_BITS'(step)]) begin
        later_start = 1'b1;
      end
    end
  end

  assign head_valid      = count != '0;
  assign group_ready     = head_valid && (later_start || !tail_open);
  assign head.word       = words[read_index];
  assign head.first      = starts[read_index];
  assign head.final_word = ends[read_index]
                        || (count > (INDEX_BITS+1)'(1) ? starts[read_index + INDEX_BITS'(1)] : !tail_open);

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
    push |-> count + (INDEX_BITS+1)'(settle) != (INDEX_BITS+1)'(DEPTH) || pop);
`endif

endmodule
