// ------------------------------------------------------------------
// sfc_prefix.sv  Sixteen-lane parallel prefix count of flags
// ------------------------------------------------------------------
module sfc_prefix
  import sfc_pkg::*;
(
  input  logic [LANES-1:0]      flags,
  output logic [LANES-1:0][3:0] below,
  output logic [4:0]            total
);

  localparam int STEPS = $clog2(LANES);

  // Every step is five bits wide. The upper bits of the early steps
  // add only constant zeros, so synthesis trims them.
  logic [4:0] span [STEPS+1][LANES];

  // Kogge-Stone steps
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      span[0][lane] = {4'd0, flags[lane]};
    end

    for (int step = 0; step < STEPS; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= (1 << step)) begin
          span[step+1][lane] = span[step][lane] + span[step][lane-(1<<step)];
        end else begin
          span[step+1][lane] = span[step][lane];
        end
      end
    end
  end

  // exclusive counts
  always_comb begin
    below[0] = 4'd0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = span[STEPS][lane-1][3:0];
    end
  end

  assign total = span[STEPS][LANES-1];

endmodule
