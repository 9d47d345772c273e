// ------------------------------------------------------------------
// sfc_dispatcher.sv  Jobs into strips, and job completion
// ------------------------------------------------------------------
module sfc_dispatcher
  import sfc_pkg::*;
  import sfc_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        ahb_in_reset,
  output logic                        orphans_running,

  input  logic                        desc_valid,
  input  descriptor_t                 desc_entry,
  output logic                        desc_pop,

  output logic                        completion_push,
  output completion_t                 completion_entry,
  input  logic [2:0]                  completion_used,

  output logic [SLICES-1:0]           cmd_valid,
  output logic [CMD_WORD_BITS-1:0]    cmd_data,
  input  logic [SLICES-1:0]           cmd_ready,
  input  logic [SLICES-1:0]           stat_done,
  input  logic [SLICES-1:0][15:0]     stat_errors,
  input  logic [SLICES-1:0]           stat_noc_err,
  input  logic [SLICES-1:0]           stat_panel,
  input  logic [SLICES-1:0][7:0]      stat_scatter,

  output logic [PORTS-1:0]            job_start,
  output logic [3:0]                  job_id,
  output logic [11:0]                 job_bands,
  output logic [9:0]                  job_strips,
  input  logic [PORTS-1:0]            job_done,
  output logic [PORTS-1:0]            depth_write,
  output logic [7:0]                  depth_value,
  output logic [SLICES-1:0]           tag_push,
  output logic [SLOT_BITS-1:0]        tag_slot,

  input  logic                        write_done,
  input  logic [SLOT_BITS-1:0]        write_slot,
  input  logic                        write_error,
  input  logic                        write_last
);

  // ----------------------------------------------------------------
  // Current job
  // ----------------------------------------------------------------
  logic                 current_valid;
  logic                 current_started;
  logic                 current_orphan;
  logic [1:0]           current_op;
  logic                 current_transpose;
  logic [1:0]           current_port;
  logic [3:0]           current_id;
  logic [11:0]          current_bands;
  logic [9:0]           current_strips;
  logic [ADDR_BITS-1:0] rowptr_stride;
  logic [ADDR_BITS-1:0] index_stride;
  logic [ADDR_BITS-1:0] value_stride;
  logic [19:0]          dense_pitch;
  logic [SLOT_BITS-1:0] current_slot;
  logic [9:0]           strip;
  logic [ADDR_BITS-1:0] rowptr_addr;
  logic [ADDR_BITS-1:0] index_addr;
  logic [ADDR_BITS-1:0] value_addr;
  logic [ADDR_BITS-1:0] dense_addr;

  logic                 expand;
  logic                 job_pop;
  logic                 configure_pop;
  logic                 start;
  logic                 push;
  logic [2:0]           push_slice;
  logic                 sent;
  logic                 last_strip;

  logic [JOB_SLOTS-1:0] slot_active;
  logic                 free_any;
  logic [SLOT_BITS-1:0] free_slot;
  logic [PORTS-1:0]     port_busy;

  // The queue is looked at a cycle ahead and taken from at most every
  // other cycle. A depth entry is taken once every job ahead of it has
  // started.
  logic desc_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_seen <= 1'b0;
    end else begin
      desc_seen <= desc_valid && !desc_pop;
    end
  end

  assign job_pop       = desc_seen && !ahb_in_reset && !desc_entry.configure && !current_valid;
  assign configure_pop = desc_seen && !ahb_in_reset && desc_entry.configure && (!current_valid || current_started);
  assign desc_pop      = job_pop || configure_pop;

  assign expand     = !current_op[1];
  assign start      = current_valid && !current_started && free_any && (!expand || !port_busy[current_port]);
  assign last_strip = strip == current_strips - 10'd1;

  always_ff @(posedge clk) begin
    if (job_pop) begin
      current_op        <= desc_entry.op;
      current_transpose <= desc_entry.transpose;
      current_port      <= desc_entry.port;
      current_id        <= desc_entry.id;
      current_bands     <= desc_entry.bands;
      current_strips    <= desc_entry.strips;
      rowptr_stride     <= desc_entry.rowptr_stride;
      index_stride      <= desc_entry.index_stride;
      value_stride      <= desc_entry.value_stride;
      dense_pitch       <= desc_entry.dense_pitch;
    end
  end

  // Strip addresses grow by the stride once a strip's words are sent,
  // and a dense strip is 128 bytes.
  always_ff @(posedge clk) begin
    if (job_pop) begin
      strip       <= '0;
      rowptr_addr <= desc_entry.rowptr_base;
      index_addr  <= desc_entry.index_base;
      value_addr  <= desc_entry.value_base;
      dense_addr  <= desc_entry.dense_base;
    end else if (sent) begin
      strip       <= strip + 10'd1;
      rowptr_addr <= rowptr_addr + rowptr_stride;
      index_addr  <= index_addr + index_stride;
      value_addr  <= value_addr + value_stride;
      dense_addr  <= dense_addr + ADDR_BITS'(2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid   <= 1'b0;
      current_started <= 1'b0;
      current_orphan  <= 1'b0;
      current_slot    <= '0;
    end else begin
      if (job_pop) begin
        current_valid   <= 1'b1;
        current_started <= 1'b0;
        current_orphan  <= 1'b0;
      end else if (start) begin
        current_started <= 1'b1;
        current_slot    <= free_slot;
      end else if (sent && last_strip) begin
        current_valid <= 1'b0;
      end
      if (ahb_in_reset && current_valid) begin
        current_orphan <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Ports and configuration
  // ----------------------------------------------------------------
  logic [SLOT_BITS-1:0] port_slot [PORTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      port_busy   <= '0;
      port_slot   <= '{default: '0};
      job_start   <= '0;
      job_id      <= '0;
      job_bands   <= '0;
      job_strips  <= '0;
      depth_write <= '0;
      depth_value <= '0;
    end else begin
      job_start   <= '0;
      depth_write <= '0;
      for (int port = 0; port < PORTS; port++) begin
        if (job_done[port]) begin
          port_busy[port] <= 1'b0;
        end
      end
      if (start && expand) begin
        port_busy[current_port] <= 1'b1;
        port_slot[current_port] <= free_slot;
        job_start[current_port] <= 1'b1;
        job_id                  <= current_id;
        job_bands               <= current_bands;
        job_strips              <= current_strips;
      end
      if (configure_pop) begin
        depth_write[desc_entry.port] <= 1'b1;
        depth_value                  <= desc_entry.bands[7:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Strip assignment
  // ----------------------------------------------------------------
  // The target slice is chosen a cycle ahead. A strip leaves as
  // CMD_WORDS consecutive words and is followed by one idle cycle, so
  // that the choice always sees the strips held and the next strip.
  logic [1:0]        strips_held [SLICES];
  logic [SLICES-1:0] ready_q;
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] compress_eligible;
  logic              compress_any;
  logic [2:0]        compress_slice;
  logic [2:0]        low_slice;
  logic [2:0]        high_slice;
  logic [2:0]        expand_slice;
  logic              target_free;
  logic [2:0]        target_slice;
  logic              sending;
  logic              sent_last;
  logic [2:0]        word;
  logic [2:0]        send_slice;

  // A port's pair is slices k and k+3, or 6 and 7 for port 3.
  function automatic logic [1:0] port_of(input int slice);
    return slice >= 6 ? 2'd3 : 2'(slice % 3);
  endfunction

  assign low_slice    = current_port == 2'd3 ? 3'd6 : 3'(current_port);
  assign high_slice   = current_port == 2'd3 ? 3'd7 : 3'(current_port) + 3'd3;
  assign expand_slice = strip[0] ? high_slice : low_slice;

  // cmd_ready comes from the far side of the top channel and is only a
  // guard against a slice in reset, so it is registered once more here.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
    end else begin
      ready_q <= cmd_ready;
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_free[slice]        = strips_held[slice] != 2'd2 && ready_q[slice];
      compress_eligible[slice] = slice_free[slice] && !port_busy[port_of(slice)];
    end
  end

  sfc_rr_arbiter #(
    .N (SLICES)
  ) u_compress_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (compress_eligible),
    .accept  (push && !expand),
    .any     (compress_any),
    .choice  (compress_slice)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      target_free  <= 1'b0;
      target_slice <= '0;
    end else begin
      target_free  <= expand ? slice_free[expand_slice] : compress_any;
      target_slice <= expand ? expand_slice : compress_slice;
    end
  end

  assign push_slice = target_slice;
  assign push       = current_valid && current_started && target_free && !sending && !sent_last;
  assign sent       = sending && word == 3'(CMD_WORDS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sending    <= 1'b0;
      sent_last  <= 1'b0;
      word       <= '0;
      send_slice <= '0;
      cmd_valid  <= '0;
      tag_push   <= '0;
      tag_slot   <= '0;
    end else begin
      sent_last <= sent;
      cmd_valid <= '0;
      tag_push  <= '0;
      if (push) begin
        sending                <= 1'b1;
        word                   <= 3'd1;
        send_slice             <= push_slice;
        cmd_valid[push_slice]  <= 1'b1;
        tag_push[push_slice]   <= !expand;
        tag_slot               <= current_slot;
      end else if (sending) begin
        sending                <= !sent;
        word                   <= word + 3'd1;
        cmd_valid[send_slice]  <= 1'b1;
      end
    end
  end

  // Word w carries bits 32w+31:32w of the assignment, the last word
  // padded with zeros.
  strip_cmd_t                         next_cmd;
  logic [CMD_WORDS*CMD_WORD_BITS-1:0] cmd_words;
  logic [2:0]                         word_index;
  logic                               cmd_clk;

  assign next_cmd.op          = current_op;
  assign next_cmd.transpose   = current_transpose;
  assign next_cmd.strip       = strip;
  assign next_cmd.bands       = current_bands;
  assign next_cmd.rowptr_addr = rowptr_addr;
  assign next_cmd.index_addr  = index_addr;
  assign next_cmd.value_addr  = value_addr;
  assign next_cmd.dense_addr  = dense_addr;
  assign next_cmd.dense_pitch = dense_pitch;

  assign cmd_words  = (CMD_WORDS*CMD_WORD_BITS)'(next_cmd);
  assign word_index = sending ? word : 3'd0;

  sfc_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (push || sending),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data <= cmd_words[word_index*CMD_WORD_BITS +: CMD_WORD_BITS];
  end

  // ----------------------------------------------------------------
  // Strips held by each slice
  // ----------------------------------------------------------------
  // Two entries a slice, oldest first. A panel belongs to the oldest
  // strip that still has panels to report. The reported figures stay in
  // the slice links until the event is taken.
  logic [SLOT_BITS-1:0] held_slot  [SLICES][2];
  logic [11:0]          held_left  [SLICES][2];
  logic [1:0]           held_open  [SLICES];
  logic [SLICES-1:0]    held_head;
  logic [SLICES-1:0]    panel_pending;
  logic [SLOT_BITS-1:0] panel_slot [SLICES];
  logic [SLICES-1:0]    done_pending;
  logic [SLOT_BITS-1:0] done_slot  [SLICES];
  logic [SLICES-1:0]    panel_taken;
  logic [SLICES-1:0]    done_taken;

  logic [SLICES-1:0] tail;
  logic [SLICES-1:0] target;
  logic [SLICES-1:0] pushed;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      tail[slice]   = held_head[slice] ^ strips_held[slice][0];
      target[slice] = held_open[slice][held_head[slice]] ? held_head[slice] : !held_head[slice];
      pushed[slice] = push && push_slice == 3'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        strips_held[slice] <= '0;
        held_open[slice]   <= '0;
      end
      held_head     <= '0;
      panel_pending <= '0;
      done_pending  <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (stat_panel[slice]) begin
          held_open[slice][target[slice]] <= held_left[slice][target[slice]] != 12'd1;
          panel_pending[slice]            <= 1'b1;
        end else if (panel_taken[slice]) begin
          panel_pending[slice] <= 1'b0;
        end

        if (stat_done[slice]) begin
          done_pending[slice]                <= 1'b1;
          held_head[slice]                   <= !held_head[slice];
          held_open[slice][held_head[slice]] <= 1'b0;
        end else if (done_taken[slice]) begin
          done_pending[slice] <= 1'b0;
        end

        if (pushed[slice]) begin
          held_open[slice][tail[slice]] <= 1'b1;
        end

        strips_held[slice] <= strips_held[slice] + 2'(pushed[slice]) - 2'(stat_done[slice]);
      end
    end
  end

  // Slots and panel counts of the strips held, qualified by held_open
  // and the pending flags
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (stat_panel[slice]) begin
        held_left[slice][target[slice]] <= held_left[slice][target[slice]] - 12'd1;
        panel_slot[slice]               <= held_slot[slice][target[slice]];
      end

      if (stat_done[slice]) begin
        done_slot[slice] <= held_slot[slice][held_head[slice]];
      end

      if (pushed[slice]) begin
        held_slot[slice][tail[slice]] <= current_slot;
        held_left[slice][tail[slice]] <= current_bands;
      end
    end
  end

  // ----------------------------------------------------------------
  // Status events
  // ----------------------------------------------------------------
  // A strip's done waits behind its own slice's panel, so a job's sums
  // are whole when its last strip is counted. One event of each kind is
  // taken a cycle, registered, and added into the job table in the next.
  logic                 panel_any;
  logic [2:0]           panel_pick;
  logic                 done_any;
  logic [2:0]           done_pick;
  logic                 panel_event;
  logic [SLOT_BITS-1:0] panel_event_slot;
  logic [7:0]           panel_event_scatter;
  logic                 done_event;
  logic [SLOT_BITS-1:0] done_event_slot;
  logic [15:0]          done_event_errors;
  logic                 done_event_noc;
  logic                 write_event;
  logic [SLOT_BITS-1:0] write_event_slot;
  logic                 write_event_error;
  logic                 write_event_last;

  sfc_rr_arbiter #(
    .N (SLICES)
  ) u_panel_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (panel_pending),
    .accept  (1'b1),
    .any     (panel_any),
    .choice  (panel_pick)
  );

  sfc_rr_arbiter #(
    .N (SLICES)
  ) u_done_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (done_pending & ~panel_pending),
    .accept  (1'b1),
    .any     (done_any),
    .choice  (done_pick)
  );

  always_comb begin
    panel_taken = '0;
    done_taken  = '0;
    panel_taken[panel_pick] = panel_any;
    done_taken[done_pick]   = done_any;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_event <= 1'b0;
      done_event  <= 1'b0;
      write_event <= 1'b0;
    end else begin
      panel_event <= panel_any;
      done_event  <= done_any;
      write_event <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    panel_event_slot    <= panel_slot[panel_pick];
    panel_event_scatter <= stat_scatter[panel_pick];
    done_event_slot     <= done_slot[done_pick];
    done_event_errors   <= stat_errors[done_pick];
    done_event_noc      <= stat_noc_err[done_pick];
    write_event_slot    <= write_slot;
    write_event_error   <= write_error;
    write_event_last    <= write_last;
  end

  // ----------------------------------------------------------------
  // Job table
  // ----------------------------------------------------------------
  // A slot counts down the reports its job still waits for: one strip
  // done for each strip, and for compress one last write as well.
  logic [JOB_SLOTS-1:0] slot_orphan;
  logic [3:0]           slot_id          [JOB_SLOTS];
  logic [10:0]          slot_remaining   [JOB_SLOTS];
  logic [JOB_SLOTS-1:0] slot_tile_done;
  logic [JOB_SLOTS-1:0] slot_noc_error;
  logic [JOB_SLOTS-1:0] slot_write_error;
  logic [25:0]          slot_errors      [JOB_SLOTS];
  logic [21:0]          slot_panels      [JOB_SLOTS];
  logic [19:0]          slot_scatter_sum [JOB_SLOTS];
  logic [7:0]           slot_scatter_max [JOB_SLOTS];
  logic [JOB_SLOTS-1:0] slot_complete;
  logic [JOB_SLOTS-1:0] finish;
  logic                 finish_any;
  logic [SLOT_BITS-1:0] finish_slot;

  // The lowest free slot is found a cycle ahead, and a new job's entry
  // is written one cycle after its start.
  logic [JOB_SLOTS-1:0] next_active;
  logic [JOB_SLOTS-1:0] init;
  logic                 init_orphan;
  logic                 init_compress;
  logic [3:0]           init_id;
  logic [9:0]           init_strips;

  always_ff @(posedge clk) begin
    if (rst) begin
      init          <= '0;
      init_orphan   <= 1'b0;
      init_compress <= 1'b0;
      init_id       <= '0;
      init_strips   <= '0;
    end else begin
      init          <= JOB_SLOTS'(start) << free_slot;
      init_orphan   <= current_orphan;
      init_compress <= !expand;
      init_id       <= current_id;
      init_strips   <= current_strips;
    end
  end

  always_comb begin
    next_active = (slot_active | init) & ~finish;
    if (start) begin
      next_active[free_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_any  <= 1'b1;
      free_slot <= '0;
    end else begin
      free_any  <= 1'b0;
      free_slot <= '0;
      for (int slot = JOB_SLOTS - 1; slot >= 0; slot--) begin
        if (!next_active[slot]) begin
          free_any  <= 1'b1;
          free_slot <= SLOT_BITS'(slot);
        end
      end
    end
  end

  // sums of the events in hand
  logic [21:0] panels_next;
  logic [20:0] scatter_total;
  logic [19:0] scatter_sum_next;
  logic [7:0]  scatter_max_next;
  logic [25:0] errors_next;

  assign panels_next      = slot_panels[panel_event_slot] + 22'd1;
  assign scatter_total    = 21'(slot_scatter_sum[panel_event_slot]) + 21'(panel_event_scatter);
  assign scatter_sum_next = scatter_total[20] ? '1 : scatter_total[19:0];
  assign scatter_max_next = panel_event_scatter > slot_scatter_max[panel_event_slot]
                          ? panel_event_scatter : slot_scatter_max[panel_event_slot];
  assign errors_next      = slot_errors[done_event_slot] + 26'(done_event_errors);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= '0;
    end else begin
      slot_active <= (slot_active & ~finish) | init;
    end
  end

  // The rest of an entry is written when its job starts and is
  // qualified by slot_active.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < JOB_SLOTS; slot++) begin
      logic panel_hit;
      logic done_hit;
      logic write_hit;

      panel_hit = panel_event && panel_event_slot == SLOT_BITS'(slot);
      done_hit  = done_event && done_event_slot == SLOT_BITS'(slot);
      write_hit = write_event && write_event_slot == SLOT_BITS'(slot);

      if (init[slot]) begin
        slot_orphan[slot]      <= init_orphan;
        slot_id[slot]          <= init_id;
        slot_remaining[slot]   <= init_compress ? {init_strips, 1'b0} : 11'(init_strips);
        slot_tile_done[slot]   <= init_compress;
        slot_noc_error[slot]   <= 1'b0;
        slot_write_error[slot] <= 1'b0;
        slot_errors[slot]      <= '0;
        slot_panels[slot]      <= '0;
        slot_scatter_sum[slot] <= '0;
        slot_scatter_max[slot] <= '0;
      end else begin
        slot_remaining[slot] <= slot_remaining[slot] - 11'(done_hit) - 11'(write_hit && write_event_last);
      end

      if (panel_hit) begin
        slot_panels[slot]      <= panels_next;
        slot_scatter_sum[slot] <= scatter_sum_next;
        slot_scatter_max[slot] <= scatter_max_next;
      end

      if (done_hit) begin
        slot_errors[slot]    <= errors_next;
        slot_noc_error[slot] <= slot_noc_error[slot] || done_event_noc;
      end

      if (write_hit && write_event_error) begin
        slot_write_error[slot] <= 1'b1;
      end

      for (int port = 0; port < PORTS; port++) begin
        if (job_done[port] && port_slot[port] == SLOT_BITS'(slot)) begin
          slot_tile_done[slot] <= 1'b1;
        end
      end

      if (ahb_in_reset) begin
        slot_orphan[slot] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Completion
  // ----------------------------------------------------------------
  // Jobs from before an AHB reset, shown in STATUS bit 4.
  always_ff @(posedge clk) begin
    if (rst) begin
      orphans_running <= 1'b0;
    end else begin
      orphans_running <= |(slot_active & slot_orphan) || (current_valid && current_orphan);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_complete <= '0;
    end else begin
      for (int slot = 0; slot < JOB_SLOTS; slot++) begin
        slot_complete[slot] <= slot_active[slot] && !finish[slot]
                            && slot_tile_done[slot] && slot_remaining[slot] == '0;
      end
    end
  end

  // An orphaned job's entry is dropped, and others wait for room. The
  // entry goes straight from the table into the queue.
  always_comb begin
    finish_any  = 1'b0;
    finish_slot = '0;
    for (int slot = JOB_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_complete[slot] && (slot_orphan[slot] || completion_used != 3'd4)) begin
        finish_any  = 1'b1;
        finish_slot = SLOT_BITS'(slot);
      end
    end
    finish = '0;
    finish[finish_slot] = finish_any;
  end

  assign completion_push              = finish_any && !slot_orphan[finish_slot];
  assign completion_entry.id          = slot_id[finish_slot];
  assign completion_entry.noc_error   = slot_noc_error[finish_slot];
  assign completion_entry.write_error = slot_write_error[finish_slot];
  assign completion_entry.errors      = slot_errors[finish_slot];
  assign completion_entry.panels      = slot_panels[finish_slot];
  assign completion_entry.scatter_sum = slot_scatter_sum[finish_slot][19:4];
  assign completion_entry.scatter_max = slot_scatter_max[finish_slot];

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

  // A link holds a report only until the slice's next one, so every
  // event must be taken before that.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      stat_panel[slice] |-> !panel_pending[slice]);
    assert property (@(posedge clk) disable iff (rst || !reset_seen)
      stat_done[slice] |-> !done_pending[slice] && strips_held[slice] != 2'd0);
  end
`endif

endmodule
