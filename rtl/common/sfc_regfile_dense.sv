// ------------------------------------------------------------------
// sfc_regfile_dense.sv  Dense bank, 32 x 46 two port, 32 bits used
// ------------------------------------------------------------------
module sfc_regfile_dense (
  input  logic        clk,
  input  logic        write,
  input  logic [4:0]  waddr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  input  logic        read,
  input  logic [4:0]  raddr,
  output logic [31:0] rdata
);

  logic [45:0] rdata_full;

  // Bits 45:32 are never written, so their mask stays low.
  fakeregfile_32x46 u_regfile (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  ({14'd0, wdata}),
    .wmask_in  ({14'd0, wmask}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata_full)
  );

  assign rdata = rdata_full[31:0];

endmodule
