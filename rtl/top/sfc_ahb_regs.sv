// ------------------------------------------------------------------
// sfc_ahb_regs.sv  AHB-Lite slave, registers and job submission
// ------------------------------------------------------------------
module sfc_ahb_regs
  import sfc_top_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic        htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        ahb_hold,
  input  logic        core_in_reset,
  input  logic        orphans_running,

  output logic        desc_push,
  output descriptor_t desc_entry,
  input  logic [2:0]  desc_used,

  input  logic [2:0]                 completion_level,
  input  logic [COMPLETION_BITS-1:0] completion_words [4],
  output logic                       completion_pop
);

  // ----------------------------------------------------------------
  // Register map, word offsets
  // ----------------------------------------------------------------
  localparam logic [4:0] REG_ID            = 5'd0;
  localparam logic [4:0] REG_CTRL          = 5'd1;
  localparam logic [4:0] REG_STATUS        = 5'd2;
  localparam logic [4:0] REG_IRQ_STATUS    = 5'd3;
  localparam logic [4:0] REG_JOB_OP        = 5'd4;
  localparam logic [4:0] REG_JOB_SHAPE     = 5'd5;
  localparam logic [4:0] REG_ROWPTR_BASE   = 5'd6;
  localparam logic [4:0] REG_ROWPTR_STRIDE = 5'd7;
  localparam logic [4:0] REG_INDEX_BASE    = 5'd8;
  localparam logic [4:0] REG_INDEX_STRIDE  = 5'd9;
  localparam logic [4:0] REG_VALUE_BASE    = 5'd10;
  localparam logic [4:0] REG_VALUE_STRIDE  = 5'd11;
  localparam logic [4:0] REG_DENSE_BASE    = 5'd12;
  localparam logic [4:0] REG_DENSE_PITCH   = 5'd13;
  localparam logic [4:0] REG_DOORBELL      = 5'd14;
  localparam logic [4:0] REG_CREDIT_DEPTH0 = 5'd16;
  localparam logic [4:0] REG_DONE_COUNT    = 5'd20;
  localparam logic [4:0] REG_DONE_JOB      = 5'd21;
  localparam logic [4:0] REG_DONE_ERRORS   = 5'd22;
  localparam logic [4:0] REG_DONE_PANELS   = 5'd23;
  localparam logic [4:0] REG_DONE_SCATTER  = 5'd24;

  localparam logic [31:0] ID_VALUE = 32'h5FC0_0100;

  // hresetn is synchronous to hclk, so a transfer in the first cycle
  // after its release is taken like any other.
  logic ahb_rst;

  assign ahb_rst = !hresetn;

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------
  logic [1:0]  ctrl;
  logic [2:0]  irq_status;
  logic [1:0]  job_op;
  logic        job_transpose;
  logic [1:0]  job_port;
  logic [3:0]  job_id;
  logic [11:0] job_bands;
  logic [9:0]  job_strips;
  logic [25:0] rowptr_base;
  logic [25:0] rowptr_stride;
  logic [25:0] index_base;
  logic [25:0] index_stride;
  logic [25:0] value_base;
  logic [25:0] value_stride;
  logic [25:0] dense_base;
  logic [25:0] dense_pitch;
  logic [7:0]  credit_depth [PORTS];
  logic [3:0]  depths_written;
  logic [3:0]  resend;
  logic [31:0] done_count;
  logic        done_valid;
  completion_t done_entry;
  logic [4:0]  in_flight;

  // ----------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------
  logic        transfer;
  logic [4:0]  address_index;
  logic        address_mapped;
  logic        address_doorbell;
  logic        address_depth;
  logic        data_write;
  logic        data_read;
  logic [4:0]  data_index;
  logic        depth_wait;
  logic        error_first;
  logic        error_second;
  logic        resend_active;
  logic        queue_full_next;
  logic [1:0]  op_next;
  logic [11:0] bands_next;
  logic [9:0]  strips_next;
  logic [5:0]  pitch_high_next;
  logic        doorbell_refused;
  logic        refused;

  assign transfer         = hsel && htrans && hready;
  assign address_index    = haddr[6:2];
  assign address_mapped   = haddr[11:7] == '0 && address_index <= REG_DONE_SCATTER && address_index != 5'd15;
  assign address_doorbell = hwrite && address_index == REG_DOORBELL;
  assign address_depth    = hwrite && address_index[4:2] == REG_CREDIT_DEPTH0[4:2];
  assign resend_active    = core_in_reset || ahb_hold || resend != '0;

  // A staging register written in the data phase now in progress is
  // checked at its new value, and so is the queue.
  always_comb begin
    op_next         = job_op;
    bands_next      = job_bands;
    strips_next     = job_strips;
    pitch_high_next = dense_pitch[25:20];
    if (data_write && data_index == REG_JOB_OP) begin
      op_next = hwdata[1:0];
    end
    if (data_write && data_index == REG_JOB_SHAPE) begin
      bands_next  = hwdata[11:0];
      strips_next = hwdata[25:16];
    end
    if (data_write && data_index == REG_DENSE_PITCH) begin
      pitch_high_next = hwdata[31:26];
    end
  end

  assign queue_full_next  = 4'(desc_used) + 4'(desc_push) >= 4'd4;
  assign doorbell_refused = resend_active || depths_written != '1 || orphans_running || queue_full_next
                         || op_next == 2'd3 || bands_next == '0 || strips_next == '0 || pitch_high_next != '0;
  assign refused          = hsize != 3'b010 || !address_mapped || (address_doorbell && doorbell_refused);

  // A depth write is decided on its data, which arrives too late for a
  // response in the same cycle, so it takes one wait state.
  logic depth_taken;
  logic depth_refused;

  assign depth_refused = hwdata[7:0] == '0 || (!resend_active && desc_used == 3'd4);
  assign depth_taken   = depth_wait && !depth_refused;

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      data_write   <= 1'b0;
      data_read    <= 1'b0;
      data_index   <= '0;
      depth_wait   <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write   <= transfer && !refused && hwrite && !address_depth;
      data_read    <= transfer && !refused && !hwrite;
      depth_wait   <= transfer && !refused && address_depth;
      error_first  <= (transfer && refused) || (depth_wait && depth_refused);
      error_second <= error_first;
      if (transfer) begin
        data_index <= address_index;
      end
    end
  end

  // ERROR takes two cycles, the first with hreadyout low.
  assign hreadyout = !(depth_wait || error_first);
  assign hresp     = error_first || error_second;

  // ----------------------------------------------------------------
  // Writes
  // ----------------------------------------------------------------
  logic       doorbell;
  logic [1:0] depth_port;
  logic       take;

  assign doorbell   = data_write && data_index == REG_DOORBELL;
  assign depth_port = data_index[1:0];
  assign take       = data_write && data_index == REG_DONE_JOB && done_valid;

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      ctrl          <= '0;
      job_op        <= '0;
      job_transpose <= 1'b0;
      job_port      <= '0;
      job_id        <= '0;
      job_bands     <= '0;
      job_strips    <= '0;
      rowptr_base   <= '0;
      rowptr_stride <= '0;
      index_base    <= '0;
      index_stride  <= '0;
      value_base    <= '0;
      value_stride  <= '0;
      dense_base    <= '0;
      dense_pitch   <= '0;
    end else if (data_write) begin
      case (data_index)
        REG_CTRL: begin
          ctrl <= hwdata[1:0];
        end
        REG_JOB_OP: begin
          job_op        <= hwdata[1:0];
          job_transpose <= hwdata[2];
          job_port      <= hwdata[5:4];
          job_id        <= hwdata[11:8];
        end
        REG_JOB_SHAPE: begin
          job_bands  <= hwdata[11:0];
          job_strips <= hwdata[25:16];
        end
        REG_ROWPTR_BASE:   rowptr_base   <= hwdata[31:6];
        REG_ROWPTR_STRIDE: rowptr_stride <= hwdata[31:6];
        REG_INDEX_BASE:    index_base    <= hwdata[31:6];
        REG_INDEX_STRIDE:  index_stride  <= hwdata[31:6];
        REG_VALUE_BASE:    value_base    <= hwdata[31:6];
        REG_VALUE_STRIDE:  value_stride  <= hwdata[31:6];
        REG_DENSE_BASE:    dense_base    <= hwdata[31:6];
        REG_DENSE_PITCH:   dense_pitch   <= hwdata[31:6];
        default: ;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      credit_depth   <= '{default: CREDIT_DEPTH_RESET};
      depths_written <= '0;
    end else if (depth_taken) begin
      credit_depth[depth_port]   <= hwdata[7:0];
      depths_written[depth_port] <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------
  // After a core reset every depth is sent again, lowest port first. A
  // depth written before that is over rides with the resend, so the
  // resend always goes ahead of software's own entries.
  logic       resend_push;
  logic [1:0] resend_port;
  logic       depth_push;

  always_comb begin
    resend_port = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (resend[port]) begin
        resend_port = 2'(port);
      end
    end
  end

  assign resend_push = !core_in_reset && !ahb_hold && resend != '0 && !doorbell && !depth_wait && desc_used != 3'd4;
  assign depth_push  = depth_taken && !resend_active;

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      resend <= '0;
    end else if (core_in_reset) begin
      resend <= '1;
    end else begin
      if (resend_push) begin
        resend[resend_port] <= 1'b0;
      end
      if (depth_taken) begin
        resend[depth_port] <= resend_active;
      end
    end
  end

  assign desc_push = doorbell || depth_push || resend_push;

  always_comb begin
    desc_entry = '0;
    if (doorbell) begin
      desc_entry.op            = job_op;
      desc_entry.transpose     = job_transpose;
      desc_entry.port          = job_port;
      desc_entry.id            = job_id;
      desc_entry.bands         = job_bands;
      desc_entry.strips        = job_strips;
      desc_entry.rowptr_base   = rowptr_base;
      desc_entry.rowptr_stride = rowptr_stride;
      desc_entry.index_base    = index_base;
      desc_entry.index_stride  = index_stride;
      desc_entry.value_base    = value_base;
      desc_entry.value_stride  = value_stride;
      desc_entry.dense_base    = dense_base;
      desc_entry.dense_pitch   = dense_pitch[19:0];
    end else if (depth_push) begin
      desc_entry.configure  = 1'b1;
      desc_entry.port       = depth_port;
      desc_entry.bands[7:0] = hwdata[7:0];
    end else begin
      desc_entry.configure  = 1'b1;
      desc_entry.port       = resend_port;
      desc_entry.bands[7:0] = credit_depth[resend_port];
    end
  end

  // ----------------------------------------------------------------
  // Completion queue
  // ----------------------------------------------------------------
  // DONE_JOB shows a copy of the queue's head as it will be after this
  // cycle's take, so a read right after a take sees the next entry. The
  // copy also keeps the queue's words, which the core writes, off the
  // read data path.
  completion_t queued [4];
  logic [3:0]  queued_failed;
  logic        completion_reset;
  logic [2:0]  announced;
  logic [2:0]  level_after;
  logic        arrival;
  logic        arrival_error;

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      queued[place]        = completion_t'(completion_words[place]);
      queued_failed[place] = queued[place].noc_error || queued[place].write_error || queued[place].errors != '0;
    end
  end

  assign completion_reset = ahb_rst || core_in_reset;
  assign completion_pop   = take;
  assign level_after      = completion_level - 3'(take);

  always_ff @(posedge hclk) begin
    if (completion_reset) begin
      done_valid <= 1'b0;
      done_entry <= '0;
    end else begin
      done_valid <= level_after != '0;
      done_entry <= level_after != '0 ? queued[{1'b0, take}] : '0;
    end
  end

  // The count is kept in halves to shorten the carry.
  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      done_count <= '0;
    end else if (take) begin
      done_count[15:0] <= done_count[15:0] + 16'd1;
      if (done_count[15:0] == '1) begin
        done_count[31:16] <= done_count[31:16] + 16'd1;
      end
    end
  end

  // Entries are announced as they become visible.
  always_comb begin
    arrival       = !core_in_reset && completion_level > announced;
    arrival_error = 1'b0;
    for (int place = 0; place < 4; place++) begin
      if (arrival && 3'(place) >= announced && 3'(place) < completion_level && queued_failed[place]) begin
        arrival_error = 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (completion_reset) begin
      announced <= '0;
    end else begin
      announced <= level_after;
    end
  end

  // ----------------------------------------------------------------
  // Interrupts and jobs in flight
  // ----------------------------------------------------------------
  // IRQ_STATUS bit 2 marks the core leaving reset, and an event that
  // meets a clearing write in the same cycle stays set.
  logic core_was_in_reset;

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      irq_status        <= '0;
      core_was_in_reset <= 1'b0;
      in_flight         <= '0;
    end else begin
      core_was_in_reset <= core_in_reset;
      if (data_write && data_index == REG_IRQ_STATUS) begin
        irq_status <= irq_status & ~hwdata[2:0];
      end
      if (arrival) begin
        irq_status[0] <= 1'b1;
      end
      if (arrival_error) begin
        irq_status[1] <= 1'b1;
      end
      if (core_was_in_reset && !core_in_reset) begin
        irq_status[2] <= 1'b1;
      end
      if (core_in_reset) begin
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + 5'(doorbell) - 5'(completion_level - announced);
      end
    end
  end

  assign irq = (irq_status[0] && ctrl[0]) || (irq_status[1] && ctrl[1]) || irq_status[2];

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------
  logic [3:0] in_flight_shown;
  logic       malformed;
  logic       done_failed;

  assign in_flight_shown = in_flight[4] ? 4'hF : in_flight[3:0];
  assign malformed       = done_entry.errors != '0;
  assign done_failed     = malformed || done_entry.noc_error || done_entry.write_error;

  always_comb begin
    hrdata = '0;
    if (data_read) begin
      case (data_index)
        REG_ID:            hrdata = ID_VALUE;
        REG_CTRL:          hrdata[1:0] = ctrl;
        REG_STATUS:        hrdata[11:0] = {in_flight_shown, 3'd0, orphans_running,
                                           resend_active || depths_written != '1, core_in_reset,
                                           desc_used == 3'd4, in_flight != '0};
        REG_IRQ_STATUS:    hrdata[2:0] = irq_status;
        REG_JOB_OP:        hrdata[11:0] = {job_id, 2'd0, job_port, 1'b0, job_transpose, job_op};
        REG_JOB_SHAPE:     hrdata = {6'd0, job_strips, 4'd0, job_bands};
        REG_ROWPTR_BASE:   hrdata = {rowptr_base, 6'd0};
        REG_ROWPTR_STRIDE: hrdata = {rowptr_stride, 6'd0};
        REG_INDEX_BASE:    hrdata = {index_base, 6'd0};
        REG_INDEX_STRIDE:  hrdata = {index_stride, 6'd0};
        REG_VALUE_BASE:    hrdata = {value_base, 6'd0};
        REG_VALUE_STRIDE:  hrdata = {value_stride, 6'd0};
        REG_DENSE_BASE:    hrdata = {dense_base, 6'd0};
        REG_DENSE_PITCH:   hrdata = {dense_pitch, 6'd0};
        REG_DONE_COUNT:    hrdata = done_count;
        REG_DONE_JOB:      hrdata = {done_valid, 19'd0, malformed, done_entry.write_error, done_entry.noc_error,
                                     done_failed, 4'd0, done_entry.id};
        REG_DONE_ERRORS:   hrdata[25:0] = done_entry.errors;
        REG_DONE_PANELS:   hrdata[21:0] = done_entry.panels;
        REG_DONE_SCATTER:  hrdata[23:0] = {done_entry.scatter_max, done_entry.scatter_sum};
        default: begin
          if (data_index[4:2] == REG_CREDIT_DEPTH0[4:2]) begin
            hrdata[7:0] = credit_depth[data_index[1:0]];
          end
        end
      endcase
    end
  end

endmodule
