// ------------------------------------------------------------------
// sfc_tile_engine.sv  Engine model behind one tile port
// ------------------------------------------------------------------
module sfc_tile_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   port,
  output logic         req_valid,
  input  logic         req_ready,
  input  logic         valid,
  input  logic [511:0] data,
  input  logic         last,
  input  logic [15:0]  tag,
  output logic         credit
);

  import sfc_model_pkg::*;
  import sfc_tb_pkg::*;

  int         beat;
  reset_edges edges;
  int         gap;
  int         credit_due [$];
  int         last_due;
  bit         closed;
  bit         open_seen;

  initial begin
    req_valid  = 1'b0;
    credit     = 1'b0;
    beat       = 0;
    edges      = new;
    gap        = 0;
    last_due   = 0;
    open_seen  = 0;
  end

  // ------------------------------------------------------------------
  // Beat check against the model
  // ------------------------------------------------------------------
  function automatic void take_beat(int k);
    band_ref_t head;
    tb_job job;
    logic [511:0] expected;
    logic [511:0] mask;
    int pair;

    tile_beats[k]++;

    // An optional job that never started was dropped from the descriptor
    // queue by an AHB reset, so its bands are skipped.
    if (beat == 0) begin
      while (band_queue[k].size() > 0) begin
        head = band_queue[k][0];
        job  = jobs[head.job];
        if (!job.optional || job.started || tag === beat_tag(job, head.band_sequence)) begin
          break;
        end
        job.skipped = 1;
        while (band_queue[k].size() > 0 && band_queue[k][0].job == head.job) begin
          void'(band_queue[k].pop_front());
        end
      end
    end

    if (band_queue[k].size() == 0) begin
      fail($sformatf("tile port %0d beat with tag %h, but no band is expected", k, tag));
      return;
    end

    head = band_queue[k][0];
    job  = jobs[head.job];
    if (beat == 0) begin
      job.started = 1;
      band_start_cycle[k].push_back(cycle);
      tile_bands_started[k]++;
    end

    expected = beat_data(job, head.band_sequence, beat);
    mask     = '1;
    pair     = head.band_sequence / job.bands;
    if (job.strip_unchecked[2 * pair]) begin
      mask[255:0] = '0;
    end
    if (2 * pair + 1 < job.strips && job.strip_unchecked[2 * pair + 1]) begin
      mask[511:256] = '0;
    end

    if (tag !== beat_tag(job, head.band_sequence)) begin
      fail($sformatf("tile port %0d job %0d band %0d beat %0d tag %h, expected %h",
                     k, job.number, head.band_sequence, beat, tag, beat_tag(job, head.band_sequence)));
    end
    if (last !== beat_last(beat)) begin
      fail($sformatf("tile port %0d job %0d band %0d beat %0d last %b", k, job.number, head.band_sequence, beat, last));
    end
    if ((data & mask) !== (expected & mask)) begin
      for (int e = 0; e < 32; e++) begin
        if ((data[16*e +: 16] & mask[16*e +: 16]) !== (expected[16*e +: 16] & mask[16*e +: 16])) begin
          fail($sformatf("tile port %0d job %0d band %0d beat %0d (row %0d tile %0d) strip %0d element %0d is %h, expected %h",
                         k, job.number, head.band_sequence, beat, beat / 4, beat % 4,
                         2 * pair + e / 16, e % 16, data[16*e +: 16], expected[16*e +: 16]));
          break;
        end
      end
    end

    job.beats_received++;
    beat_log.push_back(cycle);
    beat++;
    if (beat == BAND_BEATS) begin
      void'(band_queue[k].pop_front());
      band_end_cycle[k].push_back(cycle);
      tile_bands_done[k]++;
      beat = 0;
    end

    tile_occupancy[k]++;
    if (tile_occupancy[k] > tile_peak_occupancy[k]) begin
      tile_peak_occupancy[k] = tile_occupancy[k];
    end
    if (tile_occupancy[k] > tile_depth[k]) begin
      fail($sformatf("tile port %0d sent a beat at zero credits (buffer %0d of %0d)", k, tile_occupancy[k], tile_depth[k]));
    end
  endfunction

  // ------------------------------------------------------------------
  // Engine, one cycle
  // ------------------------------------------------------------------
  always @(posedge clk) begin : engine
    int k;
    bit want;
    k = port;

    // closed port, and a request held from the reset taken at its first edge
    edges.step(rst_n);
    closed = edges.closed(REQUEST_EDGE);
    if (closed && valid !== 1'b0) begin
      fail($sformatf("tile port %0d valid is %b %s", k, valid, edges.phase()));
    end
    if (closed && req_ready !== 1'b0) begin
      fail($sformatf("tile port %0d req_ready is %b %s, with req_valid %b", k, req_ready, edges.phase(), req_valid));
    end
    if (edges.since_rise == 0 || !edges.past_grace()) begin
      open_seen = 0;
    end else if (!open_seen && req_ready === 1'b1) begin
      open_seen = 1;
      if (core_released) begin
        $display("INFO tile port %0d req_ready first high at edge %0d after rst_n rose", k, edges.since_rise);
      end
    end
    if (core_released && edges.since_rise == REQUEST_EDGE && req_valid && tile_request_in_reset[k] &&
        req_ready !== 1'b1) begin
      fail($sformatf("tile port %0d request held through the core reset not taken at edge %0d after rst_n rose",
                     k, edges.since_rise));
    end

    if (edges.in_reset()) begin
      // in reset
      beat = 0;
      gap  = 0;
      credit_due.delete();
      tile_occupancy[k] = 0;
      credit <= 1'b0;
      req_valid <= tile_request_in_reset[k];
    end else begin
      // request handshake
      if (req_valid && req_ready === 1'b1) begin
        tile_requests[k]++;
        request_cycle[k].push_back(cycle);
        if (tile_requests[k] - tile_bands_started[k] > 4) begin
          fail($sformatf("tile port %0d holds %0d requests, more than four", k, tile_requests[k] - tile_bands_started[k]));
        end
        if (tile_manual[k]) begin
          tile_manual_pending[k]--;
        end
        gap = tile_request_gap_max[k] > 0 ? $urandom_range(0, tile_request_gap_max[k]) : 0;
      end else if (req_valid && req_ready !== 1'b0) begin
        fail($sformatf("tile port %0d req_ready is %b", k, req_ready));
      end

      // beats
      if (valid === 1'b1) begin
        take_beat(k);
      end else if (valid !== 1'b0) begin
        fail($sformatf("tile port %0d valid is %b", k, valid));
      end

      // engine drains its buffer and returns credits
      if (tile_occupancy[k] > 0 && !tile_hold[k] && $urandom_range(0, 99) < tile_drain_percent[k]) begin
        int due;
        tile_occupancy[k]--;
        due = cycle + $urandom_range(1, tile_credit_delay_max[k]);
        last_due = due > last_due ? due : last_due + 1;
        credit_due.push_back(last_due);
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit <= 1'b1;
      end else begin
        credit <= 1'b0;
      end

      // next request, held until taken
      if (req_valid && req_ready !== 1'b1) begin
        req_valid <= 1'b1;
      end else begin
        if (gap > 0) begin
          gap--;
        end
        if (tile_manual[k]) begin
          want = tile_manual_pending[k] > 0;
        end else begin
          want = tile_requests[k] < tile_bands_allowed[k] &&
                 tile_requests[k] - tile_bands_done[k] < tile_request_ahead[k];
        end
        req_valid <= want && gap == 0;
      end
    end
  end

endmodule
