// ------------------------------------------------------------------
// sfc_reset_pipe.sv  Core reset fan-out register tree
// ------------------------------------------------------------------
module sfc_reset_pipe #(
  parameter int GROUPS       = 4,
  parameter int COPIES       = 20,
  parameter int EARLY_COPIES = 8,
  parameter int LAG_CYCLES   = 2
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  logic                  root;
  logic [LAG_CYCLES-1:0] lag;
  logic [GROUPS-1:0]     branch;
  logic [GROUPS-1:0]     late_branch;

  // Every stage is set at once by the synchronized reset, so assertion
  // takes one cycle. Copies below EARLY_COPIES release three cycles after
  // the synchronized reset, and the others LAG_CYCLES later.
  always_ff @(posedge clk) begin
    if (rst_in) begin
      root        <= 1'b1;
      lag         <= '1;
      branch      <= '1;
      late_branch <= '1;
      rst_out     <= '1;
    end else begin
      root        <= 1'b0;
      lag         <= {lag[LAG_CYCLES-2:0], root};
      branch      <= {GROUPS{root}};
      late_branch <= {GROUPS{lag[LAG_CYCLES-1]}};
      for (int copy = 0; copy < COPIES; copy++) begin
        if (copy < EARLY_COPIES) begin
          rst_out[copy] <= branch[copy % GROUPS];
        end else begin
          rst_out[copy] <= late_branch[copy % GROUPS];
        end
      end
    end
  end

endmodule
