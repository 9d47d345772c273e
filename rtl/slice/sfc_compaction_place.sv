// ------------------------------------------------------------------
// sfc_compaction_place.sv  Packs kept lanes of a tile row to the front
// ------------------------------------------------------------------
module sfc_compaction_place
  import sfc_pkg::*;
(
  input  logic [LANES-1:0]                   keep,
  input  logic [LANES-1:0][3:0]              shift,
  input  logic [LANES-1:0][ELEMENT_BITS-1:0] values,
  output logic [LANES-1:0]                   packed_live,
  output logic [LANES-1:0][3:0]              packed_lane,
  output logic [LANES-1:0][ELEMENT_BITS-1:0] packed_value
);

  localparam int STEPS = $clog2(LANES);

  logic                    live     [STEPS+1][LANES];
  logic [3:0]              distance [STEPS+1][LANES];
  logic [3:0]              lane_id  [STEPS+1][LANES];
  logic [ELEMENT_BITS-1:0] value    [STEPS+1][LANES];
  logic                    move_in;
  logic                    stay;

  // Step s moves an entry down by 2**s when bit s of its distance is
  // set. Taking the low bit first means no two live entries ever meet.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      live[0][lane]     = keep[lane];
      distance[0][lane] = shift[lane];
      lane_id[0][lane]  = 4'(lane);
      value[0][lane]    = values[lane];
    end

    for (int step = 0; step < STEPS; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        move_in = 1'b0;
        if (lane + (1 << step) < LANES) begin
          move_in = live[step][lane+(1<<step)] && distance[step][lane+(1<<step)][step];
        end
        stay = live[step][lane] && !distance[step][lane][step];

        if (move_in) begin
          distance[step+1][lane] = distance[step][lane+(1<<step)];
          lane_id[step+1][lane]  = lane_id[step][lane+(1<<step)];
          value[step+1][lane]    = value[step][lane+(1<<step)];
        end else begin
          distance[step+1][lane] = distance[step][lane];
          lane_id[step+1][lane]  = lane_id[step][lane];
          value[step+1][lane]    = value[step][lane];
        end
        live[step+1][lane] = move_in || stay;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      packed_live[lane]  = live[STEPS][lane];
      packed_lane[lane]  = lane_id[STEPS][lane];
      packed_value[lane] = value[STEPS][lane];
    end
  end

endmodule
