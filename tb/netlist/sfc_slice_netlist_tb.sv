// ------------------------------------------------------------------
// sfc_slice_netlist_tb.sv  Scan shift and four-state runs of the slice
// ------------------------------------------------------------------
module sfc_slice_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import four_state_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES  = 64;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic         clk;
  logic         rst;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [31:0]  cmd_data;
  logic         rd_valid;
  logic         rd_credit;
  logic [25:0]  rd_addr;
  logic         fill_valid;
  logic [1:0]   fill_part;
  logic [127:0] fill_data;
  logic         fill_err;
  logic         pnl_strobe;
  logic [6:0]   pnl_add;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_cw_valid;
  logic         out_cw_credit;
  logic [27:0]  out_cw_addr;
  logic [15:0]  out_cw_strb;
  logic         out_cw_last;
  logic         stat_busy;
  logic         stat_done;
  logic [15:0]  stat_errors;
  logic         stat_noc_err;
  logic         stat_panel;
  logic [7:0]   stat_scatter;
  logic         scan_en;
  logic [2:0]   scan_in;
  logic [2:0]   scan_out;

  sfc_slice dut (.*);

  scan_shift_check #(.CHAINS(3)) u_scan (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ----------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------
  // The shift clock runs at 100 MHz, the functional one at 1 GHz.
  realtime period;

  initial begin
    period = $test$plusargs("test=scan_shift") ? 10.0 : 1.0;
    clk = 1'b0;
    forever #(period / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------
  // Addresses, data, strobes and the status fields that go with
  // stat_done or stat_panel are left out, because they count only
  // with their valid.
  function automatic void check_outputs(int cycle);
    check_known("cmd_ready",    cmd_ready,    cycle);
    check_known("rd_valid",     rd_valid,     cycle);
    check_known("pnl_add",      pnl_add,      cycle);
    check_known("out_valid",    out_valid,    cycle);
    check_known("out_cw_valid", out_cw_valid, cycle);
    check_known("out_cw_last",  out_cw_last,  cycle);
    check_known("stat_busy",    stat_busy,    cycle);
    check_known("stat_done",    stat_done,    cycle);
    check_known("stat_panel",   stat_panel,   cycle);
  endfunction

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------
  initial begin
    string test;
    int    failures;

    rst           = 1'b1;
    cmd_valid     = 1'b0;
    cmd_data      = '0;
    rd_credit     = 1'b0;
    fill_valid    = 1'b0;
    fill_part     = '0;
    fill_data     = '0;
    fill_err      = 1'b0;
    pnl_strobe    = 1'b0;
    out_cw_credit = 1'b0;
    scan_en       = 1'b0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end

    case (test)
      "scan_shift": begin
        scan_en = 1'b1;
        u_scan.run(failures);
      end

      // From the unknown start, rst held for RESET_CYCLES edges, then
      // idle inputs. The check starts with the cycle of the release.
      "four_state": begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        check_outputs(0);
        rst = 1'b0;
        for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
          @(negedge clk);
          check_outputs(cycle);
        end
        failures = report("sfc_slice");
      end

      default: begin
        $error("no +test=scan_shift or +test=four_state given");
        failures = 1;
      end
    endcase

    if (failures == 0) begin
      $display("%s: PASS", test);
    end else begin
      $error("%s: FAIL, %0d misses", test, failures);
    end
    $finish;
  end

endmodule
