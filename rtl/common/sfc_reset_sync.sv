// ------------------------------------------------------------------
// sfc_reset_sync.sv  Two-stage core reset synchronizer
// ------------------------------------------------------------------
module sfc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1_n;
  logic stage2_n;

  // Every register behind this one takes its reset synchronously, so
  // rst_n is sampled like any other foreign input, on both edges of the
  // pulse. An asynchronous clear here would reach those registers
  // unsynchronized as the reset is asserted.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  // test mode takes the pin directly
  assign rst_out = test_mode ? !rst_n_in : !stage2_n;

endmodule
