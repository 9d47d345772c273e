// ------------------------------------------------------------------
// sfc_concentrator.sv  Tile port and compressed words of a slice pair
// ------------------------------------------------------------------
module sfc_concentrator
  import sfc_pkg::*;
  import sfc_top_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     tile_req_valid,
  output logic                     tile_req_ready,
  output logic                     tile_valid,
  output logic [BEAT_BITS-1:0]     tile_data,
  output logic                     tile_last,
  output logic [15:0]              tile_tag,
  input  logic                     tile_credit,

  input  logic                     job_start,
  input  logic [3:0]               job_id,
  input  logic [11:0]              job_bands,
  input  logic [9:0]               job_strips,
  output logic                     job_done,
  input  logic                     depth_write,
  input  logic [7:0]               depth_value,
  input  logic [1:0]               tag_push,
  input  logic [SLOT_BITS-1:0]     tag_slot,

  output logic [1:0]               pnl_strobe,
  input  logic [1:0][6:0]          pnl_add,
  input  logic [1:0]               out_valid,
  input  logic [1:0][ROW_BITS-1:0] out_data,
  input  logic [1:0]               out_cw_valid,
  output logic [1:0]               out_cw_credit,
  input  logic [1:0][27:0]         out_cw_addr,
  input  logic [1:0][15:0]         out_cw_strb,
  input  logic [1:0]               out_cw_last,

  output logic                     link_request,
  input  logic                     link_grant,
  output logic                     link_valid,
  output cw_link_t                 link_word
);

  // Stage 0 is the strobe register and stage 1, in the slice links,
  // drives the slice pins, so the row is on out_data while the strobe is
  // in stage CAPTURE.
  localparam int PIN_STAGE = 1;
  localparam int CAPTURE   = PIN_STAGE + OUT_LATENCY;

  typedef struct packed {
    logic high;
    logic last;
    logic job_end;
  } beat_info_t;

  // ----------------------------------------------------------------
  // Job and depth input register
  // ----------------------------------------------------------------
  // The dispatcher stands in the hub, up to 440 um away, so its job and
  // depth words are registered here before any arithmetic. Both arrive
  // one cycle later, in their order.
  logic        start;
  logic [3:0]  start_id;
  logic [11:0] start_bands;
  logic [9:0]  start_strips;
  logic        depth_arrived;
  logic [7:0]  depth_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      start         <= 1'b0;
      depth_arrived <= 1'b0;
    end else begin
      start         <= job_start;
      depth_arrived <= depth_write;
    end
  end

  always_ff @(posedge clk) begin
    start_id     <= job_id;
    start_bands  <= job_bands;
    start_strips <= job_strips;
    depth_word   <= depth_value;
  end

  // ----------------------------------------------------------------
  // Tile requests and credits
  // ----------------------------------------------------------------
  logic              strobe;
  logic              band_end;
  logic              request_taken;
  logic [2:0]        held;
  logic [2:0]        next_held;
  logic              credit_return;
  logic signed [9:0] credit;
  logic [7:0]        depth;
  logic [7:0]        depth_pending;
  logic signed [8:0] depth_delta;
  logic              depth_change;
  logic              depth_apply;
  logic              credit_open;
  logic [5:0]        beat;

  // tile_req_valid arrives late and only selects the next count.
  assign request_taken = tile_req_valid && tile_req_ready;
  assign next_held     = request_taken ? held + 3'(!band_end) : held - 3'(band_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      held           <= '0;
      tile_req_ready <= 1'b0;
      credit_return  <= 1'b0;
    end else begin
      held           <= next_held;
      tile_req_ready <= next_held != 3'd4;
      credit_return  <= tile_credit;
    end
  end

  // A new depth waits for the gap between bands. The count then moves by
  // the change in depth, which is found when the depth arrives, and may
  // stay below zero until beats come back.
  assign depth_apply = depth_change && beat == '0;
  assign credit_open = credit > 10'sd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      depth         <= CREDIT_DEPTH_RESET;
      depth_pending <= CREDIT_DEPTH_RESET;
      depth_change  <= 1'b0;
      credit        <= 10'(CREDIT_DEPTH_RESET);
    end else begin
      if (depth_arrived) begin
        depth_pending <= depth_word;
        depth_change  <= 1'b1;
      end else if (depth_apply) begin
        depth_change <= 1'b0;
      end

      if (depth_apply) begin
        depth  <= depth_pending;
        credit <= credit + 10'(depth_delta) + 10'(credit_return);
      end else if (strobe && !credit_return) begin
        credit <= credit - 10'sd1;
      end else if (credit_return && !strobe && credit != 10'(depth)) begin
        credit <= credit + 10'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (depth_arrived) begin
      depth_delta <= 9'(depth_word) - 9'(depth_apply ? depth_pending : depth);
    end
  end

  // ----------------------------------------------------------------
  // Rows ready in each slice
  // ----------------------------------------------------------------
  // pnl_add comes from the slice links' registers. The strobe is late,
  // so both counts are prepared and it only selects.
  logic [1:0][7:0] rows;
  logic [1:0][7:0] rows_kept;
  logic [1:0][7:0] rows_sent;
  logic [1:0]      slice_strobe;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      rows_kept[side] = rows[side] + 8'(pnl_add[side]);
      rows_sent[side] = rows_kept[side] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        rows[side] <= slice_strobe[side] ? rows_sent[side] : rows_kept[side];
      end
    end
  end

  // ----------------------------------------------------------------
  // Bands of the running job
  // ----------------------------------------------------------------
  logic        job_active;
  logic [3:0]  id;
  logic [11:0] last_band;
  logic [8:0]  last_pair;
  logic        odd;
  logic [11:0] band;
  logic [8:0]  pair;
  logic        final_pair;
  logic        lone_low;

  assign lone_low = odd && final_pair;
  assign strobe   = job_active && held != '0 && credit_open && !depth_apply
                 && rows[0] != '0 && (rows[1] != '0 || lone_low);
  assign band_end = strobe && beat == 6'd63;

  always_comb begin
    slice_strobe[0] = strobe;
    slice_strobe[1] = strobe && !lone_low;
  end

  // The job's shape, qualified by job_active
  always_ff @(posedge clk) begin
    if (start) begin
      id        <= start_id;
      last_band <= start_bands - 12'd1;
      last_pair <= 9'((start_strips - 10'd1) >> 1);
      odd       <= start_strips[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      band       <= '0;
      pair       <= '0;
      final_pair <= 1'b0;
      beat       <= '0;
    end else if (start) begin
      job_active <= 1'b1;
      band       <= '0;
      pair       <= '0;
      final_pair <= start_strips <= 10'd2;
      beat       <= '0;
    end else if (strobe) begin
      beat <= beat + 6'd1;
      if (band_end) begin
        if (band == last_band) begin
          band       <= '0;
          pair       <= pair + 9'd1;
          final_pair <= pair + 9'd1 == last_pair;
          if (final_pair) begin
            job_active <= 1'b0;
          end
        end else begin
          band <= band + 12'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Strobes and the row return pipeline
  // ----------------------------------------------------------------
  logic [CAPTURE:0] stage_valid;
  beat_info_t       stage_info [CAPTURE+1];
  beat_info_t       strobe_info;

  assign strobe_info.high    = !lone_low;
  assign strobe_info.last    = beat == 6'd63;
  assign strobe_info.job_end = band_end && band == last_band && final_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[CAPTURE-1:0], strobe};
    end
  end

  assign pnl_strobe = {stage_valid[0] && stage_info[0].high, stage_valid[0]};

  always_ff @(posedge clk) begin
    stage_info[0] <= strobe_info;
    for (int stage = 1; stage <= CAPTURE; stage++) begin
      stage_info[stage] <= stage_info[stage-1];
    end
  end

  // ----------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------
  // The band number of the tag is counted as beats are captured. A job
  // starts only after the last beat of the one before has left, so the
  // count restarts with it.
  logic        capture;
  beat_info_t  captured;
  logic        beat_clk;
  logic [11:0] sequence_number;

  assign capture  = stage_valid[CAPTURE];
  assign captured = stage_info[CAPTURE];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      sequence_number <= '0;
    end else if (capture && captured.last) begin
      sequence_number <= sequence_number + 12'd1;
    end
  end

  sfc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // The high half is zero for the last pair of an odd strip count. The
  // beat is held inverted, so that the inverting flop output drives the
  // port and the zeroing gate of the high half takes the inversion.
  logic [BEAT_BITS-1:0] tile_data_n;

  always_ff @(posedge beat_clk) begin
    tile_data_n <= ~{captured.high ? out_data[1] : ROW_BITS'(0), out_data[0]};
    tile_tag    <= {id, sequence_number};
  end

  assign tile_data = ~tile_data_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
      tile_last  <= 1'b0;
      job_done   <= 1'b0;
    end else begin
      tile_valid <= capture;
      tile_last  <= capture && captured.last;
      job_done   <= capture && captured.job_end;
    end
  end

  // ----------------------------------------------------------------
  // Compressed word queues
  // ----------------------------------------------------------------
  logic [SLOT_BITS-1:0] tags [2][2];
  logic [1:0]           tag_head;
  logic [1:0]           tag_tail;
  logic [1:0]           queue_pop;
  logic [1:0]           queue_valid;
  cw_link_t             queue_head [2];
  logic [1:0]           group_ready;

  // Slots of the compress strips in each slice, oldest first.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int side = 0; side < 2; side++) begin
        tags[side][0] <= '0;
        tags[side][1] <= '0;
      end
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (tag_push[side]) begin
          tags[side][tag_tail[side]] <= tag_slot;
          tag_tail[side] <= !tag_tail[side];
        end
        if (out_cw_valid[side] && out_cw_last[side]) begin
          tag_head[side] <= !tag_head[side];
        end
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : gen_queue
    cw_word_t pushed;

    assign pushed.slot = tags[side][tag_head[side]];
    assign pushed.last = out_cw_last[side];
    assign pushed.addr = out_cw_addr[side];
    assign pushed.strb = out_cw_strb[side];
    assign pushed.data = out_data[side][FILL_BITS-1:0];

    sfc_cw_queue u_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push        (out_cw_valid[side]),
      .push_word   (pushed),
      .pop         (queue_pop[side]),
      .head_valid  (queue_valid[side]),
      .head        (queue_head[side]),
      .group_ready (group_ready[side])
    );
  end

  // ----------------------------------------------------------------
  // Link to the compressed write concentrator
  // ----------------------------------------------------------------
  // A granted group leaves one word a cycle, and a word's credit goes
  // back to its slice as it leaves.
  logic streaming;
  logic stream_side;
  logic pick_any;
  logic pick_side;
  logic link_clk;

  sfc_rr_arbiter #(
    .N (2)
  ) u_side_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (group_ready),
    .accept  (link_grant),
    .any     (pick_any),
    .choice  (pick_side)
  );

  always_comb begin
    queue_pop = '0;
    queue_pop[stream_side] = streaming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming     <= 1'b0;
      stream_side   <= 1'b0;
      link_request  <= 1'b0;
      link_valid    <= 1'b0;
    end else begin
      if (link_grant) begin
        streaming   <= 1'b1;
        stream_side <= pick_side;
      end else if (streaming && queue_head[stream_side].final_word) begin
        streaming <= 1'b0;
      end
      link_request  <= pick_any && !streaming && !link_grant;
      link_valid    <= streaming;
    end
  end

  // A word's credit is registered in its slice's link.
  assign out_cw_credit = queue_pop;

  sfc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (streaming),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_word <= queue_head[stream_side];
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks start once rst has been high at four edges in a row. A
  // random power-up state can pulse rst and the state behind it before
  // the real reset has arrived.
  logic [2:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst};
    if (&{reset_history, rst}) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    capture |-> out_valid[0] && (out_valid[1] || !captured.high));
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    streaming |-> queue_valid[stream_side]);
`endif

endmodule
