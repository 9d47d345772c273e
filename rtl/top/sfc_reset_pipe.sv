// ------------------------------------------------------------------
// sfc_reset_pipe.sv  Core reset fan-out register tree
// ------------------------------------------------------------------
module sfc_reset_pipe #(
  parameter int GROUPS = 4,
  parameter int COPIES = 20
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  logic              root;
  logic [GROUPS-1:0] branch;

  // Every stage is set at once by the synchronized reset and releases
  // one level a cycle, so assertion takes one cycle and release three.
  always_ff @(posedge clk) begin
    if (rst_in) begin
      root    <= 1'b1;
      branch  <= '1;
      rst_out <= '1;
    end else begin
      root   <= 1'b0;
      branch <= {GROUPS{root}};
      for (int copy = 0; copy < COPIES; copy++) begin
        rst_out[copy] <= branch[copy % GROUPS];
      end
    end
  end

endmodule
