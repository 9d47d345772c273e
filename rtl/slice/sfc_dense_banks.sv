// ------------------------------------------------------------------
// sfc_dense_banks.sv  Sixteen dense banks holding four tiles
// ------------------------------------------------------------------
module sfc_dense_banks
  import sfc_pkg::*;
(
  input  logic                   clk,

  input  logic [LANES-1:0]       write,
  input  logic [LANES-1:0][4:0]  waddr,
  input  logic [LANES-1:0][31:0] wdata,
  input  logic [LANES-1:0][1:0]  wmask,

  input  logic                   read,
  input  logic [LANES-1:0][4:0]  raddr,
  output logic [LANES-1:0][31:0] rdata
);

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    sfc_regfile_dense u_bank (
      .clk   (clk),
      .write (write[bank]),
      .waddr (waddr[bank]),
      .wdata (wdata[bank]),
      .wmask ({{ELEMENT_BITS{wmask[bank][1]}}, {ELEMENT_BITS{wmask[bank][0]}}}),
      .read  (read),
      .raddr (raddr[bank]),
      .rdata (rdata[bank])
    );
  end

endmodule
