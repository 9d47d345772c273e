// ------------------------------------------------------------------
// sfc_noc_model.sv  NoC read port with in-order responses
// ------------------------------------------------------------------
module sfc_noc_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [25:0]  req_addr,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [511:0] rsp_data,
  output logic         rsp_err
);

  import sfc_model_pkg::*;
  import sfc_tb_pkg::*;

  typedef struct {
    bit [25:0] beat;
    int        issued;
    int        due;
  } request_t;

  request_t    pending [$];
  reset_edges  edges;
  int          last_due;
  bit          requested;
  bit          burst;
  bit          stray;
  bit          held;
  logic [25:0] held_addr;

  initial begin
    req_ready  = 1'b0;
    rsp_valid  = 1'b0;
    rsp_data   = '0;
    rsp_err    = 1'b0;
    edges      = new;
    last_due   = 0;
    requested  = 0;
    burst      = 0;
    stray      = 0;
    held       = 0;
  end

  function automatic logic [511:0] junk();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  always @(posedge clk) begin : router
    int n;
    bit taken;
    n     = port;
    taken = 0;

    // closed port, rsp_ready until the port's first request after a reset
    edges.step(rst_n);
    if (edges.since_rise == 0) begin
      requested = 0;
    end
    if (edges.closed(REQUEST_EDGE) && req_valid !== 1'b0) begin
      fail($sformatf("NoC port %0d req_valid is %b %s", n, req_valid, edges.phase()));
    end
    requested |= edges.since_rise > 0 && req_valid === 1'b1;
    if (edges.past_grace() && !requested && rsp_ready !== 1'b0) begin
      fail($sformatf("NoC port %0d rsp_ready is %b %s, before its first request, with rsp_valid %b", n, rsp_ready,
                     edges.phase(), rsp_valid));
    end

    if (edges.in_reset()) begin
      // in reset, responses in flight are lost
      pending.delete();
      burst = 0;
      held  = 0;
      stray     = noc_stray_response[n];
      rsp_valid <= noc_stray_response[n];
      rsp_data  <= junk();
      rsp_err   <= 1'b0;
      req_ready <= $urandom_range(0, 99) < noc_ready_percent[n];
    end else begin
      // request
      if (req_valid === 1'b1 && req_ready) begin
        request_t item;
        int latency;
        if (!read_expected(req_addr)) begin
          fail($sformatf("NoC port %0d read of beat %h, which no queued or running job reads", n, req_addr));
        end
        latency     = $urandom_range(noc_latency_min[n], noc_latency_max[n]);
        item.beat   = req_addr;
        item.issued = cycle;
        item.due    = cycle + latency;
        pending.push_back(item);
        noc_requests[n]++;
        if (pending.size() > 128) begin
          fail($sformatf("NoC port %0d has %0d requests outstanding", n, pending.size()));
        end
      end else if (req_valid !== 1'b0 && req_valid !== 1'b1) begin
        fail($sformatf("NoC port %0d req_valid is %b", n, req_valid));
      end
      if (held && (req_valid !== 1'b1 || req_addr !== held_addr)) begin
        fail($sformatf("NoC port %0d request withdrawn or changed before it was accepted", n));
      end
      held      = req_valid === 1'b1 && !req_ready;
      held_addr = req_addr;

      // response
      if (rsp_valid && !stray) begin
        if (rsp_ready === 1'b1) begin
          void'(pending.pop_front());
          taken = 1;
        end else if (rsp_ready !== 1'b0) begin
          fail($sformatf("NoC port %0d rsp_ready is %b", n, rsp_ready));
        end
      end

      if (stray && edges.since_rise < REQUEST_EDGE) begin
        rsp_valid <= 1'b1;
      end else if (rsp_valid && !stray && !taken) begin
        rsp_valid <= 1'b1;
      end else begin
        bit due;
        stray = 0;
        if (pending.size() == 0) begin
          burst = 0;
        end
        if (noc_burst_delay[n] > 0) begin
          due = pending.size() > 0 && (burst || cycle - pending[0].issued >= noc_burst_delay[n]);
        end else begin
          due = pending.size() > 0 && pending[0].due <= cycle && $urandom_range(0, 99) >= noc_gap_percent[n];
        end
        if (due) begin
          burst = 1;
          if (taken) begin
            noc_back_to_back[n]++;
          end
          rsp_valid <= 1'b1;
          if (noc_error_beats.exists(pending[0].beat) && noc_error_beats[pending[0].beat] > 0) begin
            noc_error_beats[pending[0].beat]--;
            rsp_err  <= 1'b1;
            rsp_data <= junk();
          end else begin
            rsp_err  <= 1'b0;
            rsp_data <= image.read_line(pending[0].beat);
          end
        end else begin
          rsp_valid <= 1'b0;
          rsp_err   <= 1'b0;
        end
      end

      req_ready <= $urandom_range(0, 99) < noc_ready_percent[n];
    end
  end

endmodule
