// ------------------------------------------------------------------
// lovcen_sfc.sv  Converter cluster top, eight slices and shared units
// ------------------------------------------------------------------
module lovcen_sfc
  import sfc_pkg::*;
  import sfc_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  input  logic                    hsel,
  input  logic [31:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic                    hresp,
  output logic [31:0]             hrdata,
  output logic                    irq,

  output logic                    noc0_req_valid,
  input  logic                    noc0_req_ready,
  output logic [ADDR_BITS-1:0]    noc0_req_addr,
  input  logic                    noc0_rsp_valid,
  output logic                    noc0_rsp_ready,
  input  logic [BEAT_BITS-1:0]    noc0_rsp_data,
  input  logic                    noc0_rsp_err,

  output logic                    noc1_req_valid,
  input  logic                    noc1_req_ready,
  output logic [ADDR_BITS-1:0]    noc1_req_addr,
  input  logic                    noc1_rsp_valid,
  output logic                    noc1_rsp_ready,
  input  logic [BEAT_BITS-1:0]    noc1_rsp_data,
  input  logic                    noc1_rsp_err,

  input  logic                    tile0_req_valid,
  output logic                    tile0_req_ready,
  output logic                    tile0_valid,
  output logic [BEAT_BITS-1:0]    tile0_data,
  output logic                    tile0_last,
  output logic [15:0]             tile0_tag,
  input  logic                    tile0_credit,

  input  logic                    tile1_req_valid,
  output logic                    tile1_req_ready,
  output logic                    tile1_valid,
  output logic [BEAT_BITS-1:0]    tile1_data,
  output logic                    tile1_last,
  output logic [15:0]             tile1_tag,
  input  logic                    tile1_credit,

  input  logic                    tile2_req_valid,
  output logic                    tile2_req_ready,
  output logic                    tile2_valid,
  output logic [BEAT_BITS-1:0]    tile2_data,
  output logic                    tile2_last,
  output logic [15:0]             tile2_tag,
  input  logic                    tile2_credit,

  input  logic                    tile3_req_valid,
  output logic                    tile3_req_ready,
  output logic                    tile3_valid,
  output logic [BEAT_BITS-1:0]    tile3_data,
  output logic                    tile3_last,
  output logic [15:0]             tile3_tag,
  input  logic                    tile3_credit,

  output logic                    cwr_valid,
  input  logic                    cwr_ready,
  output logic [ADDR_BITS-1:0]    cwr_addr,
  output logic [BEAT_BITS-1:0]    cwr_data,
  output logic [63:0]             cwr_strb,
  output logic                    cwr_last,
  input  logic                    cwr_rsp_valid,
  input  logic                    cwr_rsp_err
);

  // ----------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------
  // Copies 0 to 7 go to the slice links, the rest to the units named below.
  // A slice takes its reset through two more registers, its link's and its
  // own input stage. The units' copies are therefore released two cycles
  // after the links' copies, so that no port opens and no slice report is
  // taken before the slices have left reset.
  localparam int RST_DISPATCHER  = 8;
  localparam int RST_NOC0        = 9;
  localparam int RST_NOC1        = 10;
  localparam int RST_PORT0       = 11;
  localparam int RST_CWR         = 15;
  localparam int RST_DESCRIPTOR  = 16;
  localparam int RST_COMPLETION  = 17;
  localparam int RST_AHB_STATUS  = 18;
  localparam int RST_CORE_STATUS = 19;
  localparam int RST_COPIES      = 20;

  logic                  core_rst;
  logic [RST_COPIES-1:0] rst_copy;

  sfc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  sfc_reset_pipe #(
    .GROUPS       (4),
    .COPIES       (RST_COPIES),
    .EARLY_COPIES (SLICES),
    .LAG_CYCLES   (2)
  ) u_reset_pipe (
    .clk     (clk),
    .rst_in  (core_rst),
    .rst_out (rst_copy)
  );

  // ----------------------------------------------------------------
  // Reset status across the clocks
  // ----------------------------------------------------------------
  // Each reset runs a four-phase handshake with the other clock (see
  // sfc_reset_handshake). The side in reset holds its halves of both
  // queues empty (core_hold, ahb_hold) and keeps its status asserted
  // towards the other side until that side, having cleared the halves
  // and pointers that face it, acknowledges. Until then the side in
  // reset also holds the pointers that its halves publish (core_unacked,
  // ahb_unacked), so none moves ahead of its status. An acknowledge is a
  // register of the synchronized status, taken at the edge at which
  // that status clears the pointers, and is cleared by its own side's
  // reset, which only delays the other side.
  logic ahb_rst;
  logic ahb_hold;
  logic ahb_unacked;
  logic ahb_ready;
  logic ahb_ready_core;
  logic ahb_in_reset;
  logic ahb_ack;
  logic core_hold;
  logic core_unacked;
  logic core_status;
  logic core_in_reset;
  logic core_ack;
  logic orphans_running;
  logic orphans_running_ahb;

  assign ahb_rst      = !hresetn;
  assign ahb_in_reset = !ahb_ready_core;

  // AHB side: ahb_ready is low while the AHB reset is requested.
  sfc_reset_handshake #(
    .ACTIVE_LOW (1'b1)
  ) u_ahb_handshake (
    .clk       (hclk),
    .rst       (ahb_rst),
    .ack_async (ahb_ack),
    .hold      (ahb_hold),
    .status    (ahb_ready),
    .unacked   (ahb_unacked)
  );

  sfc_sync #(
    .WIDTH (1)
  ) u_ahb_status_sync (
    .clk (clk),
    .rst (rst_copy[RST_AHB_STATUS]),
    .d   (ahb_ready),
    .q   (ahb_ready_core)
  );

  always_ff @(posedge clk) begin
    if (rst_copy[RST_AHB_STATUS]) begin
      ahb_ack <= 1'b0;
    end else begin
      ahb_ack <= ahb_in_reset;
    end
  end

  // Core side: core_status is high while the core reset is requested.
  sfc_reset_handshake #(
    .ACTIVE_LOW (1'b0)
  ) u_core_handshake (
    .clk       (clk),
    .rst       (rst_copy[RST_CORE_STATUS]),
    .ack_async (core_ack),
    .hold      (core_hold),
    .status    (core_status),
    .unacked   (core_unacked)
  );

  // Not reset, so that an AHB reset alone is never taken for the core
  // leaving reset, which would set IRQ_STATUS bit 2 and resend depths.
  sfc_sync #(
    .WIDTH (2)
  ) u_core_status_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   ({orphans_running, core_status}),
    .q   ({orphans_running_ahb, core_in_reset})
  );

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_in_reset;
    end
  end

  // ----------------------------------------------------------------
  // AHB-Lite registers and the two queues
  // ----------------------------------------------------------------
  logic                       desc_push;
  descriptor_t                desc_push_entry;
  logic [2:0]                 desc_used;
  logic [2:0]                 desc_level;
  logic [DESCRIPTOR_BITS-1:0] desc_words [4];
  logic                       desc_pop;
  logic                       completion_push;
  completion_t                completion_push_entry;
  logic [2:0]                 completion_used;
  logic [2:0]                 completion_level;
  logic [COMPLETION_BITS-1:0] completion_words [4];
  logic                       completion_pop;

  sfc_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr[11:2]),
    .htrans           (htrans[1]),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq),
    .ahb_hold         (ahb_hold),
    .core_in_reset    (core_in_reset),
    .orphans_running  (orphans_running_ahb),
    .desc_push        (desc_push),
    .desc_entry       (desc_push_entry),
    .desc_used        (desc_used),
    .completion_level (completion_level),
    .completion_words (completion_words),
    .completion_pop   (completion_pop)
  );

  sfc_async_fifo #(
    .WIDTH (DESCRIPTOR_BITS)
  ) u_descriptor_fifo (
    .scan_en         (scan_en),
    .write_clk       (hclk),
    .write_rst       (ahb_rst || ahb_hold),
    .write_other_rst (core_in_reset),
    .write_unacked   (ahb_unacked),
    .push            (desc_push),
    .push_data       (desc_push_entry),
    .write_used      (desc_used),
    .read_clk        (clk),
    .read_rst        (rst_copy[RST_DESCRIPTOR] || core_hold),
    .read_other_rst  (ahb_in_reset),
    .read_unacked    (core_unacked),
    .pop             (desc_pop),
    .read_level      (desc_level),
    .read_words      (desc_words)
  );

  sfc_async_fifo #(
    .WIDTH (COMPLETION_BITS)
  ) u_completion_fifo (
    .scan_en         (scan_en),
    .write_clk       (clk),
    .write_rst       (rst_copy[RST_COMPLETION] || core_hold),
    .write_other_rst (ahb_in_reset),
    .write_unacked   (core_unacked),
    .push            (completion_push),
    .push_data       (completion_push_entry),
    .write_used      (completion_used),
    .read_clk        (hclk),
    .read_rst        (ahb_rst || ahb_hold),
    .read_other_rst  (core_in_reset),
    .read_unacked    (ahb_unacked),
    .pop             (completion_pop),
    .read_level      (completion_level),
    .read_words      (completion_words)
  );

  // ----------------------------------------------------------------
  // Slice connections
  // ----------------------------------------------------------------
  // hub side of the slice links
  logic [SLICES-1:0]                    cmd_valid;
  logic [CMD_WORD_BITS-1:0]             cmd_data;
  logic [SLICES-1:0]                    cmd_ready;
  logic [SLICES-1:0]                    rd_valid;
  logic [SLICES-1:0]                    rd_credit;
  logic [SLICES-1:0][ADDR_BITS-1:0]     rd_addr;
  logic [SLICES-1:0]                    fill_valid;
  logic [SLICES-1:0][1:0]               fill_part;
  logic [SLICES-1:0][FILL_BITS-1:0]     fill_data;
  logic [SLICES-1:0]                    fill_err;
  logic [SLICES-1:0]                    stat_done;
  logic [SLICES-1:0][15:0]              stat_errors;
  logic [SLICES-1:0]                    stat_noc_err;
  logic [SLICES-1:0]                    stat_panel;
  logic [SLICES-1:0][7:0]               stat_scatter;

  // slice pins behind the links
  logic [SLICES-1:0]                    slice_rst;
  logic [SLICES-1:0]                    slice_cmd_valid;
  logic [SLICES-1:0][CMD_WORD_BITS-1:0] slice_cmd_data;
  logic [SLICES-1:0]                    slice_cmd_ready;
  logic [SLICES-1:0]                    slice_rd_valid;
  logic [SLICES-1:0]                    slice_rd_credit;
  logic [SLICES-1:0][ADDR_BITS-1:0]     slice_rd_addr;
  logic [SLICES-1:0]                    slice_fill_valid;
  logic [SLICES-1:0][1:0]               slice_fill_part;
  logic [SLICES-1:0][FILL_BITS-1:0]     slice_fill_data;
  logic [SLICES-1:0]                    slice_fill_err;
  logic [SLICES-1:0]                    slice_stat_busy;
  logic [SLICES-1:0]                    slice_stat_done;
  logic [SLICES-1:0][15:0]              slice_stat_errors;
  logic [SLICES-1:0]                    slice_stat_noc_err;
  logic [SLICES-1:0]                    slice_stat_panel;
  logic [SLICES-1:0][7:0]               slice_stat_scatter;
  logic [SLICES-1:0][SLICE_CHAINS-1:0]  slice_scan_in;
  logic [SLICES-1:0][SLICE_CHAINS-1:0]  slice_scan_out;

  // concentrator side of the slice links
  logic [SLICES-1:0]                    pnl_strobe;
  logic [SLICES-1:0][6:0]               pnl_add;
  logic [SLICES-1:0]                    out_cw_credit;

  // slice pins on the concentrator side
  logic [SLICES-1:0]                    slice_pnl_strobe;
  logic [SLICES-1:0][6:0]               slice_pnl_add;
  logic [SLICES-1:0]                    slice_out_cw_credit;
  logic [SLICES-1:0]                    out_valid;
  logic [SLICES-1:0][ROW_BITS-1:0]      out_data;
  logic [SLICES-1:0]                    out_cw_valid;
  logic [SLICES-1:0][27:0]              out_cw_addr;
  logic [SLICES-1:0][15:0]              out_cw_strb;
  logic [SLICES-1:0]                    out_cw_last;

  // ----------------------------------------------------------------
  // Dispatcher
  // ----------------------------------------------------------------
  logic [PORTS-1:0]     job_start;
  logic [3:0]           job_id;
  logic [11:0]          job_bands;
  logic [9:0]           job_strips;
  logic [PORTS-1:0]     job_done;
  logic [PORTS-1:0]     depth_write;
  logic [7:0]           depth_value;
  logic [SLICES-1:0]    tag_push;
  logic [SLOT_BITS-1:0] tag_slot;
  logic                 write_done;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_error;
  logic                 write_last;

  sfc_dispatcher u_dispatcher (
    .clk              (clk),
    .rst              (rst_copy[RST_DISPATCHER]),
    .scan_en          (scan_en),
    .ahb_in_reset     (ahb_in_reset),
    .orphans_running  (orphans_running),
    .desc_valid       (desc_level != '0),
    .desc_entry       (desc_words[0]),
    .desc_pop         (desc_pop),
    .completion_push  (completion_push),
    .completion_entry (completion_push_entry),
    .completion_used  (completion_used),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .stat_done        (stat_done),
    .stat_errors      (stat_errors),
    .stat_noc_err     (stat_noc_err),
    .stat_panel       (stat_panel),
    .stat_scatter     (stat_scatter),
    .job_start        (job_start),
    .job_id           (job_id),
    .job_bands        (job_bands),
    .job_strips       (job_strips),
    .job_done         (job_done),
    .depth_write      (depth_write),
    .depth_value      (depth_value),
    .tag_push         (tag_push),
    .tag_slot         (tag_slot),
    .write_done       (write_done),
    .write_slot       (write_slot),
    .write_error      (write_error),
    .write_last       (write_last)
  );

  // ----------------------------------------------------------------
  // NoC read ports
  // ----------------------------------------------------------------
  // Port 0 serves slices 0, 1, 3 and 4, port 1 slices 2, 5, 6 and 7.
  sfc_noc_if u_noc0 (
    .clk           (clk),
    .rst           (rst_copy[RST_NOC0]),
    .scan_en       (scan_en),
    .noc_req_valid (noc0_req_valid),
    .noc_req_ready (noc0_req_ready),
    .noc_req_addr  (noc0_req_addr),
    .noc_rsp_valid (noc0_rsp_valid),
    .noc_rsp_ready (noc0_rsp_ready),
    .noc_rsp_data  (noc0_rsp_data),
    .noc_rsp_err   (noc0_rsp_err),
    .rd_valid      ({rd_valid[4], rd_valid[3], rd_valid[1], rd_valid[0]}),
    .rd_addr       ({rd_addr[4], rd_addr[3], rd_addr[1], rd_addr[0]}),
    .rd_credit     ({rd_credit[4], rd_credit[3], rd_credit[1], rd_credit[0]}),
    .fill_valid    ({fill_valid[4], fill_valid[3], fill_valid[1], fill_valid[0]}),
    .fill_part     ({fill_part[4], fill_part[3], fill_part[1], fill_part[0]}),
    .fill_data     ({fill_data[4], fill_data[3], fill_data[1], fill_data[0]}),
    .fill_err      ({fill_err[4], fill_err[3], fill_err[1], fill_err[0]})
  );

  sfc_noc_if u_noc1 (
    .clk           (clk),
    .rst           (rst_copy[RST_NOC1]),
    .scan_en       (scan_en),
    .noc_req_valid (noc1_req_valid),
    .noc_req_ready (noc1_req_ready),
    .noc_req_addr  (noc1_req_addr),
    .noc_rsp_valid (noc1_rsp_valid),
    .noc_rsp_ready (noc1_rsp_ready),
    .noc_rsp_data  (noc1_rsp_data),
    .noc_rsp_err   (noc1_rsp_err),
    .rd_valid      ({rd_valid[7], rd_valid[6], rd_valid[5], rd_valid[2]}),
    .rd_addr       ({rd_addr[7], rd_addr[6], rd_addr[5], rd_addr[2]}),
    .rd_credit     ({rd_credit[7], rd_credit[6], rd_credit[5], rd_credit[2]}),
    .fill_valid    ({fill_valid[7], fill_valid[6], fill_valid[5], fill_valid[2]}),
    .fill_part     ({fill_part[7], fill_part[6], fill_part[5], fill_part[2]}),
    .fill_data     ({fill_data[7], fill_data[6], fill_data[5], fill_data[2]}),
    .fill_err      ({fill_err[7], fill_err[6], fill_err[5], fill_err[2]})
  );

  // ----------------------------------------------------------------
  // Tile port concentrators
  // ----------------------------------------------------------------
  // Port k takes slices k and k+3, port 3 slices 6 and 7, the lower
  // slice in the low half.
  logic [PORTS-1:0] link_request;
  logic [PORTS-1:0] link_grant;
  logic [PORTS-1:0] link_valid;
  cw_link_t [PORTS-1:0] link_word;

  sfc_concentrator u_concentrator0 (
    .clk            (clk),
    .rst            (rst_copy[RST_PORT0+0]),
    .scan_en        (scan_en),
    .tile_req_valid (tile0_req_valid),
    .tile_req_ready (tile0_req_ready),
    .tile_valid     (tile0_valid),
    .tile_data      (tile0_data),
    .tile_last      (tile0_last),
    .tile_tag       (tile0_tag),
    .tile_credit    (tile0_credit),
    .job_start      (job_start[0]),
    .job_id         (job_id),
    .job_bands      (job_bands),
    .job_strips     (job_strips),
    .job_done       (job_done[0]),
    .depth_write    (depth_write[0]),
    .depth_value    (depth_value),
    .tag_push       ({tag_push[3], tag_push[0]}),
    .tag_slot       (tag_slot),
    .pnl_strobe     ({pnl_strobe[3], pnl_strobe[0]}),
    .pnl_add        ({pnl_add[3], pnl_add[0]}),
    .out_valid      ({out_valid[3], out_valid[0]}),
    .out_data       ({out_data[3], out_data[0]}),
    .out_cw_valid   ({out_cw_valid[3], out_cw_valid[0]}),
    .out_cw_credit  ({out_cw_credit[3], out_cw_credit[0]}),
    .out_cw_addr    ({out_cw_addr[3], out_cw_addr[0]}),
    .out_cw_strb    ({out_cw_strb[3], out_cw_strb[0]}),
    .out_cw_last    ({out_cw_last[3], out_cw_last[0]}),
    .link_request   (link_request[0]),
    .link_grant     (link_grant[0]),
    .link_valid     (link_valid[0]),
    .link_word      (link_word[0])
  );

  sfc_concentrator u_concentrator1 (
    .clk            (clk),
    .rst            (rst_copy[RST_PORT0+1]),
    .scan_en        (scan_en),
    .tile_req_valid (tile1_req_valid),
    .tile_req_ready (tile1_req_ready),
    .tile_valid     (tile1_valid),
    .tile_data      (tile1_data),
    .tile_last      (tile1_last),
    .tile_tag       (tile1_tag),
    .tile_credit    (tile1_credit),
    .job_start      (job_start[1]),
    .job_id         (job_id),
    .job_bands      (job_bands),
    .job_strips     (job_strips),
    .job_done       (job_done[1]),
    .depth_write    (depth_write[1]),
    .depth_value    (depth_value),
    .tag_push       ({tag_push[4], tag_push[1]}),
    .tag_slot       (tag_slot),
    .pnl_strobe     ({pnl_strobe[4], pnl_strobe[1]}),
    .pnl_add        ({pnl_add[4], pnl_add[1]}),
    .out_valid      ({out_valid[4], out_valid[1]}),
    .out_data       ({out_data[4], out_data[1]}),
    .out_cw_valid   ({out_cw_valid[4], out_cw_valid[1]}),
    .out_cw_credit  ({out_cw_credit[4], out_cw_credit[1]}),
    .out_cw_addr    ({out_cw_addr[4], out_cw_addr[1]}),
    .out_cw_strb    ({out_cw_strb[4], out_cw_strb[1]}),
    .out_cw_last    ({out_cw_last[4], out_cw_last[1]}),
    .link_request   (link_request[1]),
    .link_grant     (link_grant[1]),
    .link_valid     (link_valid[1]),
    .link_word      (link_word[1])
  );

  sfc_concentrator u_concentrator2 (
    .clk            (clk),
    .rst            (rst_copy[RST_PORT0+2]),
    .scan_en        (scan_en),
    .tile_req_valid (tile2_req_valid),
    .tile_req_ready (tile2_req_ready),
    .tile_valid     (tile2_valid),
    .tile_data      (tile2_data),
    .tile_last      (tile2_last),
    .tile_tag       (tile2_tag),
    .tile_credit    (tile2_credit),
    .job_start      (job_start[2]),
    .job_id         (job_id),
    .job_bands      (job_bands),
    .job_strips     (job_strips),
    .job_done       (job_done[2]),
    .depth_write    (depth_write[2]),
    .depth_value    (depth_value),
    .tag_push       ({tag_push[5], tag_push[2]}),
    .tag_slot       (tag_slot),
    .pnl_strobe     ({pnl_strobe[5], pnl_strobe[2]}),
    .pnl_add        ({pnl_add[5], pnl_add[2]}),
    .out_valid      ({out_valid[5], out_valid[2]}),
    .out_data       ({out_data[5], out_data[2]}),
    .out_cw_valid   ({out_cw_valid[5], out_cw_valid[2]}),
    .out_cw_credit  ({out_cw_credit[5], out_cw_credit[2]}),
    .out_cw_addr    ({out_cw_addr[5], out_cw_addr[2]}),
    .out_cw_strb    ({out_cw_strb[5], out_cw_strb[2]}),
    .out_cw_last    ({out_cw_last[5], out_cw_last[2]}),
    .link_request   (link_request[2]),
    .link_grant     (link_grant[2]),
    .link_valid     (link_valid[2]),
    .link_word      (link_word[2])
  );

  sfc_concentrator u_concentrator3 (
    .clk            (clk),
    .rst            (rst_copy[RST_PORT0+3]),
    .scan_en        (scan_en),
    .tile_req_valid (tile3_req_valid),
    .tile_req_ready (tile3_req_ready),
    .tile_valid     (tile3_valid),
    .tile_data      (tile3_data),
    .tile_last      (tile3_last),
    .tile_tag       (tile3_tag),
    .tile_credit    (tile3_credit),
    .job_start      (job_start[3]),
    .job_id         (job_id),
    .job_bands      (job_bands),
    .job_strips     (job_strips),
    .job_done       (job_done[3]),
    .depth_write    (depth_write[3]),
    .depth_value    (depth_value),
    .tag_push       ({tag_push[7], tag_push[6]}),
    .tag_slot       (tag_slot),
    .pnl_strobe     ({pnl_strobe[7], pnl_strobe[6]}),
    .pnl_add        ({pnl_add[7], pnl_add[6]}),
    .out_valid      ({out_valid[7], out_valid[6]}),
    .out_data       ({out_data[7], out_data[6]}),
    .out_cw_valid   ({out_cw_valid[7], out_cw_valid[6]}),
    .out_cw_credit  ({out_cw_credit[7], out_cw_credit[6]}),
    .out_cw_addr    ({out_cw_addr[7], out_cw_addr[6]}),
    .out_cw_strb    ({out_cw_strb[7], out_cw_strb[6]}),
    .out_cw_last    ({out_cw_last[7], out_cw_last[6]}),
    .link_request   (link_request[3]),
    .link_grant     (link_grant[3]),
    .link_valid     (link_valid[3]),
    .link_word      (link_word[3])
  );

  // ----------------------------------------------------------------
  // Compressed write concentrator
  // ----------------------------------------------------------------
  sfc_cwr_concentrator u_cwr (
    .clk           (clk),
    .rst           (rst_copy[RST_CWR]),
    .scan_en       (scan_en),
    .link_request  (link_request),
    .link_grant    (link_grant),
    .link_valid    (link_valid),
    .link_word     (link_word),
    .cwr_valid     (cwr_valid),
    .cwr_ready     (cwr_ready),
    .cwr_addr      (cwr_addr),
    .cwr_data      (cwr_data),
    .cwr_strb      (cwr_strb),
    .cwr_last      (cwr_last),
    .cwr_rsp_valid (cwr_rsp_valid),
    .cwr_rsp_err   (cwr_rsp_err),
    .write_done    (write_done),
    .write_slot    (write_slot),
    .write_error   (write_error),
    .write_last    (write_last)
  );

  // ----------------------------------------------------------------
  // Slice links
  // ----------------------------------------------------------------
  // Every signal between the hub and a slice, and the concentrators'
  // strobes, row counts and credits, pass one register stage of their
  // own near the slice's pins. So do the slice's scan chains.
  sfc_slice_link u_link0 (
    .clk           (clk),
    .rst_in        (rst_copy[0]),
    .cmd_valid_in  (cmd_valid[0]),
    .cmd_data_in   (cmd_data),
    .rd_credit_in  (rd_credit[0]),
    .fill_valid_in (fill_valid[0]),
    .fill_part_in  (fill_part[0]),
    .fill_data_in  (fill_data[0]),
    .fill_err_in   (fill_err[0]),
    .cmd_ready_out (cmd_ready[0]),
    .rd_valid_out  (rd_valid[0]),
    .rd_addr_out   (rd_addr[0]),
    .done_out      (stat_done[0]),
    .errors_out    (stat_errors[0]),
    .noc_err_out   (stat_noc_err[0]),
    .panel_out     (stat_panel[0]),
    .scatter_out   (stat_scatter[0]),
    .strobe_in     (pnl_strobe[0]),
    .cw_credit_in  (out_cw_credit[0]),
    .add_out       (pnl_add[0]),
    .scan_in_port  (scan_in[2:0]),
    .scan_out_port (scan_out[2:0]),
    .rst           (slice_rst[0]),
    .cmd_valid     (slice_cmd_valid[0]),
    .cmd_data      (slice_cmd_data[0]),
    .rd_credit     (slice_rd_credit[0]),
    .fill_valid    (slice_fill_valid[0]),
    .fill_part     (slice_fill_part[0]),
    .fill_data     (slice_fill_data[0]),
    .fill_err      (slice_fill_err[0]),
    .pnl_strobe    (slice_pnl_strobe[0]),
    .out_cw_credit (slice_out_cw_credit[0]),
    .pnl_add       (slice_pnl_add[0]),
    .cmd_ready     (slice_cmd_ready[0]),
    .rd_valid      (slice_rd_valid[0]),
    .rd_addr       (slice_rd_addr[0]),
    .stat_done     (slice_stat_done[0]),
    .stat_errors   (slice_stat_errors[0]),
    .stat_noc_err  (slice_stat_noc_err[0]),
    .stat_panel    (slice_stat_panel[0]),
    .stat_scatter  (slice_stat_scatter[0]),
    .scan_in       (slice_scan_in[0]),
    .scan_out      (slice_scan_out[0])
  );

  sfc_slice_link u_link1 (
    .clk           (clk),
    .rst_in        (rst_copy[1]),
    .cmd_valid_in  (cmd_valid[1]),
    .cmd_data_in   (cmd_data),
    .rd_credit_in  (rd_credit[1]),
    .fill_valid_in (fill_valid[1]),
    .fill_part_in  (fill_part[1]),
    .fill_data_in  (fill_data[1]),
    .fill_err_in   (fill_err[1]),
    .cmd_ready_out (cmd_ready[1]),
    .rd_valid_out  (rd_valid[1]),
    .rd_addr_out   (rd_addr[1]),
    .done_out      (stat_done[1]),
    .errors_out    (stat_errors[1]),
    .noc_err_out   (stat_noc_err[1]),
    .panel_out     (stat_panel[1]),
    .scatter_out   (stat_scatter[1]),
    .strobe_in     (pnl_strobe[1]),
    .cw_credit_in  (out_cw_credit[1]),
    .add_out       (pnl_add[1]),
    .scan_in_port  (scan_in[5:3]),
    .scan_out_port (scan_out[5:3]),
    .rst           (slice_rst[1]),
    .cmd_valid     (slice_cmd_valid[1]),
    .cmd_data      (slice_cmd_data[1]),
    .rd_credit     (slice_rd_credit[1]),
    .fill_valid    (slice_fill_valid[1]),
    .fill_part     (slice_fill_part[1]),
    .fill_data     (slice_fill_data[1]),
    .fill_err      (slice_fill_err[1]),
    .pnl_strobe    (slice_pnl_strobe[1]),
    .out_cw_credit (slice_out_cw_credit[1]),
    .pnl_add       (slice_pnl_add[1]),
    .cmd_ready     (slice_cmd_ready[1]),
    .rd_valid      (slice_rd_valid[1]),
    .rd_addr       (slice_rd_addr[1]),
    .stat_done     (slice_stat_done[1]),
    .stat_errors   (slice_stat_errors[1]),
    .stat_noc_err  (slice_stat_noc_err[1]),
    .stat_panel    (slice_stat_panel[1]),
    .stat_scatter  (slice_stat_scatter[1]),
    .scan_in       (slice_scan_in[1]),
    .scan_out      (slice_scan_out[1])
  );

  sfc_slice_link u_link2 (
    .clk           (clk),
    .rst_in        (rst_copy[2]),
    .cmd_valid_in  (cmd_valid[2]),
    .cmd_data_in   (cmd_data),
    .rd_credit_in  (rd_credit[2]),
    .fill_valid_in (fill_valid[2]),
    .fill_part_in  (fill_part[2]),
    .fill_data_in  (fill_data[2]),
    .fill_err_in   (fill_err[2]),
    .cmd_ready_out (cmd_ready[2]),
    .rd_valid_out  (rd_valid[2]),
    .rd_addr_out   (rd_addr[2]),
    .done_out      (stat_done[2]),
    .errors_out    (stat_errors[2]),
    .noc_err_out   (stat_noc_err[2]),
    .panel_out     (stat_panel[2]),
    .scatter_out   (stat_scatter[2]),
    .strobe_in     (pnl_strobe[2]),
    .cw_credit_in  (out_cw_credit[2]),
    .add_out       (pnl_add[2]),
    .scan_in_port  (scan_in[8:6]),
    .scan_out_port (scan_out[8:6]),
    .rst           (slice_rst[2]),
    .cmd_valid     (slice_cmd_valid[2]),
    .cmd_data      (slice_cmd_data[2]),
    .rd_credit     (slice_rd_credit[2]),
    .fill_valid    (slice_fill_valid[2]),
    .fill_part     (slice_fill_part[2]),
    .fill_data     (slice_fill_data[2]),
    .fill_err      (slice_fill_err[2]),
    .pnl_strobe    (slice_pnl_strobe[2]),
    .out_cw_credit (slice_out_cw_credit[2]),
    .pnl_add       (slice_pnl_add[2]),
    .cmd_ready     (slice_cmd_ready[2]),
    .rd_valid      (slice_rd_valid[2]),
    .rd_addr       (slice_rd_addr[2]),
    .stat_done     (slice_stat_done[2]),
    .stat_errors   (slice_stat_errors[2]),
    .stat_noc_err  (slice_stat_noc_err[2]),
    .stat_panel    (slice_stat_panel[2]),
    .stat_scatter  (slice_stat_scatter[2]),
    .scan_in       (slice_scan_in[2]),
    .scan_out      (slice_scan_out[2])
  );

  sfc_slice_link u_link3 (
    .clk           (clk),
    .rst_in        (rst_copy[3]),
    .cmd_valid_in  (cmd_valid[3]),
    .cmd_data_in   (cmd_data),
    .rd_credit_in  (rd_credit[3]),
    .fill_valid_in (fill_valid[3]),
    .fill_part_in  (fill_part[3]),
    .fill_data_in  (fill_data[3]),
    .fill_err_in   (fill_err[3]),
    .cmd_ready_out (cmd_ready[3]),
    .rd_valid_out  (rd_valid[3]),
    .rd_addr_out   (rd_addr[3]),
    .done_out      (stat_done[3]),
    .errors_out    (stat_errors[3]),
    .noc_err_out   (stat_noc_err[3]),
    .panel_out     (stat_panel[3]),
    .scatter_out   (stat_scatter[3]),
    .strobe_in     (pnl_strobe[3]),
    .cw_credit_in  (out_cw_credit[3]),
    .add_out       (pnl_add[3]),
    .scan_in_port  (scan_in[11:9]),
    .scan_out_port (scan_out[11:9]),
    .rst           (slice_rst[3]),
    .cmd_valid     (slice_cmd_valid[3]),
    .cmd_data      (slice_cmd_data[3]),
    .rd_credit     (slice_rd_credit[3]),
    .fill_valid    (slice_fill_valid[3]),
    .fill_part     (slice_fill_part[3]),
    .fill_data     (slice_fill_data[3]),
    .fill_err      (slice_fill_err[3]),
    .pnl_strobe    (slice_pnl_strobe[3]),
    .out_cw_credit (slice_out_cw_credit[3]),
    .pnl_add       (slice_pnl_add[3]),
    .cmd_ready     (slice_cmd_ready[3]),
    .rd_valid      (slice_rd_valid[3]),
    .rd_addr       (slice_rd_addr[3]),
    .stat_done     (slice_stat_done[3]),
    .stat_errors   (slice_stat_errors[3]),
    .stat_noc_err  (slice_stat_noc_err[3]),
    .stat_panel    (slice_stat_panel[3]),
    .stat_scatter  (slice_stat_scatter[3]),
    .scan_in       (slice_scan_in[3]),
    .scan_out      (slice_scan_out[3])
  );

  sfc_slice_link u_link4 (
    .clk           (clk),
    .rst_in        (rst_copy[4]),
    .cmd_valid_in  (cmd_valid[4]),
    .cmd_data_in   (cmd_data),
    .rd_credit_in  (rd_credit[4]),
    .fill_valid_in (fill_valid[4]),
    .fill_part_in  (fill_part[4]),
    .fill_data_in  (fill_data[4]),
    .fill_err_in   (fill_err[4]),
    .cmd_ready_out (cmd_ready[4]),
    .rd_valid_out  (rd_valid[4]),
    .rd_addr_out   (rd_addr[4]),
    .done_out      (stat_done[4]),
    .errors_out    (stat_errors[4]),
    .noc_err_out   (stat_noc_err[4]),
    .panel_out     (stat_panel[4]),
    .scatter_out   (stat_scatter[4]),
    .strobe_in     (pnl_strobe[4]),
    .cw_credit_in  (out_cw_credit[4]),
    .add_out       (pnl_add[4]),
    .scan_in_port  (scan_in[14:12]),
    .scan_out_port (scan_out[14:12]),
    .rst           (slice_rst[4]),
    .cmd_valid     (slice_cmd_valid[4]),
    .cmd_data      (slice_cmd_data[4]),
    .rd_credit     (slice_rd_credit[4]),
    .fill_valid    (slice_fill_valid[4]),
    .fill_part     (slice_fill_part[4]),
    .fill_data     (slice_fill_data[4]),
    .fill_err      (slice_fill_err[4]),
    .pnl_strobe    (slice_pnl_strobe[4]),
    .out_cw_credit (slice_out_cw_credit[4]),
    .pnl_add       (slice_pnl_add[4]),
    .cmd_ready     (slice_cmd_ready[4]),
    .rd_valid      (slice_rd_valid[4]),
    .rd_addr       (slice_rd_addr[4]),
    .stat_done     (slice_stat_done[4]),
    .stat_errors   (slice_stat_errors[4]),
    .stat_noc_err  (slice_stat_noc_err[4]),
    .stat_panel    (slice_stat_panel[4]),
    .stat_scatter  (slice_stat_scatter[4]),
    .scan_in       (slice_scan_in[4]),
    .scan_out      (slice_scan_out[4])
  );

  sfc_slice_link u_link5 (
    .clk           (clk),
    .rst_in        (rst_copy[5]),
    .cmd_valid_in  (cmd_valid[5]),
    .cmd_data_in   (cmd_data),
    .rd_credit_in  (rd_credit[5]),
    .fill_valid_in (fill_valid[5]),
    .fill_part_in  (fill_part[5]),
    .fill_data_in  (fill_data[5]),
    .fill_err_in   (fill_err[5]),
    .cmd_ready_out (cmd_ready[5]),
    .rd_valid_out  (rd_valid[5]),
    .rd_addr_out   (rd_addr[5]),
    .done_out      (stat_done[5]),
    .errors_out    (stat_errors[5]),
    .noc_err_out   (stat_noc_err[5]),
    .panel_out     (stat_panel[5]),
    .scatter_out   (stat_scatter[5]),
    .strobe_in     (pnl_strobe[5]),
    .cw_credit_in  (out_cw_credit[5]),
    .add_out       (pnl_add[5]),
    .scan_in_port  (scan_in[17:15]),
    .scan_out_port (scan_out[17:15]),
    .rst           (slice_rst[5]),
    .cmd_valid     (slice_cmd_valid[5]),
    .cmd_data      (slice_cmd_data[5]),
    .rd_credit     (slice_rd_credit[5]),
    .fill_valid    (slice_fill_valid[5]),
    .fill_part     (slice_fill_part[5]),
    .fill_data     (slice_fill_data[5]),
    .fill_err      (slice_fill_err[5]),
    .pnl_strobe    (slice_pnl_strobe[5]),
    .out_cw_credit (slice_out_cw_credit[5]),
    .pnl_add       (slice_pnl_add[5]),
    .cmd_ready     (slice_cmd_ready[5]),
    .rd_valid      (slice_rd_valid[5]),
    .rd_addr       (slice_rd_addr[5]),
    .stat_done     (slice_stat_done[5]),
    .stat_errors   (slice_stat_errors[5]),
    .stat_noc_err  (slice_stat_noc_err[5]),
    .stat_panel    (slice_stat_panel[5]),
    .stat_scatter  (slice_stat_scatter[5]),
    .scan_in       (slice_scan_in[5]),
    .scan_out      (slice_scan_out[5])
  );

  sfc_slice_link u_link6 (
    .clk           (clk),
    .rst_in        (rst_copy[6]),
    .cmd_valid_in  (cmd_valid[6]),
    .cmd_data_in   (cmd_data),
    .rd_credit_in  (rd_credit[6]),
    .fill_valid_in (fill_valid[6]),
    .fill_part_in  (fill_part[6]),
    .fill_data_in  (fill_data[6]),
    .fill_err_in   (fill_err[6]),
    .cmd_ready_out (cmd_ready[6]),
    .rd_valid_out  (rd_valid[6]),
    .rd_addr_out   (rd_addr[6]),
    .done_out      (stat_done[6]),
    .errors_out    (stat_errors[6]),
    .noc_err_out   (stat_noc_err[6]),
    .panel_out     (stat_panel[6]),
    .scatter_out   (stat_scatter[6]),
    .strobe_in     (pnl_strobe[6]),
    .cw_credit_in  (out_cw_credit[6]),
    .add_out       (pnl_add[6]),
    .scan_in_port  (scan_in[20:18]),
    .scan_out_port (scan_out[20:18]),
    .rst           (slice_rst[6]),
    .cmd_valid     (slice_cmd_valid[6]),
    .cmd_data      (slice_cmd_data[6]),
    .rd_credit     (slice_rd_credit[6]),
    .fill_valid    (slice_fill_valid[6]),
    .fill_part     (slice_fill_part[6]),
    .fill_data     (slice_fill_data[6]),
    .fill_err      (slice_fill_err[6]),
    .pnl_strobe    (slice_pnl_strobe[6]),
    .out_cw_credit (slice_out_cw_credit[6]),
    .pnl_add       (slice_pnl_add[6]),
    .cmd_ready     (slice_cmd_ready[6]),
    .rd_valid      (slice_rd_valid[6]),
    .rd_addr       (slice_rd_addr[6]),
    .stat_done     (slice_stat_done[6]),
    .stat_errors   (slice_stat_errors[6]),
    .stat_noc_err  (slice_stat_noc_err[6]),
    .stat_panel    (slice_stat_panel[6]),
    .stat_scatter  (slice_stat_scatter[6]),
    .scan_in       (slice_scan_in[6]),
    .scan_out      (slice_scan_out[6])
  );

  sfc_slice_link u_link7 (
    .clk           (clk),
    .rst_in        (rst_copy[7]),
    .cmd_valid_in  (cmd_valid[7]),
    .cmd_data_in   (cmd_data),
    .rd_credit_in  (rd_credit[7]),
    .fill_valid_in (fill_valid[7]),
    .fill_part_in  (fill_part[7]),
    .fill_data_in  (fill_data[7]),
    .fill_err_in   (fill_err[7]),
    .cmd_ready_out (cmd_ready[7]),
    .rd_valid_out  (rd_valid[7]),
    .rd_addr_out   (rd_addr[7]),
    .done_out      (stat_done[7]),
    .errors_out    (stat_errors[7]),
    .noc_err_out   (stat_noc_err[7]),
    .panel_out     (stat_panel[7]),
    .scatter_out   (stat_scatter[7]),
    .strobe_in     (pnl_strobe[7]),
    .cw_credit_in  (out_cw_credit[7]),
    .add_out       (pnl_add[7]),
    .scan_in_port  (scan_in[23:21]),
    .scan_out_port (scan_out[23:21]),
    .rst           (slice_rst[7]),
    .cmd_valid     (slice_cmd_valid[7]),
    .cmd_data      (slice_cmd_data[7]),
    .rd_credit     (slice_rd_credit[7]),
    .fill_valid    (slice_fill_valid[7]),
    .fill_part     (slice_fill_part[7]),
    .fill_data     (slice_fill_data[7]),
    .fill_err      (slice_fill_err[7]),
    .pnl_strobe    (slice_pnl_strobe[7]),
    .out_cw_credit (slice_out_cw_credit[7]),
    .pnl_add       (slice_pnl_add[7]),
    .cmd_ready     (slice_cmd_ready[7]),
    .rd_valid      (slice_rd_valid[7]),
    .rd_addr       (slice_rd_addr[7]),
    .stat_done     (slice_stat_done[7]),
    .stat_errors   (slice_stat_errors[7]),
    .stat_noc_err  (slice_stat_noc_err[7]),
    .stat_panel    (slice_stat_panel[7]),
    .stat_scatter  (slice_stat_scatter[7]),
    .scan_in       (slice_scan_in[7]),
    .scan_out      (slice_scan_out[7])
  );

  // ----------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------
  // Chains 3i to 3i+2 run through link i and slice i.
  sfc_slice u_slice0 (
    .clk           (clk),
    .rst           (slice_rst[0]),
    .cmd_valid     (slice_cmd_valid[0]),
    .cmd_ready     (slice_cmd_ready[0]),
    .cmd_data      (slice_cmd_data[0]),
    .rd_valid      (slice_rd_valid[0]),
    .rd_credit     (slice_rd_credit[0]),
    .rd_addr       (slice_rd_addr[0]),
    .fill_valid    (slice_fill_valid[0]),
    .fill_part     (slice_fill_part[0]),
    .fill_data     (slice_fill_data[0]),
    .fill_err      (slice_fill_err[0]),
    .pnl_strobe    (slice_pnl_strobe[0]),
    .pnl_add       (slice_pnl_add[0]),
    .out_valid     (out_valid[0]),
    .out_data      (out_data[0]),
    .out_cw_valid  (out_cw_valid[0]),
    .out_cw_credit (slice_out_cw_credit[0]),
    .out_cw_addr   (out_cw_addr[0]),
    .out_cw_strb   (out_cw_strb[0]),
    .out_cw_last   (out_cw_last[0]),
    .stat_busy     (slice_stat_busy[0]),
    .stat_done     (slice_stat_done[0]),
    .stat_errors   (slice_stat_errors[0]),
    .stat_noc_err  (slice_stat_noc_err[0]),
    .stat_panel    (slice_stat_panel[0]),
    .stat_scatter  (slice_stat_scatter[0]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[0]),
    .scan_out      (slice_scan_out[0])
  );

  sfc_slice u_slice1 (
    .clk           (clk),
    .rst           (slice_rst[1]),
    .cmd_valid     (slice_cmd_valid[1]),
    .cmd_ready     (slice_cmd_ready[1]),
    .cmd_data      (slice_cmd_data[1]),
    .rd_valid      (slice_rd_valid[1]),
    .rd_credit     (slice_rd_credit[1]),
    .rd_addr       (slice_rd_addr[1]),
    .fill_valid    (slice_fill_valid[1]),
    .fill_part     (slice_fill_part[1]),
    .fill_data     (slice_fill_data[1]),
    .fill_err      (slice_fill_err[1]),
    .pnl_strobe    (slice_pnl_strobe[1]),
    .pnl_add       (slice_pnl_add[1]),
    .out_valid     (out_valid[1]),
    .out_data      (out_data[1]),
    .out_cw_valid  (out_cw_valid[1]),
    .out_cw_credit (slice_out_cw_credit[1]),
    .out_cw_addr   (out_cw_addr[1]),
    .out_cw_strb   (out_cw_strb[1]),
    .out_cw_last   (out_cw_last[1]),
    .stat_busy     (slice_stat_busy[1]),
    .stat_done     (slice_stat_done[1]),
    .stat_errors   (slice_stat_errors[1]),
    .stat_noc_err  (slice_stat_noc_err[1]),
    .stat_panel    (slice_stat_panel[1]),
    .stat_scatter  (slice_stat_scatter[1]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[1]),
    .scan_out      (slice_scan_out[1])
  );

  sfc_slice u_slice2 (
    .clk           (clk),
    .rst           (slice_rst[2]),
    .cmd_valid     (slice_cmd_valid[2]),
    .cmd_ready     (slice_cmd_ready[2]),
    .cmd_data      (slice_cmd_data[2]),
    .rd_valid      (slice_rd_valid[2]),
    .rd_credit     (slice_rd_credit[2]),
    .rd_addr       (slice_rd_addr[2]),
    .fill_valid    (slice_fill_valid[2]),
    .fill_part     (slice_fill_part[2]),
    .fill_data     (slice_fill_data[2]),
    .fill_err      (slice_fill_err[2]),
    .pnl_strobe    (slice_pnl_strobe[2]),
    .pnl_add       (slice_pnl_add[2]),
    .out_valid     (out_valid[2]),
    .out_data      (out_data[2]),
    .out_cw_valid  (out_cw_valid[2]),
    .out_cw_credit (slice_out_cw_credit[2]),
    .out_cw_addr   (out_cw_addr[2]),
    .out_cw_strb   (out_cw_strb[2]),
    .out_cw_last   (out_cw_last[2]),
    .stat_busy     (slice_stat_busy[2]),
    .stat_done     (slice_stat_done[2]),
    .stat_errors   (slice_stat_errors[2]),
    .stat_noc_err  (slice_stat_noc_err[2]),
    .stat_panel    (slice_stat_panel[2]),
    .stat_scatter  (slice_stat_scatter[2]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[2]),
    .scan_out      (slice_scan_out[2])
  );

  sfc_slice u_slice3 (
    .clk           (clk),
    .rst           (slice_rst[3]),
    .cmd_valid     (slice_cmd_valid[3]),
    .cmd_ready     (slice_cmd_ready[3]),
    .cmd_data      (slice_cmd_data[3]),
    .rd_valid      (slice_rd_valid[3]),
    .rd_credit     (slice_rd_credit[3]),
    .rd_addr       (slice_rd_addr[3]),
    .fill_valid    (slice_fill_valid[3]),
    .fill_part     (slice_fill_part[3]),
    .fill_data     (slice_fill_data[3]),
    .fill_err      (slice_fill_err[3]),
    .pnl_strobe    (slice_pnl_strobe[3]),
    .pnl_add       (slice_pnl_add[3]),
    .out_valid     (out_valid[3]),
    .out_data      (out_data[3]),
    .out_cw_valid  (out_cw_valid[3]),
    .out_cw_credit (slice_out_cw_credit[3]),
    .out_cw_addr   (out_cw_addr[3]),
    .out_cw_strb   (out_cw_strb[3]),
    .out_cw_last   (out_cw_last[3]),
    .stat_busy     (slice_stat_busy[3]),
    .stat_done     (slice_stat_done[3]),
    .stat_errors   (slice_stat_errors[3]),
    .stat_noc_err  (slice_stat_noc_err[3]),
    .stat_panel    (slice_stat_panel[3]),
    .stat_scatter  (slice_stat_scatter[3]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[3]),
    .scan_out      (slice_scan_out[3])
  );

  sfc_slice u_slice4 (
    .clk           (clk),
    .rst           (slice_rst[4]),
    .cmd_valid     (slice_cmd_valid[4]),
    .cmd_ready     (slice_cmd_ready[4]),
    .cmd_data      (slice_cmd_data[4]),
    .rd_valid      (slice_rd_valid[4]),
    .rd_credit     (slice_rd_credit[4]),
    .rd_addr       (slice_rd_addr[4]),
    .fill_valid    (slice_fill_valid[4]),
    .fill_part     (slice_fill_part[4]),
    .fill_data     (slice_fill_data[4]),
    .fill_err      (slice_fill_err[4]),
    .pnl_strobe    (slice_pnl_strobe[4]),
    .pnl_add       (slice_pnl_add[4]),
    .out_valid     (out_valid[4]),
    .out_data      (out_data[4]),
    .out_cw_valid  (out_cw_valid[4]),
    .out_cw_credit (slice_out_cw_credit[4]),
    .out_cw_addr   (out_cw_addr[4]),
    .out_cw_strb   (out_cw_strb[4]),
    .out_cw_last   (out_cw_last[4]),
    .stat_busy     (slice_stat_busy[4]),
    .stat_done     (slice_stat_done[4]),
    .stat_errors   (slice_stat_errors[4]),
    .stat_noc_err  (slice_stat_noc_err[4]),
    .stat_panel    (slice_stat_panel[4]),
    .stat_scatter  (slice_stat_scatter[4]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[4]),
    .scan_out      (slice_scan_out[4])
  );

  sfc_slice u_slice5 (
    .clk           (clk),
    .rst           (slice_rst[5]),
    .cmd_valid     (slice_cmd_valid[5]),
    .cmd_ready     (slice_cmd_ready[5]),
    .cmd_data      (slice_cmd_data[5]),
    .rd_valid      (slice_rd_valid[5]),
    .rd_credit     (slice_rd_credit[5]),
    .rd_addr       (slice_rd_addr[5]),
    .fill_valid    (slice_fill_valid[5]),
    .fill_part     (slice_fill_part[5]),
    .fill_data     (slice_fill_data[5]),
    .fill_err      (slice_fill_err[5]),
    .pnl_strobe    (slice_pnl_strobe[5]),
    .pnl_add       (slice_pnl_add[5]),
    .out_valid     (out_valid[5]),
    .out_data      (out_data[5]),
    .out_cw_valid  (out_cw_valid[5]),
    .out_cw_credit (slice_out_cw_credit[5]),
    .out_cw_addr   (out_cw_addr[5]),
    .out_cw_strb   (out_cw_strb[5]),
    .out_cw_last   (out_cw_last[5]),
    .stat_busy     (slice_stat_busy[5]),
    .stat_done     (slice_stat_done[5]),
    .stat_errors   (slice_stat_errors[5]),
    .stat_noc_err  (slice_stat_noc_err[5]),
    .stat_panel    (slice_stat_panel[5]),
    .stat_scatter  (slice_stat_scatter[5]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[5]),
    .scan_out      (slice_scan_out[5])
  );

  sfc_slice u_slice6 (
    .clk           (clk),
    .rst           (slice_rst[6]),
    .cmd_valid     (slice_cmd_valid[6]),
    .cmd_ready     (slice_cmd_ready[6]),
    .cmd_data      (slice_cmd_data[6]),
    .rd_valid      (slice_rd_valid[6]),
    .rd_credit     (slice_rd_credit[6]),
    .rd_addr       (slice_rd_addr[6]),
    .fill_valid    (slice_fill_valid[6]),
    .fill_part     (slice_fill_part[6]),
    .fill_data     (slice_fill_data[6]),
    .fill_err      (slice_fill_err[6]),
    .pnl_strobe    (slice_pnl_strobe[6]),
    .pnl_add       (slice_pnl_add[6]),
    .out_valid     (out_valid[6]),
    .out_data      (out_data[6]),
    .out_cw_valid  (out_cw_valid[6]),
    .out_cw_credit (slice_out_cw_credit[6]),
    .out_cw_addr   (out_cw_addr[6]),
    .out_cw_strb   (out_cw_strb[6]),
    .out_cw_last   (out_cw_last[6]),
    .stat_busy     (slice_stat_busy[6]),
    .stat_done     (slice_stat_done[6]),
    .stat_errors   (slice_stat_errors[6]),
    .stat_noc_err  (slice_stat_noc_err[6]),
    .stat_panel    (slice_stat_panel[6]),
    .stat_scatter  (slice_stat_scatter[6]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[6]),
    .scan_out      (slice_scan_out[6])
  );

  sfc_slice u_slice7 (
    .clk           (clk),
    .rst           (slice_rst[7]),
    .cmd_valid     (slice_cmd_valid[7]),
    .cmd_ready     (slice_cmd_ready[7]),
    .cmd_data      (slice_cmd_data[7]),
    .rd_valid      (slice_rd_valid[7]),
    .rd_credit     (slice_rd_credit[7]),
    .rd_addr       (slice_rd_addr[7]),
    .fill_valid    (slice_fill_valid[7]),
    .fill_part     (slice_fill_part[7]),
    .fill_data     (slice_fill_data[7]),
    .fill_err      (slice_fill_err[7]),
    .pnl_strobe    (slice_pnl_strobe[7]),
    .pnl_add       (slice_pnl_add[7]),
    .out_valid     (out_valid[7]),
    .out_data      (out_data[7]),
    .out_cw_valid  (out_cw_valid[7]),
    .out_cw_credit (slice_out_cw_credit[7]),
    .out_cw_addr   (out_cw_addr[7]),
    .out_cw_strb   (out_cw_strb[7]),
    .out_cw_last   (out_cw_last[7]),
    .stat_busy     (slice_stat_busy[7]),
    .stat_done     (slice_stat_done[7]),
    .stat_errors   (slice_stat_errors[7]),
    .stat_noc_err  (slice_stat_noc_err[7]),
    .stat_panel    (slice_stat_panel[7]),
    .stat_scatter  (slice_stat_scatter[7]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan_in[7]),
    .scan_out      (slice_scan_out[7])
  );

  // ----------------------------------------------------------------
  // Scan and unused inputs
  // ----------------------------------------------------------------
  // The top's own chains are stitched after placement.
  localparam int TOP_CHAIN = SLICES * SLICE_CHAINS;

  logic unused_inputs;

  assign unused_inputs = ^{hburst, hprot, haddr[31:12], haddr[1:0], htrans[0],
                           scan_in[SCAN_CHAINS-1:TOP_CHAIN], slice_stat_busy};

  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN] = '0;

endmodule
