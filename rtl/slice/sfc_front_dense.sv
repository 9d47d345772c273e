// ------------------------------------------------------------------
// sfc_front_dense.sv  Dense row quarters into dense beats
// ------------------------------------------------------------------
module sfc_front_dense
  import sfc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // compress strip
  input  logic          start,
  input  logic [11:0]   bands,
  output logic          done,

  // responses
  input  logic          fill_valid,
  input  logic [1:0]    fill_part,
  input  logic [127:0]  fill_data,

  // dense beats
  output logic          dense_valid,
  output scatter_beat_t dense_beat
);

  // A dense row is two beats of four quarters, a panel 16 rows.
  logic [4:0]  beat;
  logic [11:0] panel;
  logic [2:0]  quarter;
  logic        panel_end;
  logic        strip_end;

  assign quarter = {beat[0], fill_part};
  assign panel_end = (beat == 5'd31) & (fill_part == 2'd3);
  assign strip_end = panel_end & (panel == bands - 12'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      panel <= '0;
    end else if (start) begin
      beat <= '0;
      panel <= '0;
    end else if (fill_valid & (fill_part == 2'd3)) begin
      beat <= beat + 5'd1;
      if (beat == 5'd31) begin
        panel <= panel + 12'd1;
      end
    end
  end

  assign dense_valid = fill_valid;
  assign done = fill_valid & strip_end;

  always_comb begin
    dense_beat = '0;
    dense_beat.kind = BEAT_DENSE;
    dense_beat.row = beat[4:1];
    dense_beat.first = quarter == 3'd0;
    dense_beat.last = quarter == 3'd7;
    dense_beat.panel_end = panel_end;
    dense_beat.strip_end = strip_end;
    dense_beat.lane_en = 16'h00FF;
    dense_beat.lane_col[0] = {3'd0, quarter};
    for (int lane = 0; lane < 8; lane++) begin
      dense_beat.lane_val[lane] = fill_data[16*lane +: 16];
    end
  end

endmodule
