// ------------------------------------------------------------------
// sfc_reset_sync.sv  Reset synchronizer, asynchronous assertion
// ------------------------------------------------------------------
module sfc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1_n;
  logic stage2_n;

  // These two flops keep an asynchronous clear and stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // test mode takes the pin directly
  assign rst_out = test_mode ? !rst_n_in : !stage2_n;

endmodule
