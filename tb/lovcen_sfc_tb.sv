// ------------------------------------------------------------------
// lovcen_sfc_tb.sv  Self-checking top-level testbench
// ------------------------------------------------------------------
module lovcen_sfc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sfc_model_pkg::*;
  import sfc_tb_pkg::*;
  import sfc_tb_runs_pkg::*;

  // ------------------------------------------------------------------
  // Ports of the converter
  // ------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         scan_en;
  logic         test_mode;

  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic         noc0_req_valid;
  logic         noc0_req_ready;
  logic [25:0]  noc0_req_addr;
  logic         noc0_rsp_valid;
  logic         noc0_rsp_ready;
  logic [511:0] noc0_rsp_data;
  logic         noc0_rsp_err;
  logic         noc1_req_valid;
  logic         noc1_req_ready;
  logic [25:0]  noc1_req_addr;
  logic         noc1_rsp_valid;
  logic         noc1_rsp_ready;
  logic [511:0] noc1_rsp_data;
  logic         noc1_rsp_err;

  logic         tile0_req_valid;
  logic         tile0_req_ready;
  logic         tile0_valid;
  logic [511:0] tile0_data;
  logic         tile0_last;
  logic [15:0]  tile0_tag;
  logic         tile0_credit;
  logic         tile1_req_valid;
  logic         tile1_req_ready;
  logic         tile1_valid;
  logic [511:0] tile1_data;
  logic         tile1_last;
  logic [15:0]  tile1_tag;
  logic         tile1_credit;
  logic         tile2_req_valid;
  logic         tile2_req_ready;
  logic         tile2_valid;
  logic [511:0] tile2_data;
  logic         tile2_last;
  logic [15:0]  tile2_tag;
  logic         tile2_credit;
  logic         tile3_req_valid;
  logic         tile3_req_ready;
  logic         tile3_valid;
  logic [511:0] tile3_data;
  logic         tile3_last;
  logic [15:0]  tile3_tag;
  logic         tile3_credit;

  logic         cwr_valid;
  logic         cwr_ready;
  logic [25:0]  cwr_addr;
  logic [511:0] cwr_data;
  logic [63:0]  cwr_strb;
  logic         cwr_last;
  logic         cwr_rsp_valid;
  logic         cwr_rsp_err;

  // The port models drive on the clock edge. Their outputs reach the
  // converter a drive delay later (below), as from registers outside it.
  logic noc0_req_ready_in;
  logic noc0_rsp_valid_in;
  logic [511:0] noc0_rsp_data_in;
  logic noc0_rsp_err_in;
  logic noc1_req_ready_in;
  logic noc1_rsp_valid_in;
  logic [511:0] noc1_rsp_data_in;
  logic noc1_rsp_err_in;
  logic tile0_req_valid_in;
  logic tile0_credit_in;
  logic tile1_req_valid_in;
  logic tile1_credit_in;
  logic tile2_req_valid_in;
  logic tile2_credit_in;
  logic tile3_req_valid_in;
  logic tile3_credit_in;
  logic cwr_ready_in;
  logic cwr_rsp_valid_in;
  logic cwr_rsp_err_in;

  // Scan chains are tested elsewhere, so scan_in is held at zero.
  lovcen_sfc dut (
    .scan_in  ('0),
    .scan_out (),
    .noc0_req_ready  (noc0_req_ready_in),
    .noc0_rsp_valid  (noc0_rsp_valid_in),
    .noc0_rsp_data   (noc0_rsp_data_in),
    .noc0_rsp_err    (noc0_rsp_err_in),
    .noc1_req_ready  (noc1_req_ready_in),
    .noc1_rsp_valid  (noc1_rsp_valid_in),
    .noc1_rsp_data   (noc1_rsp_data_in),
    .noc1_rsp_err    (noc1_rsp_err_in),
    .tile0_req_valid (tile0_req_valid_in),
    .tile0_credit    (tile0_credit_in),
    .tile1_req_valid (tile1_req_valid_in),
    .tile1_credit    (tile1_credit_in),
    .tile2_req_valid (tile2_req_valid_in),
    .tile2_credit    (tile2_credit_in),
    .tile3_req_valid (tile3_req_valid_in),
    .tile3_credit    (tile3_credit_in),
    .cwr_ready       (cwr_ready_in),
    .cwr_rsp_valid   (cwr_rsp_valid_in),
    .cwr_rsp_err     (cwr_rsp_err_in),
    .*
  );

  // ------------------------------------------------------------------
  // Port models
  // ------------------------------------------------------------------
  sfc_noc_model u_noc0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (1'b0),
    .req_valid (noc0_req_valid),
    .req_ready (noc0_req_ready),
    .req_addr  (noc0_req_addr),
    .rsp_valid (noc0_rsp_valid),
    .rsp_ready (noc0_rsp_ready),
    .rsp_data  (noc0_rsp_data),
    .rsp_err   (noc0_rsp_err)
  );

  sfc_noc_model u_noc1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (1'b1),
    .req_valid (noc1_req_valid),
    .req_ready (noc1_req_ready),
    .req_addr  (noc1_req_addr),
    .rsp_valid (noc1_rsp_valid),
    .rsp_ready (noc1_rsp_ready),
    .rsp_data  (noc1_rsp_data),
    .rsp_err   (noc1_rsp_err)
  );

  sfc_tile_engine u_engine0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (2'd0),
    .req_valid (tile0_req_valid),
    .req_ready (tile0_req_ready),
    .valid     (tile0_valid),
    .data      (tile0_data),
    .last      (tile0_last),
    .tag       (tile0_tag),
    .credit    (tile0_credit)
  );

  sfc_tile_engine u_engine1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (2'd1),
    .req_valid (tile1_req_valid),
    .req_ready (tile1_req_ready),
    .valid     (tile1_valid),
    .data      (tile1_data),
    .last      (tile1_last),
    .tag       (tile1_tag),
    .credit    (tile1_credit)
  );

  sfc_tile_engine u_engine2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (2'd2),
    .req_valid (tile2_req_valid),
    .req_ready (tile2_req_ready),
    .valid     (tile2_valid),
    .data      (tile2_data),
    .last      (tile2_last),
    .tag       (tile2_tag),
    .credit    (tile2_credit)
  );

  sfc_tile_engine u_engine3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .port      (2'd3),
    .req_valid (tile3_req_valid),
    .req_ready (tile3_req_ready),
    .valid     (tile3_valid),
    .data      (tile3_data),
    .last      (tile3_last),
    .tag       (tile3_tag),
    .credit    (tile3_credit)
  );

  sfc_cwr_memory u_cwr (
    .clk           (clk),
    .rst_n         (rst_n),
    .cwr_valid     (cwr_valid),
    .cwr_ready     (cwr_ready),
    .cwr_addr      (cwr_addr),
    .cwr_data      (cwr_data),
    .cwr_strb      (cwr_strb),
    .cwr_last      (cwr_last),
    .cwr_rsp_valid (cwr_rsp_valid),
    .cwr_rsp_err   (cwr_rsp_err)
  );

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  initial begin
    clock_period = 1.0;
    void'($value$plusargs("period_ns=%f", clock_period));
    clk = 1'b0;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  // hclk starts out of phase, since the clocks are asynchronous. A run
  // may change its period, or place its next rising edge, which then
  // comes after a longer low phase.
  initial begin
    longint low_ps;
    hclk_period_ps = hclk_given_ps();
    hclk = 1'b0;
    #0.37;
    forever begin
      low_ps = hclk_period_ps - hclk_period_ps / 2;
      if (hclk_rise_ps != 0) begin
        if (hclk_rise_ps - now_ps() < low_ps) begin
          fail($sformatf("hclk rise placed at %0d ps, inside the low phase that starts at %0d ps",
                         hclk_rise_ps, now_ps()));
        end else begin
          low_ps = hclk_rise_ps - now_ps();
        end
        hclk_rise_ps = 0;
      end
      #(low_ps / 1000.0);
      hclk = 1'b1;
      #((hclk_period_ps / 2) / 1000.0);
      hclk = 1'b0;
    end
  end

  longint clk_rise_ps = 0;

  always @(posedge clk) begin
    clk_rise_ps = now_ps();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  assign rst_n     = core_reset_n;
  assign test_mode = tester_mode;

  always @(posedge hclk) begin
    irq_level    <= irq;
    ahb_in_reset <= !hresetn;
  end

  initial begin
    scan_en = 1'b0;
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------
  // Another slave on the bus can stretch a data phase, and the converter
  // then sees hready low with its own address phase waiting.
  logic other_phase;
  logic other_ready;

  assign hready = other_phase ? other_ready : hreadyout;

  // The master drives just after each rising edge of hclk and samples at
  // the falling edge, so that no input changes at an edge that the
  // converter samples.
  localparam real DRIVE_DELAY = 0.2;

  // A run without delays on a netlist whose registers sit behind clock
  // buffers let those registers take what a port model drove on the
  // same edge, a race that the RTL and a real input do not have. With
  // the drive delay every register takes such an input at the next
  // edge, as the RTL does.
  assign #(DRIVE_DELAY) noc0_req_ready_in = noc0_req_ready;
  assign #(DRIVE_DELAY) noc0_rsp_valid_in = noc0_rsp_valid;
  assign #(DRIVE_DELAY) noc0_rsp_data_in = noc0_rsp_data;
  assign #(DRIVE_DELAY) noc0_rsp_err_in = noc0_rsp_err;
  assign #(DRIVE_DELAY) noc1_req_ready_in = noc1_req_ready;
  assign #(DRIVE_DELAY) noc1_rsp_valid_in = noc1_rsp_valid;
  assign #(DRIVE_DELAY) noc1_rsp_data_in = noc1_rsp_data;
  assign #(DRIVE_DELAY) noc1_rsp_err_in = noc1_rsp_err;
  assign #(DRIVE_DELAY) tile0_req_valid_in = tile0_req_valid;
  assign #(DRIVE_DELAY) tile0_credit_in = tile0_credit;
  assign #(DRIVE_DELAY) tile1_req_valid_in = tile1_req_valid;
  assign #(DRIVE_DELAY) tile1_credit_in = tile1_credit;
  assign #(DRIVE_DELAY) tile2_req_valid_in = tile2_req_valid;
  assign #(DRIVE_DELAY) tile2_credit_in = tile2_credit;
  assign #(DRIVE_DELAY) tile3_req_valid_in = tile3_req_valid;
  assign #(DRIVE_DELAY) tile3_credit_in = tile3_credit;
  assign #(DRIVE_DELAY) cwr_ready_in = cwr_ready;
  assign #(DRIVE_DELAY) cwr_rsp_valid_in = cwr_rsp_valid;
  assign #(DRIVE_DELAY) cwr_rsp_err_in = cwr_rsp_err;

  logic        seen_ready;
  logic        seen_resp;
  logic [31:0] seen_rdata;

  task automatic next_edge();
    @(negedge hclk);
    seen_ready = hready;
    seen_resp  = hresp;
    seen_rdata = hrdata;
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Data phase with the converter's response rules checked: OKAY without
  // wait states, ERROR in two cycles. A credit depth write has one wait
  // state ahead of either response, because its response depends on the
  // value written.
  task automatic data_phase(bit [31:0] address, bit write, output bit [31:0] rdata, output bit error);
    int waits;
    int lead;
    lead  = (write && address >= REG_CREDIT_DEPTH0 && address <= REG_CREDIT_DEPTH0 + 32'hC) ? 1 : 0;
    waits = 0;
    forever begin
      next_edge();
      if (seen_ready === 1'b1) begin
        break;
      end
      if (seen_resp !== 1'b1 && waits >= lead) begin
        fail($sformatf("AHB wait state without ERROR at %h", address));
      end
      if (seen_resp === 1'b1 && waits < lead) begin
        fail($sformatf("AHB ERROR before the credit depth wait state at %h", address));
      end
      waits++;
      if (waits > 4) begin
        fail($sformatf("AHB data phase at %h does not end", address));
        break;
      end
    end
    rdata = seen_rdata;
    error = seen_resp;
    if (seen_resp !== 1'b0 && seen_resp !== 1'b1) begin
      fail($sformatf("AHB hresp unknown at %h", address));
    end
    if (waits == lead && seen_resp === 1'b1) begin
      fail($sformatf("AHB ERROR response in one cycle at %h", address));
    end
    if (waits != lead && seen_resp !== 1'b1) begin
      fail($sformatf("AHB OKAY response after %0d wait states at %h", waits, address));
    end
  endtask

  // An AHB reset, with the first transfer placed in the cycle in which
  // hresetn rises and a second transfer behind it. A write of CTRL is
  // read back, and a read of ID is followed by a doorbell, which the
  // unwritten credit depths refuse.
  task automatic reset_and_access(bit write_first);
    bit [31:0] rdata;
    bit error;

    next_edge();
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = 2'b00;
    repeat (5) next_edge();

    hresetn = 1'b1;
    hsel    = 1'b1;
    htrans  = 2'b10;
    hsize   = 3'd2;
    haddr   = write_first ? REG_CTRL : REG_ID;
    hwrite  = write_first;
    next_edge();
    if (seen_ready !== 1'b1) begin
      fail("hready low in the first cycle after hresetn rose");
    end

    hwdata = 32'h3;
    haddr  = write_first ? REG_CTRL : REG_DOORBELL;
    hwrite = !write_first;
    next_edge();
    if (seen_ready !== 1'b1 || seen_resp !== 1'b0) begin
      fail($sformatf("first transfer after hresetn ended with hready %b hresp %b", seen_ready, seen_resp));
    end
    if (!write_first && seen_rdata !== ID_VALUE) begin
      fail($sformatf("ID read in the first cycle after hresetn gave %h", seen_rdata));
    end

    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_first ? 32'h0 : 32'h1;
    data_phase(write_first ? REG_CTRL : REG_DOORBELL, 1'b1, rdata, error);
    if (write_first && (error || rdata !== 32'h3)) begin
      fail($sformatf("CTRL read behind the first write after hresetn gave %h", rdata));
    end
    if (!write_first && !error) begin
      fail("doorbell in the second cycle after hresetn got OKAY");
    end
    hwdata = 32'h0;
  endtask

  // The next rising hclk edge goes phase_ps after a rising clk edge, and
  // at least a period after the edge just passed.
  task automatic place_hclk_rise(int phase_ps);
    longint target;
    target = clk_rise_ps + phase_ps;
    while (target < now_ps() - longint'(DRIVE_DELAY * 1000.0) + hclk_period_ps) begin
      target += clock_ps();
    end
    hclk_rise_ps = target;
  endtask

  task automatic reset_pulse(int low_edges, int phase_ps);
    next_edge();
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = 2'b00;
    if (phase_ps >= 0) begin
      place_hclk_rise(phase_ps);
    end
    repeat (low_edges) next_edge();
    hresetn = 1'b1;
  endtask

  // With a stall, a transfer to another slave goes first and holds hready
  // low while the converter's address phase waits.
  initial begin : ahb_master
    ahb_request_t request;
    bit [31:0] rdata;
    bit error;
    int waits;

    hresetn     = 1'b0;
    hsel        = 1'b0;
    haddr       = '0;
    htrans      = 2'b00;
    hwrite      = 1'b0;
    hsize       = 3'd2;
    hburst      = 3'd0;
    hprot       = 4'b0011;
    hwdata      = '0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    repeat (8) next_edge();
    hresetn = 1'b1;

    forever begin
      while (ahb_requests.size() == 0) begin
        next_edge();
      end
      request = ahb_requests.pop_front();
      rdata   = '0;
      error   = 1'b0;

      if (request.kind == AHB_RESET_PULSE) begin
        reset_pulse(request.low_edges, request.phase_ps);
      end else if (request.kind != AHB_TRANSFER) begin
        reset_and_access(request.kind == AHB_RESET_WRITE);
      end else begin
        if (request.stall > 0) begin
          hsel   = 1'b0;
          haddr  = 32'h0000_0800;
          htrans = 2'b10;
          hwrite = 1'b1;
          hsize  = 3'd2;
          waits = 0;
          do begin
            next_edge();
            waits++;
          end while (seen_ready !== 1'b1 && waits < 16);
          other_phase = 1'b1;
          other_ready = 1'b0;
          hwdata      = 32'hDEAD_BEEF;
        end

        hsel   = 1'b1;
        haddr  = request.address;
        htrans = 2'b10;
        hwrite = request.write;
        hsize  = request.size;
        if (request.stall > 0) begin
          repeat (request.stall) begin
            next_edge();
          end
          other_ready = 1'b1;
        end
        waits = 0;
        do begin
          next_edge();
          waits++;
        end while (seen_ready !== 1'b1 && waits < 16 + request.stall);
        if (seen_ready !== 1'b1) begin
          fail($sformatf("hready low for %0d cycles in the address phase at %h", waits, request.address));
        end
        other_phase = 1'b0;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = request.write ? request.wdata : 32'h0;
        data_phase(request.address, request.write, rdata, error);
      end

      ahb_result_data[ahb_served]  = rdata;
      ahb_result_error[ahb_served] = error;
      ahb_served++;
    end
  end

  // ------------------------------------------------------------------
  // Probe of the descriptor queue
  // ------------------------------------------------------------------
  // The testbench's only look inside the converter. It is built with the
  // macro SFC_TB_PROBE alone, because sign-off refuses a testbench that
  // reaches inside the design. A take is a clk edge with desc_pop high
  // and a non-zero desc_level, at which the queue's read pointer moves.
`ifdef SFC_TB_PROBE
  initial begin
    desc_probed = 1;
  end

  always @(posedge clk) begin
    if (dut.desc_pop === 1'b1 && dut.desc_level != 3'd0) begin
      desc_takes++;
    end
  end
`endif

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------
  sfc_runs runs;

  always @(posedge clk) begin
    if (cycle > 100000) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  initial begin
    int seed;

    image = new;
    runs  = new;
    defaults();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "csr";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + test_name.len()));

    fork
      runs.monitor_loop();
    join_none
    runs.run(test_name);
    finish_run();
  end

endmodule
