// ------------------------------------------------------------------
// sfc_window_shift.sv  Log shifter over the circular window
// ------------------------------------------------------------------
module sfc_window_shift #(
  parameter int DEPTH = 32,
  parameter int LANES = 16,
  parameter int WIDTH = 1
) (
  input  logic [DEPTH-1:0][WIDTH-1:0] entries,
  input  logic [$clog2(DEPTH)-1:0]    start,
  output logic [LANES-1:0][WIDTH-1:0] lanes
);

  localparam int BITS = $clog2(DEPTH);

  // Level 0 repeats the window past its end, so that no lane wraps, and
  // every later level halves the span of start that is left.
  for (genvar level = 0; level <= BITS; level++) begin : stage
    localparam int SIZE = LANES - 1 + (1 << (BITS - level));
    logic [SIZE-1:0][WIDTH-1:0] span;

    if (level == 0) begin : extend
      for (genvar position = 0; position < SIZE; position++) begin : entry
        assign span[position] = entries[position % DEPTH];
      end
    end else begin : shift
      localparam int STEP = 1 << (BITS - level);
      for (genvar position = 0; position < SIZE; position++) begin : entry
        assign span[position] = start[BITS-level] ? stage[level-1].span[position+STEP] : stage[level-1].span[position];
      end
    end
  end

  assign lanes = stage[BITS].span;

endmodule
