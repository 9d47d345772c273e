// ------------------------------------------------------------------
// sfc_cwr_concentrator.sv  Compressed write port and its responses
// ------------------------------------------------------------------
module sfc_cwr_concentrator
  import sfc_pkg::*;
  import sfc_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [3:0]           link_request,
  output logic [3:0]           link_grant,
  input  logic [3:0]           link_valid,
  input  cw_link_t [3:0]       link_word,

  output logic                 cwr_valid,
  input  logic                 cwr_ready,
  output logic [ADDR_BITS-1:0] cwr_addr,
  output logic [BEAT_BITS-1:0] cwr_data,
  output logic [63:0]          cwr_strb,
  output logic                 cwr_last,
  input  logic                 cwr_rsp_valid,
  input  logic                 cwr_rsp_err,

  output logic                 write_done,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic                 write_error,
  output logic                 write_last
);

  localparam int RECORD_DEPTH = 64;
  localparam int RECORD_BITS  = $clog2(RECORD_DEPTH);

  // ----------------------------------------------------------------
  // Grant
  // ----------------------------------------------------------------
  // One link at a time streams a gathered line into the port register,
  // which must be free, or be freed in this cycle, when it is granted.
  logic                  output_free;
  logic                  grant;
  logic                  grant_any;
  logic [1:0]            grant_link;
  logic                  assembling;
  logic [1:0]            source;
  logic [RECORD_BITS:0]  record_count;

  assign output_free = !cwr_valid || cwr_ready;
  assign grant       = !assembling && output_free && grant_any
                    && record_count != (RECORD_BITS+1)'(RECORD_DEPTH);

  sfc_rr_arbiter #(
    .N (4)
  ) u_link_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (link_request),
    .accept  (grant),
    .any     (grant_any),
    .choice  (grant_link)
  );

  // ----------------------------------------------------------------
  // Line assembly in the port register
  // ----------------------------------------------------------------
  cw_link_t              arriving_word;
  logic                  arriving;
  logic [1:0]            lane;
  logic [SLOT_BITS-1:0]  line_slot;
  logic                  line_done;
  logic                  line_last;

  assign arriving_word = link_word[source];
  assign arriving      = assembling && link_valid[source];
  assign lane          = arriving_word.word.addr[1:0];
  assign line_done     = arriving && arriving_word.final_word;
  assign line_last     = arriving_word.word.last || (!arriving_word.first && cwr_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_grant <= '0;
      assembling <= 1'b0;
      source     <= '0;
      cwr_valid  <= 1'b0;
      cwr_last   <= 1'b0;
    end else begin
      link_grant <= '0;
      if (grant) begin
        link_grant[grant_link] <= 1'b1;
        assembling             <= 1'b1;
        source                 <= grant_link;
      end else if (line_done) begin
        assembling <= 1'b0;
      end

      if (line_done) begin
        cwr_valid <= 1'b1;
      end else if (cwr_ready) begin
        cwr_valid <= 1'b0;
      end

      if (arriving) begin
        cwr_last <= line_last;
      end
    end
  end

  // Address and byte enables of the line, qualified by cwr_valid
  // Each lane's enables are written under a constant select, because a
  // variable part-select here was read differently by the mutation
  // flow's front end than by the simulators.
  always_ff @(posedge clk) begin
    if (arriving) begin
      if (arriving_word.first) begin
        cwr_addr  <= arriving_word.word.addr[27:2];
        line_slot <= arriving_word.word.slot;
      end
      for (int index = 0; index < 4; index++) begin
        if (lane == 2'(index)) begin
          cwr_strb[index*16 +: 16] <= arriving_word.word.strb;
        end else if (arriving_word.first) begin
          cwr_strb[index*16 +: 16] <= '0;
        end
      end
    end
  end

  // Lanes are held inverted, so that the inverting flop output drives
  // the port and the link mux takes the inversion.
  for (genvar index = 0; index < 4; index++) begin : gen_lane
    logic                 lane_clk;
    logic [FILL_BITS-1:0] lane_data_n;

    sfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (arriving && lane == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data_n <= ~arriving_word.word.data;
    end

    assign cwr_data[index*FILL_BITS +: FILL_BITS] = ~lane_data_n;
  end

  // ----------------------------------------------------------------
  // Write record and responses
  // ----------------------------------------------------------------
  logic [SLOT_BITS:0]     records [RECORD_DEPTH];
  logic [RECORD_BITS-1:0] oldest;
  logic                   response;
  logic                   response_err;
  logic                   record_clk;

  // Each write's slot and strip end, in port order. The record is a
  // shift register, newest entry first, whose entries alternate in
  // polarity, so that each loads the inverting output of the one below.
  sfc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (line_done),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    records[0] <= {arriving_word.first ? arriving_word.word.slot : line_slot, line_last};
    for (int entry = 1; entry < RECORD_DEPTH; entry++) begin
      records[entry] <= ~records[entry-1];
    end
  end

  assign oldest = RECORD_BITS'(record_count - (RECORD_BITS+1)'(1));

  // line_done is late, so both counts are prepared and it only selects.
  logic [RECORD_BITS:0] count_if_none;
  logic [RECORD_BITS:0] count_if_line;

  assign count_if_none = record_count - (RECORD_BITS+1)'(response);
  assign count_if_line = count_if_none + (RECORD_BITS+1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
      response     <= 1'b0;
      response_err <= 1'b0;
      write_done   <= 1'b0;
      write_slot   <= '0;
      write_error  <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      record_count <= line_done ? count_if_line : count_if_none;
      response     <= cwr_rsp_valid;
      response_err <= cwr_rsp_err;
      write_done   <= response;
      if (response) begin
        {write_slot, write_last} <= records[oldest] ^ {(SLOT_BITS+1){oldest[0]}};
        write_error              <= response_err;
      end
    end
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
    line_done |-> !cwr_valid);
  assert property (@(posedge clk) disable iff (rst || !reset_seen)
    response |-> record_count != '0);
`endif

endmodule
