// ------------------------------------------------------------------
// sfc_slice_link.sv  Top's register stage at one slice's pins
// ------------------------------------------------------------------
module sfc_slice_link
  import sfc_pkg::*;
  import sfc_top_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_in,

  // hub side
  input  logic                     cmd_valid_in,
  input  logic [CMD_WORD_BITS-1:0] cmd_data_in,
  input  logic                     rd_credit_in,
  input  logic                     fill_valid_in,
  input  logic [1:0]               fill_part_in,
  input  logic [FILL_BITS-1:0]     fill_data_in,
  input  logic                     fill_err_in,
  output logic                     cmd_ready_out,
  output logic                     rd_valid_out,
  output logic [ADDR_BITS-1:0]     rd_addr_out,
  output logic                     done_out,
  output logic [15:0]              errors_out,
  output logic                     noc_err_out,
  output logic                     panel_out,
  output logic [7:0]               scatter_out,

  // concentrator side
  input  logic                     strobe_in,
  input  logic                     cw_credit_in,
  output logic [6:0]               add_out,

  // scan ports
  input  logic [SLICE_CHAINS-1:0]  scan_in_port,
  output logic [SLICE_CHAINS-1:0]  scan_out_port,

  // slice side
  output logic                     rst,
  output logic                     cmd_valid,
  output logic [CMD_WORD_BITS-1:0] cmd_data,
  output logic                     rd_credit,
  output logic                     fill_valid,
  output logic [1:0]               fill_part,
  output logic [FILL_BITS-1:0]     fill_data,
  output logic                     fill_err,
  output logic                     pnl_strobe,
  output logic                     out_cw_credit,
  input  logic [6:0]               pnl_add,
  input  logic                     cmd_ready,
  input  logic                     rd_valid,
  input  logic [ADDR_BITS-1:0]     rd_addr,
  input  logic                     stat_done,
  input  logic [15:0]              stat_errors,
  input  logic                     stat_noc_err,
  input  logic                     stat_panel,
  input  logic [7:0]               stat_scatter,
  output logic [SLICE_CHAINS-1:0]  scan_in,
  input  logic [SLICE_CHAINS-1:0]  scan_out
);

  // ----------------------------------------------------------------
  // Toward the slice
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  always_ff @(posedge clk) begin
    if (rst_in) begin
      cmd_valid     <= 1'b0;
      rd_credit     <= 1'b0;
      fill_valid    <= 1'b0;
      pnl_strobe    <= 1'b0;
      out_cw_credit <= 1'b0;
    end else begin
      cmd_valid     <= cmd_valid_in;
      rd_credit     <= rd_credit_in;
      fill_valid    <= fill_valid_in;
      pnl_strobe    <= strobe_in;
      out_cw_credit <= cw_credit_in;
    end
  end

  // Payload loads every cycle, as at the slice's own pins. Command and
  // fill words are held inverted, because the flops have an inverting
  // output only. The hub's muxes then drive them without an inverter,
  // and they drive the slice pins without one.
  logic [CMD_WORD_BITS-1:0] cmd_data_n;
  logic [FILL_BITS-1:0]     fill_data_n;

  always_ff @(posedge clk) begin
    cmd_data_n  <= ~cmd_data_in;
    fill_part   <= fill_part_in;
    fill_data_n <= ~fill_data_in;
    fill_err    <= fill_err_in;
  end

  assign cmd_data  = ~cmd_data_n;
  assign fill_data = ~fill_data_n;

  // ----------------------------------------------------------------
  // From the slice
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_in) begin
      cmd_ready_out <= 1'b0;
      rd_valid_out  <= 1'b0;
      done_out      <= 1'b0;
      panel_out     <= 1'b0;
      add_out       <= '0;
    end else begin
      cmd_ready_out <= cmd_ready;
      rd_valid_out  <= rd_valid;
      done_out      <= stat_done;
      panel_out     <= stat_panel;
      add_out       <= pnl_add;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_out <= rd_addr;
  end

  // A strip's status and a panel's scatter cycles are held until the
  // next report, so the dispatcher reads them when it takes the event.
  always_ff @(posedge clk) begin
    if (stat_done) begin
      errors_out  <= stat_errors;
      noc_err_out <= stat_noc_err;
    end
    if (stat_panel) begin
      scatter_out <= stat_scatter;
    end
  end

  // ----------------------------------------------------------------
  // Scan chains
  // ----------------------------------------------------------------
  // Each chain through the slice passes a plain register on its way in
  // and out, so that the scan ports see a nearby register and not the
  // slice's pins across the die. The layout keeps these stages off the
  // top's own chains, and every chain through a slice is two flops longer.
  logic [SLICE_CHAINS-1:0] scan_in_stage;
  logic [SLICE_CHAINS-1:0] scan_out_stage;

  always_ff @(posedge clk) begin
    scan_in_stage  <= scan_in_port;
    scan_out_stage <= scan_out;
  end

  assign scan_in       = scan_in_stage;
  assign scan_out_port = scan_out_stage;

endmodule
