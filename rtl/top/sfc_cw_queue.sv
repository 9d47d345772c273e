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
  logic                  tail_open;
  logic [25:0]           tail_line;
  logic [1:0]            tail_position;
  logic [3:0]            idle;
  logic [25:0]           push_line;
  logic [1:0]            push_position;
  logic                  push_starts;
  logic                  push_ends;
  logic                  later_start;

  // ----------------------------------------------------------------
  // Grouping
  // ----------------------------------------------------------------
  // A word starts a group unless it continues the open line upward. A
  // group closes on a strip end, on its top word, or after IDLE_LIMIT
  // cycles without a word.
  assign push_line     = push_word.addr[27:2];
  assign push_position = push_word.addr[1:0];
  assign push_starts   = !tail_open || push_line != tail_line || push_position <= tail_position;
  assign push_ends     = push_word.last || push_position == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_open     <= 1'b0;
      tail_line     <= '0;
      tail_position <= '0;
      idle          <= '0;
    end else if (push) begin
      tail_open     <= !push_ends;
      tail_line     <= push_line;
      tail_position <= push_position;
      idle          <= '0;
    end else if (tail_open) begin
      tail_open <= idle != 4'(IDLE_LIMIT - 1);
      idle      <= idle + 4'd1;
    end
  end

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------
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
      starts      <= '0;
      ends        <= '0;
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        starts[write_index] <= push_starts;
        ends[write_index]   <= push_ends;
      end
      write_index <= write_index + INDEX_BITS'(push);
      read_index  <= read_index + INDEX_BITS'(pop);
      count       <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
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

  assert property (@(posedge clk) disable iff (rst)
    push |-> count != (INDEX_BITS+1)'(DEPTH) || pop);

endmodule
