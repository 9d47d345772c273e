// ------------------------------------------------------------------
// lovcen_sfc_netlist_tb.sv  Scan shift and four-state runs of the top
// ------------------------------------------------------------------
module lovcen_sfc_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import four_state_pkg::*;

  localparam int HRESET_CYCLES = 8;
  localparam int RESET_CYCLES  = 32;
  localparam int IDLE_CYCLES   = 128;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic          clk;
  logic          rst_n;
  logic          hclk;
  logic          hresetn;
  logic          scan_en;
  logic          test_mode;
  logic [30:0]   scan_in;
  logic [30:0]   scan_out;

  logic          hsel;
  logic [31:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [2:0]    hburst;
  logic [3:0]    hprot;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   hrdata;
  logic          irq;

  logic          noc0_req_valid;
  logic          noc0_req_ready;
  logic [25:0]   noc0_req_addr;
  logic          noc0_rsp_valid;
  logic          noc0_rsp_ready;
  logic [511:0]  noc0_rsp_data;
  logic          noc0_rsp_err;

  logic          noc1_req_valid;
  logic          noc1_req_ready;
  logic [25:0]   noc1_req_addr;
  logic          noc1_rsp_valid;
  logic          noc1_rsp_ready;
  logic [511:0]  noc1_rsp_data;
  logic          noc1_rsp_err;

  logic          tile0_req_valid;
  logic          tile0_req_ready;
  logic          tile0_valid;
  logic [511:0]  tile0_data;
  logic          tile0_last;
  logic [15:0]   tile0_tag;
  logic          tile0_credit;

  logic          tile1_req_valid;
  logic          tile1_req_ready;
  logic          tile1_valid;
  logic [511:0]  tile1_data;
  logic          tile1_last;
  logic [15:0]   tile1_tag;
  logic          tile1_credit;

  logic          tile2_req_valid;
  logic          tile2_req_ready;
  logic          tile2_valid;
  logic [511:0]  tile2_data;
  logic          tile2_last;
  logic [15:0]   tile2_tag;
  logic          tile2_credit;

  logic          tile3_req_valid;
  logic          tile3_req_ready;
  logic          tile3_valid;
  logic [511:0]  tile3_data;
  logic          tile3_last;
  logic [15:0]   tile3_tag;
  logic          tile3_credit;

  logic          cwr_valid;
  logic          cwr_ready;
  logic [25:0]   cwr_addr;
  logic [511:0]  cwr_data;
  logic [63:0]   cwr_strb;
  logic          cwr_last;
  logic          cwr_rsp_valid;
  logic          cwr_rsp_err;

  lovcen_sfc dut (.*);

  scan_shift_check #(.CHAINS(31)) u_scan (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // Both clocks shift together at 100 MHz. In function hclk runs at
  // 400 MHz, out of phase with clk.
  initial begin
    realtime half_period;

    half_period = $test$plusargs("test=scan_shift") ? 5.0 : 0.5;
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    if ($test$plusargs("test=scan_shift")) begin
      forever #5.0 hclk = ~hclk;
    end
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ----------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------
  // Read data, addresses, tile data and tags, write data and strobes
  // are left out, because they count only with their valid.
  function automatic void check_clk_outputs(int cycle);
    check_known("noc0_req_valid",  noc0_req_valid,  cycle);
    check_known("noc0_rsp_ready",  noc0_rsp_ready,  cycle);
    check_known("noc1_req_valid",  noc1_req_valid,  cycle);
    check_known("noc1_rsp_ready",  noc1_rsp_ready,  cycle);
    check_known("tile0_req_ready", tile0_req_ready, cycle);
    check_known("tile0_valid",     tile0_valid,     cycle);
    check_known("tile0_last",      tile0_last,      cycle);
    check_known("tile1_req_ready", tile1_req_ready, cycle);
    check_known("tile1_valid",     tile1_valid,     cycle);
    check_known("tile1_last",      tile1_last,      cycle);
    check_known("tile2_req_ready", tile2_req_ready, cycle);
    check_known("tile2_valid",     tile2_valid,     cycle);
    check_known("tile2_last",      tile2_last,      cycle);
    check_known("tile3_req_ready", tile3_req_ready, cycle);
    check_known("tile3_valid",     tile3_valid,     cycle);
    check_known("tile3_last",      tile3_last,      cycle);
    check_known("cwr_valid",       cwr_valid,       cycle);
    check_known("cwr_last",        cwr_last,        cycle);
  endfunction

  function automatic void check_hclk_outputs(int cycle);
    check_known("hreadyout", hreadyout, cycle);
    check_known("hresp",     hresp,     cycle);
    check_known("irq",       irq,       cycle);
  endfunction

  // ----------------------------------------------------------------
  // Idle inputs
  // ----------------------------------------------------------------
  initial begin
    rst_n           = 1'b0;
    hresetn         = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = 2'b00;
    hwrite          = 1'b0;
    hsize           = 3'd2;
    hburst          = '0;
    hprot           = '0;
    hwdata          = '0;
    hready          = 1'b1;
    noc0_req_ready  = 1'b1;
    noc0_rsp_valid  = 1'b0;
    noc0_rsp_data   = '0;
    noc0_rsp_err    = 1'b0;
    noc1_req_ready  = 1'b1;
    noc1_rsp_valid  = 1'b0;
    noc1_rsp_data   = '0;
    noc1_rsp_err    = 1'b0;
    tile0_req_valid = 1'b0;
    tile0_credit    = 1'b0;
    tile1_req_valid = 1'b0;
    tile1_credit    = 1'b0;
    tile2_req_valid = 1'b0;
    tile2_credit    = 1'b0;
    tile3_req_valid = 1'b0;
    tile3_credit    = 1'b0;
    cwr_ready       = 1'b1;
    cwr_rsp_valid   = 1'b0;
    cwr_rsp_err     = 1'b0;
  end

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------
  initial begin
    string test;
    int    failures;

    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end

    case (test)
      // Shift mode holds both resets inactive, and test_mode takes the
      // core reset past its synchronizer.
      "scan_shift": begin
        rst_n     = 1'b1;
        hresetn   = 1'b1;
        scan_en   = 1'b1;
        test_mode = 1'b1;
        u_scan.run(failures);
      end

      // Both resets low from the unknown start. hresetn rises after an
      // hclk edge, rst_n between clk edges later, and the outputs of
      // each domain are checked from its own release on.
      "four_state": begin
        fork
          begin
            repeat (HRESET_CYCLES) @(posedge hclk);
            @(negedge hclk);
            hresetn = 1'b1;
            for (int cycle = 0; cycle < (RESET_CYCLES + IDLE_CYCLES) * 2 / 5; cycle++) begin
              check_hclk_outputs(cycle);
              @(negedge hclk);
            end
          end
          begin
            repeat (RESET_CYCLES) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            for (int cycle = 0; cycle <= IDLE_CYCLES; cycle++) begin
              check_clk_outputs(cycle);
              @(negedge clk);
            end
          end
        join
        failures = report("lovcen_sfc");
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
