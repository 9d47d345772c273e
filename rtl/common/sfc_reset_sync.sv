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

  // In test mode the pin also resets directly, past the synchronizer.
  // The OR form keeps rst_n behind test_mode in every gate that
  // synthesis makes of it, so that with test_mode low rst_n reaches
  // nothing but the first stage.
  assign rst_out = !stage2_n || (test_mode && !rst_n_in);

endmodule
