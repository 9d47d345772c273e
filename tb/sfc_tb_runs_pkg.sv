// ------------------------------------------------------------------
// sfc_tb_runs_pkg.sv  Runs of the testbench and their register access
// ------------------------------------------------------------------
package sfc_tb_runs_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import sfc_model_pkg::*;
  import sfc_tb_pkg::*;

  // One-edge resets: cycles watched after a core reset, rounds of reads
  // after an AHB reset, and the steps of the hclk phase
  localparam int EDGE_WINDOW     = 600;
  localparam int AHB_READ_ROUNDS = 4;
  localparam int CORE_PHASE_STEP = 250;
  localparam int AHB_PHASE_STEP  = 40;

  // Core reset under STATUS reads: steps of the hclk phase, and the most
  // reads before STATUS must be back to zero
  localparam int STATUS_PHASE_STEP = 250;
  localparam int STATUS_READ_LIMIT = 200;

  // Completion queue fills: rounds, and jobs a round (one past the queue)
  localparam int FILL_ROUNDS = 8;
  localparam int FILL_JOBS   = 5;

  // The runs live in a class, so that the simulator compiles each task
  // once rather than copying it into every caller.
  class sfc_runs;

    bit monitor_on;
    bit monitor_active;

    function new();
      monitor_on     = 0;
      monitor_active = 0;
    endfunction

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------
    task wait_cycles(int count);
      repeat (count) @(cycle);
    endtask

    // Requests are queued to the master, which serves them back to back.
    function int ahb_post(int kind, bit write, bit [31:0] address, bit [31:0] wdata = 32'h0,
                          bit [2:0] size = 3'd2, int stall = 0, int low_edges = 0, int phase_ps = -1);
      ahb_request_t request;
      request.kind      = kind;
      request.write     = write;
      request.address   = address;
      request.wdata     = wdata;
      request.size      = size;
      request.stall     = stall;
      request.low_edges = low_edges;
      request.phase_ps  = phase_ps;
      ahb_requests.push_back(request);
      ahb_tickets++;
      return ahb_tickets - 1;
    endfunction

    task ahb_collect(int ticket, output bit [31:0] rdata, output bit error);
      wait (ahb_served > ticket);
      rdata = ahb_result_data[ticket];
      error = ahb_result_error[ticket];
      ahb_result_data.delete(ticket);
      ahb_result_error.delete(ticket);
    endtask

    task ahb_transfer(bit write, bit [31:0] address, bit [31:0] wdata, bit [2:0] size,
                      output bit [31:0] rdata, output bit error, input int stall = 0,
                      input int kind = AHB_TRANSFER);
      ahb_collect(ahb_post(kind, write, address, wdata, size, stall), rdata, error);
    endtask

    task ahb_reset_pulse(int low_edges, int phase_ps = -1);
      bit [31:0] unused;
      bit error;
      ahb_collect(ahb_post(AHB_RESET_PULSE, 1'b0, 32'h0, 32'h0, 3'd2, 0, low_edges, phase_ps), unused, error);
    endtask

    task reg_write_response(bit [31:0] address, bit [31:0] value, output bit error);
      bit [31:0] unused;
      ahb_transfer(1'b1, address, value, 3'd2, unused, error);
    endtask

    task reg_write(bit [31:0] address, bit [31:0] value);
      bit error;
      reg_write_response(address, value, error);
      if (error) begin
        fail($sformatf("AHB write of %h to %h got ERROR", value, address));
      end
    endtask

    task reg_read(bit [31:0] address, output bit [31:0] value);
      bit error;
      ahb_transfer(1'b0, address, 32'h0, 3'd2, value, error);
      if (error) begin
        fail($sformatf("AHB read of %h got ERROR", address));
      end
    endtask

    task reg_expect(bit [31:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
      end
    endtask

    task expect_error(bit write, bit [31:0] address, bit [2:0] size, string what, input bit [31:0] wdata = 32'hFFFF_FFFF);
      bit [31:0] value;
      bit error;
      ahb_transfer(write, address, wdata, size, value, error);
      if (!error) begin
        fail($sformatf("%s at %h got OKAY, expected ERROR", what, address));
      end
    endtask

    task expect_irq(bit level, string what);
      wait_cycles(10);
      if (irq_level !== level) begin
        fail($sformatf("irq is %b %s", irq_level, what));
      end
    endtask

    // ------------------------------------------------------------------
    // Completions
    // ------------------------------------------------------------------
    function int running_job(int id);
      foreach (jobs[j]) begin
        if (jobs[j].submitted && !jobs[j].done && !jobs[j].dropped && !jobs[j].orphan && !jobs[j].skipped &&
            jobs[j].id == id) begin
          return j;
        end
      end
      return -1;
    endfunction

    function void check_completion(bit [31:0] word, bit [31:0] errs, bit [31:0] panels, bit [31:0] scatter);
      int j;
      tb_job job;
      bit [31:0] expected;
      bit [31:0] mask;
      int longest;
      int sum16;

      j = running_job(word[3:0]);
      if (j < 0) begin
        fail($sformatf("completion %h reported for job identifier %0d, which is not running", word, word[3:0]));
        return;
      end
      job = jobs[j];
      job.done         = 1;
      job.scatter_word = scatter;

      if (!job.data_complete()) begin
        fail($sformatf("job %0d reported done before its data (beats %0d, bytes left %0d, strips closed %0d, writes unanswered %0d)",
                       job.number, job.beats_received, job.bytes_remaining, job.lasts, job.writes_outstanding));
      end

      // A read error leaves the strip's entries, and so its malformed
      // count, to the data that came back.
      expected = done_job_word(job, job.noc_error, job.write_error);
      mask     = job.noc_error ? 32'hFFFF_F7FF : 32'hFFFF_FFFF;
      if ((word & mask) !== (expected & mask)) begin
        fail($sformatf("job %0d DONE_JOB %h, expected %h", job.number, word, expected));
      end
      if (!job.noc_error && errs !== job.errors) begin
        fail($sformatf("job %0d DONE_ERRORS %0d, expected %0d", job.number, errs, job.errors));
      end
      if (panels !== job.panels()) begin
        fail($sformatf("job %0d DONE_PANELS %0d, expected %0d", job.number, panels, job.panels()));
      end

      // Scatter cycles are the design's own, so only their consistency and
      // the bound of one cycle for each pair-row are checked.
      longest = scatter[23:16];
      sum16   = scatter[15:0];
      if (scatter[31:24] != 0) begin
        fail($sformatf("job %0d DONE_SCATTER %h has bits above 23", job.number, scatter));
      end
      if (sum16 < longest / 16 || (longest < 255 && sum16 > job.panels() * longest / 16)) begin
        fail($sformatf("job %0d DONE_SCATTER %h is not consistent over %0d panels", job.number, scatter, job.panels()));
      end
      if (job.op == OP_EXPAND_CSR && (longest < 32 || sum16 < 2 * job.panels())) begin
        fail($sformatf("job %0d DONE_SCATTER %h, fewer than 32 cycles a panel", job.number, scatter));
      end
    endfunction

    // Takes the oldest completion, if there is one.
    task take_completion(output bit taken);
      bit [31:0] word;
      bit [31:0] errs;
      bit [31:0] panels;
      bit [31:0] scatter;

      reg_read(REG_DONE_JOB, word);
      taken = word[31];
      if (!taken) begin
        if (word !== 0) begin
          fail($sformatf("DONE_JOB %h with no completion", word));
        end
        return;
      end
      reg_read(REG_DONE_ERRORS, errs);
      reg_read(REG_DONE_PANELS, panels);
      reg_read(REG_DONE_SCATTER, scatter);
      reg_write(REG_DONE_JOB, 32'h0);
      done_count_seen++;
      reg_expect(REG_DONE_COUNT, done_count_seen);
      check_completion(word, errs, panels, scatter);
    endtask

    task monitor_loop();
      bit taken;
      forever begin
        if (monitor_on && !ahb_in_reset) begin
          monitor_active = 1;
          take_completion(taken);
          monitor_active = 0;
        end
        repeat (4) @(hcycle);
      end
    endtask

    task monitor_pause();
      monitor_on = 0;
      while (monitor_active) begin
        @(hcycle);
      end
    endtask

    // ------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------
    task stage(tb_job job);
      bit [31:0] values [10];
      bit [31:0] op_word;
      bit [31:0] shape_word;
      op_word    = job.job_op_word();
      shape_word = job.job_shape_word();
      values = '{op_word, shape_word, job.rowptr_base, job.rowptr_stride,
                 job.index_base, job.index_stride, job.value_base, job.value_stride,
                 job.dense_base, job.dense_pitch};
      foreach (values[i]) begin
        reg_write(REG_JOB_OP + 4 * i, values[i]);
      end
    endtask

    // The scoreboard takes the job before the doorbell, since its first
    // beats could otherwise race the bookkeeping. A refused doorbell takes
    // it out again.
    task ring(tb_job job, output bit accepted, input int stall = 0);
      bit [31:0] unused;
      bit error;
      job_accepted(job);
      ahb_transfer(1'b1, REG_DOORBELL, 32'h1, 3'd2, unused, error, stall);
      accepted = !error;
      if (error) begin
        job_refused(job);
      end else begin
        job_rung(job);
      end
    endtask

    function void job_refused(tb_job job);
      band_ref_t kept [$];
      job.submitted = 0;
      completions_expected--;
      if (job.op == OP_COMPRESS) begin
        bit [31:0] stale [$];
        foreach (cw_expect[address]) begin
          if (cw_expect[address].job == job.number) begin
            stale.push_back(address);
          end
        end
        foreach (stale[i]) begin
          cw_expect.delete(stale[i]);
        end
      end else begin
        for (int i = 0; i < band_queue[job.port].size(); i++) begin
          if (band_queue[job.port][i].job != job.number) begin
            kept.push_back(band_queue[job.port][i]);
          end
        end
        band_queue[job.port] = kept;
      end
    endfunction

    task submit(tb_job job, int stall = 0);
      bit accepted;
      int tries;
      tries = 0;
      do begin
        stage(job);
        ring(job, accepted, stall);
        if (!accepted) begin
          tries++;
          repeat (40) @(hcycle);
        end
      end while (!accepted && tries < 50);
      if (!accepted) begin
        report_jobs();
        fail($sformatf("job %0d refused at the doorbell %0d times", job.number, tries));
        finish_run();
      end
    endtask

    task expect_refused(tb_job job, string what);
      bit accepted;
      stage(job);
      ring(job, accepted);
      if (accepted) begin
        fail($sformatf("doorbell accepted %s", what));
      end
    endtask

    function bit job_pending(tb_job job);
      if (!job.submitted || job.dropped || job.skipped) begin
        return 0;
      end
      if (job.orphan) begin
        return !job.optional && !job.data_complete();
      end
      return !job.done;
    endfunction

    // Prints the unfinished jobs and the state of each tile port
    function void report_jobs();
      foreach (jobs[j]) begin
        if (job_pending(jobs[j])) begin
          $display("INFO job %0d (port %0d op %0d transposed %0d strips %0d bands %0d) beats %0d of %0d, bytes left %0d, strips closed %0d, writes unanswered %0d",
                   j, jobs[j].port, jobs[j].op, jobs[j].transposed, jobs[j].strips, jobs[j].bands,
                   jobs[j].beats_received, jobs[j].band_count() * BAND_BEATS,
                   jobs[j].bytes_remaining, jobs[j].lasts, jobs[j].writes_outstanding);
        end
      end
      for (int k = 0; k < 4; k++) begin
        $display("INFO tile port %0d depth %0d buffer %0d requests %0d of %0d bands started %0d ended %0d",
                 k, tile_depth[k], tile_occupancy[k], tile_requests[k], tile_bands_allowed[k],
                 tile_bands_started[k], tile_bands_done[k]);
      end
    endfunction

    // Bounded waits on a job, which end the run if it stops
    task wait_started(tb_job job, int limit = 20000);
      int start;
      start = cycle;
      while (!job.started) begin
        if (cycle - start > limit) begin
          report_jobs();
          fail($sformatf("job %0d not started after %0d cycles", job.number, limit));
          finish_run();
        end
        wait_cycles(5);
      end
    endtask

    task wait_written(tb_job job, int limit = 20000);
      int start;
      start = cycle;
      while (job.bytes_remaining != 0 || job.lasts != job.strips) begin
        if (cycle - start > limit) begin
          report_jobs();
          fail($sformatf("job %0d not written after %0d cycles", job.number, limit));
          finish_run();
        end
        wait_cycles(2);
      end
    endtask

    task wait_data(tb_job job, int limit = 20000);
      int start;
      start = cycle;
      while (!job.data_complete()) begin
        if (cycle - start > limit) begin
          report_jobs();
          fail($sformatf("job %0d not delivered after %0d cycles", job.number, limit));
          finish_run();
        end
        wait_cycles(10);
      end
    endtask

    // Waits for every job's data and the completion that the monitor takes
    task wait_done(int limit);
      int start;
      bit busy;
      start = cycle;
      do begin
        busy = 0;
        foreach (jobs[j]) begin
          busy |= job_pending(jobs[j]);
        end
        if (busy && cycle - start > limit) begin
          report_jobs();
          fail($sformatf("jobs unfinished after %0d cycles", limit));
          finish_run();
        end
        if (busy) begin
          repeat (20) @(cycle);
        end
      end while (busy);
    endtask

    task wait_core_ready(int limit);
      bit [31:0] status;
      int start;
      start = cycle;
      do begin
        reg_read(REG_STATUS, status);
        if (cycle - start > limit) begin
          fail($sformatf("STATUS %h, core reset or credit depths not settled after %0d cycles", status, limit));
          finish_run();
        end
      end while (status[3:2] != 0);
    endtask

    task set_depth(int port, int depth);
      reg_write(REG_CREDIT_DEPTH0 + 4 * port, depth);
      tile_depth[port] = depth;
    endtask

    task write_depths();
      for (int k = 0; k < 4; k++) begin
        set_depth(k, tile_depth[k]);
      end
    endtask

    task check_idle();
      bit taken;
      take_completion(taken);
      if (taken) begin
        fail("a completion was left in the queue");
      end
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_DONE_COUNT, completions_expected);
      for (int k = 0; k < 4; k++) begin
        if (band_queue[k].size() != 0) begin
          fail($sformatf("tile port %0d still expects %0d bands", k, band_queue[k].size()));
        end
      end
      foreach (jobs[j]) begin
        if (jobs[j].op == OP_COMPRESS && jobs[j].submitted && !jobs[j].dropped && !jobs[j].skipped &&
            !jobs[j].data_complete()) begin
          fail($sformatf("compress job %0d has %0d bytes left", j, jobs[j].bytes_remaining));
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Start of a run
    // ------------------------------------------------------------------
    // hresetn rises before rst_n, so the core's release is reported in
    // IRQ_STATUS bit 2. The credit depths must be written before a job.
    task start_up();
      while (ahb_in_reset || hcycle < 10) begin
        @(hcycle);
      end
      reg_expect(REG_STATUS, 32'h8, 32'h8);
      for (int k = 0; k < 4; k++) begin
        reg_expect(REG_CREDIT_DEPTH0 + 4 * k, DEFAULT_DEPTH);
      end
      write_depths();
      wait_cycles(10);
      #0.3;
      core_reset_n  = 1'b1;
      core_released = 1'b1;

      wait_core_ready(400);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_IRQ_STATUS, 32'h4);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'h0);
      monitor_on = 1;
    endtask

    // Both resets low as at power-on, with hclk set to its new period
    // while they are, for a run that follows another or starts over
    task reset_both(int period_ps);
      monitor_pause();
      @(cycle);
      #0.41;
      core_reset_n = 1'b0;
      core_reset_flush();
      offer_in_reset(0);
      defaults();
      completions_expected = 0;
      done_count_seen      = 0;
      hclk_period_ps       = period_ps;
      ahb_reset_pulse(5);
    endtask

    task power_on(int period_ps);
      reset_both(period_ps);
      start_up();
    endtask

    // ------------------------------------------------------------------
    // Run csr: register map, AHB responses, both queues, interrupt
    // ------------------------------------------------------------------
    task test_csr();
      bit [31:0] rw_regs [] = '{REG_CTRL, REG_JOB_OP, REG_JOB_SHAPE, REG_ROWPTR_BASE, REG_ROWPTR_STRIDE,
                                REG_INDEX_BASE, REG_INDEX_STRIDE, REG_VALUE_BASE, REG_VALUE_STRIDE,
                                REG_DENSE_BASE, REG_DENSE_PITCH};
      bit [31:0] rw_mask [] = '{32'h3, 32'hF37, 32'h03FF_0FFF, 32'hFFFF_FFC0, 32'hFFFF_FFC0,
                                32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'hFFFF_FFC0,
                                32'hFFFF_FFC0, 32'hFFFF_FFC0};
      bit [31:0] ro_regs [] = '{REG_ID, REG_STATUS, REG_DONE_COUNT, REG_DONE_ERRORS,
                                REG_DONE_PANELS, REG_DONE_SCATTER};
      bit [31:0] unmapped [] = '{32'h03C, 32'h064, 32'h07C, 32'h100, 32'h400, 32'hFFC};
      tb_job job;
      tb_job held [$];
      bit [31:0] status;
      bit accepted;
      bit taken;
      int count;

      start_up();

      // reset values
      reg_expect(REG_STATUS, 0);
      foreach (rw_regs[i]) begin
        reg_expect(rw_regs[i], 0);
      end
      reg_expect(REG_DOORBELL, 0);
      reg_expect(REG_DONE_COUNT, 0);
      reg_expect(REG_DONE_JOB, 0);
      reg_expect(REG_DONE_ERRORS, 0);
      reg_expect(REG_DONE_PANELS, 0);
      reg_expect(REG_DONE_SCATTER, 0);

      // writable fields
      foreach (rw_regs[i]) begin
        reg_write(rw_regs[i], 32'hFFFF_FFFF);
        reg_expect(rw_regs[i], rw_mask[i]);
        reg_write(rw_regs[i], 32'h5A5A_5A5A);
        reg_expect(rw_regs[i], 32'h5A5A_5A5A & rw_mask[i]);
        reg_write(rw_regs[i], 0);
      end
      reg_write(REG_CREDIT_DEPTH0 + 4, 32'hFFFF_FF10);
      reg_expect(REG_CREDIT_DEPTH0 + 4, 32'h10);
      tile_depth[1] = 16;
      expect_error(1'b1, REG_CREDIT_DEPTH0 + 4, 3'd2, "credit depth of zero", 32'h0);
      expect_error(1'b1, REG_CREDIT_DEPTH0 + 4, 3'd2, "credit depth of zero in bits 7:0", 32'h100);
      reg_expect(REG_CREDIT_DEPTH0 + 4, 32'h10);

      // read-only registers, and a take with no completion
      foreach (ro_regs[i]) begin
        bit [31:0] previous;
        reg_read(ro_regs[i], previous);
        reg_write(ro_regs[i], 32'hFFFF_FFFF);
        reg_expect(ro_regs[i], previous);
      end
      reg_write(REG_DONE_JOB, 32'hFFFF_FFFF);
      reg_expect(REG_DONE_JOB, 0);
      reg_expect(REG_DONE_COUNT, 0);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_STATUS, 0);

      // only bits 11:2 are decoded
      reg_write(32'h0000_1004, 32'h1);
      reg_expect(REG_CTRL, 32'h1);
      reg_expect(32'hFFFF_F004, 32'h1);
      reg_write(REG_CTRL, 0);

      // A credit depth write changes its own register alone, also with
      // every other bit of its data set.
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_CREDIT_DEPTH0 + 4 * k, 32'hFFFF_FF00 | tile_depth[k]);
        reg_expect(REG_CREDIT_DEPTH0 + 4 * k, tile_depth[k]);
      end
      foreach (rw_regs[i]) begin
        reg_expect(rw_regs[i], 0);
      end
      reg_expect(REG_IRQ_STATUS, 0);
      reg_expect(REG_DONE_COUNT, 0);
      wait_cycles(100);
      reg_expect(REG_STATUS, 0);

      // ERROR responses, with no effect
      foreach (unmapped[i]) begin
        expect_error(1'b1, unmapped[i], 3'd2, "write outside the map");
        expect_error(1'b0, unmapped[i], 3'd2, "read outside the map");
      end
      expect_error(1'b1, REG_CTRL, 3'd0, "byte write");
      expect_error(1'b1, REG_CTRL, 3'd1, "halfword write");
      expect_error(1'b0, REG_ID, 3'd1, "halfword read");
      expect_error(1'b1, REG_JOB_OP, 3'd3, "doubleword write");
      reg_expect(REG_CTRL, 0);
      reg_expect(REG_JOB_OP, 0);

      // illegal jobs are refused at the doorbell
      job = csr_job(0, 2, 1, 20);
      job.op = 3;
      expect_refused(job, "with operation 3");
      job = csr_job(0, 2, 1, 20);
      job.strips = 0;
      expect_refused(job, "with no strips");
      job = csr_job(0, 2, 1, 20);
      job.bands = 0;
      expect_refused(job, "with no bands");
      job = compress_job_random(1, 1, 30);
      job.dense_pitch = 32'h0400_0000 | job.dense_pitch;
      expect_refused(job, "with DENSE_PITCH bit 26 set");
      wait_cycles(200);
      reg_expect(REG_STATUS, 0);
      reg_expect(REG_DONE_JOB, 0);

      // Port 0 makes no requests, so its first job holds the dispatcher
      // and the jobs behind it fill the descriptor queue.
      tile_manual[0]         = 1;
      tile_manual_pending[0] = 0;
      count = 0;
      for (int n = 0; n < 8; n++) begin
        job = csr_job(0, 2, 1, 10 + 5 * n);
        stage(job);
        ring(job, accepted);
        if (!accepted) begin
          break;
        end
        count++;
      end
      if (count < 5 || count > 7) begin
        fail($sformatf("%0d jobs taken before the doorbell was refused, expected 5 to 7", count));
      end
      reg_read(REG_STATUS, status);
      if (status[1:0] !== 2'b11 || status[11:8] != count || status[4:2] != 0) begin
        fail($sformatf("STATUS %h with the queue full and %0d jobs in flight", status, count));
      end
      expect_error(1'b1, REG_CREDIT_DEPTH0 + 8, 3'd2, "CREDIT_DEPTH2 write with the queue full", 32'h8);
      reg_expect(REG_CREDIT_DEPTH0 + 8, DEFAULT_DEPTH);
      tile_manual[0] = 0;
      wait_done(40000);

      // Completions wait in their queue of four until they are taken, and
      // a fifth finished job waits in the core.
      monitor_pause();
      reg_write(REG_IRQ_STATUS, 32'h7);
      for (int k = 0; k < 4; k++) begin
        held.push_back(csr_job(k, 1 + k % 2, 1, 20));
        submit(held[k]);
      end
      held.push_back(compress_job_random(1, 1, 20));
      submit(held[4]);
      foreach (held[i]) begin
        wait_data(held[i]);
      end
      wait_cycles(300);
      reg_expect(REG_DONE_COUNT, done_count_seen);
      reg_expect(REG_DONE_JOB, 32'h8000_0000, 32'h8000_0000);
      reg_expect(REG_IRQ_STATUS, 32'h1);
      expect_irq(1'b0, "with CTRL zero");
      reg_write(REG_CTRL, 32'h1);
      expect_irq(1'b1, "with job done enabled");
      for (int n = 0; n < 5; n++) begin
        take_completion(taken);
        if (!taken) begin
          fail($sformatf("completion %0d of 5 missing", n + 1));
        end
        wait_cycles(20);
      end
      take_completion(taken);
      if (taken) begin
        fail("more completions than jobs");
      end
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h0);
      expect_irq(1'b0, "after IRQ_STATUS was cleared");
      monitor_on = 1;

      // a job with malformed entries raises the error interrupt
      reg_write(REG_CTRL, 32'h2);
      begin
        sfc_arrays strips [$];
        sfc_arrays strip;
        job   = new_job(OP_EXPAND_CSR, 1, 1, 1, 0);
        strip = new;
        strip.rowptr.push_back(0);
        csr_add_row(strip, 0, {7, 7, 9});
        for (int r = 1; r < 16; r++) begin
          csr_add_row(strip, 0, {r});
        end
        strips.push_back(strip);
        place_arrays(job, strips);
        submit(job);
      end
      wait_done(20000);
      reg_expect(REG_IRQ_STATUS, 32'h3);
      expect_irq(1'b1, "with job error enabled");
      reg_write(REG_IRQ_STATUS, 32'h2);
      reg_expect(REG_IRQ_STATUS, 32'h1);
      expect_irq(1'b0, "with only job done set and disabled");
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_write(REG_CTRL, 0);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run expand: compressed rows at 10% and 20%, and first-row latency
    // ------------------------------------------------------------------
    function tb_job csr_job(int port, int strips, int bands, int percent, bit transposed = 0, int skipped_strip = -1);
      tb_job job;
      sfc_arrays arrays [$];
      job = new_job(OP_EXPAND_CSR, port, strips, bands, transposed);
      for (int s = 0; s < strips; s++) begin
        arrays.push_back(csr_random(s, 16 * bands, percent, s == skipped_strip ? 5 : 0));
      end
      place_arrays(job, arrays);
      return job;
    endfunction

    function tb_job bsr_job(int port, int strips, int bands, int percent, bit transposed = 0, int skipped_strip = -1);
      tb_job job;
      sfc_arrays arrays [$];
      job = new_job(OP_EXPAND_BSR, port, strips, bands, transposed);
      for (int s = 0; s < strips; s++) begin
        arrays.push_back(bsr_random(s, 4 * bands, percent, s == skipped_strip ? 2 : 0));
      end
      place_arrays(job, arrays);
      return job;
    endfunction

    function tb_job compress_job_random(int strips, int bands, int percent);
      tb_job job;
      job = new_job(OP_COMPRESS, 0, strips, bands, 0);
      dense_random(job, percent);
      compress_outputs(job);
      return job;
    endfunction

    task test_expand();
      tb_job latency_job;
      int first;
      int worst;

      start_up();
      submit(csr_job(0, 4, 3, 10));
      submit(csr_job(1, 3, 2, 20, 0, 1));
      submit(csr_job(2, 2, 4, 20));
      submit(csr_job(3, 1, 2, 10));
      submit(csr_job(0, 2, 2, 20));
      wait_done(40000);

      // random jobs on ports of random depths, with an engine that asks
      // for up to six bands ahead
      for (int k = 0; k < 4; k++) begin
        set_depth(k, $urandom_range(3, 40));
        tile_drain_percent[k]    = $urandom_range(30, 100);
        tile_credit_delay_max[k] = $urandom_range(1, 8);
      end
      tile_request_ahead[0] = 6;
      for (int n = 0; n < 12; n++) begin
        int port;
        int percent;
        port    = $urandom_range(0, 3);
        percent = $urandom_range(0, 40);
        if ($urandom_range(0, 3) == 0) begin
          submit(bsr_job(port, $urandom_range(1, 5), $urandom_range(1, 3), 2 * percent, $urandom_range(0, 1)));
        end else begin
          submit(csr_job(port, $urandom_range(1, 5), $urandom_range(1, 3), percent, $urandom_range(0, 3) == 0,
                         $urandom_range(0, 1) ? 0 : -1));
        end
      end
      wait_done(60000);
      for (int k = 0; k < 4; k++) begin
        tile_drain_percent[k] = 100;
        set_depth(k, DEFAULT_DEPTH);
      end
      tile_request_ahead[0] = 4;

      // The band is converted long before its request, so the first beat
      // comes within the port's latency bound.
      tile_manual[1]         = 1;
      tile_manual_pending[1] = 0;
      first       = request_cycle[1].size();
      latency_job = csr_job(1, 2, 4, 20);
      submit(latency_job);
      worst = 0;
      for (int n = 0; n < 4; n++) begin
        wait_cycles(1500);
        tile_manual_pending[1] = 1;
        begin
          int start;
          start = cycle;
          while (band_end_cycle[1].size() < first + n + 1) begin
            if (cycle - start > 5000) begin
              report_jobs();
              fail($sformatf("band %0d of the latency job not sent after 5,000 cycles", n));
              finish_run();
            end
            wait_cycles(10);
          end
        end
        begin
          int latency;
          latency = band_start_cycle[1][first + n] - request_cycle[1][first + n];
          $display("INFO first-row latency of band %0d: %0d cycles", n, latency);
          worst = latency > worst ? latency : worst;
          if (latency > 14) begin
            fail($sformatf("first beat of band %0d came %0d cycles after the request, more than 14", n, latency));
          end
        end
      end
      $display("FIGURE tile_latency_cycles %0d", worst);
      tile_manual[1] = 0;
      wait_done(20000);

      batch_rate('{0, 1, 2, 3, 0, 1, 2, 3}, "rotated_rows_per_kcycle");
      batch_rate('{0, 0, 1, 1, 2, 2, 3, 3}, "port_order_rows_per_kcycle");
      check_idle();
    endtask

    // Eight expand jobs of four bands, two a port, in the given port order.
    // The engines make no request until every job is queued or a doorbell
    // is refused, and the rate counts tile rows from then to the last beat.
    task batch_rate(int ports [8], string figure);
      tb_job batch [$];
      int released;
      int first_beat;
      bit accepted;
      int next;

      for (int k = 0; k < 4; k++) begin
        tile_manual[k]         = 1;
        tile_manual_pending[k] = 0;
      end
      foreach (ports[i]) begin
        batch.push_back(csr_job(ports[i], 2, 4, 20));
      end
      next = 0;
      accepted = 1;
      while (next < 8 && accepted) begin
        stage(batch[next]);
        ring(batch[next], accepted);
        next += accepted;
      end

      first_beat = beat_log.size();
      released   = cycle;
      for (int k = 0; k < 4; k++) begin
        tile_manual[k] = 0;
      end
      for (int i = next; i < 8; i++) begin
        submit(batch[i]);
      end
      wait_done(40000);
      $display("INFO %s: %0d jobs queued before the release, %0d beats from cycle %0d to %0d", figure, next,
               beat_log.size() - first_beat, released, beat_log[beat_log.size() - 1]);
      $display("FIGURE %s %0.1f", figure,
               2000.0 * (beat_log.size() - first_beat) / (beat_log[beat_log.size() - 1] - released));
    endtask

    // ------------------------------------------------------------------
    // Run edge: pair-rows of 16, 17 and 32 entries, dense panels, empty
    // pair-rows after full ones, tall strips of empty bands
    // ------------------------------------------------------------------
    function void add_columns(sfc_arrays strip, int strip_number, int first, int last, int step = 1);
      int columns [$];
      for (int c = first; c <= last; c += step) begin
        columns.push_back(c);
      end
      csr_add_row(strip, strip_number, columns);
    endfunction

    // One strip of each job has 16 rows that each repeat one column. Its
    // panel is paced by the fill path at 32 entries of each stream in eight
    // cycles, so rows of 96 entries or more take over 380 cycles. Each
    // slice holds the long strip of one job, whose longest-panel field of
    // DONE_SCATTER must then saturate.
    task long_panels(int entries);
      tb_job     long_jobs [8];
      sfc_arrays arrays [$];
      sfc_arrays strip;

      for (int n = 0; n < 8; n++) begin
        long_jobs[n] = new_job(OP_EXPAND_CSR, n / 2, 2, 1, 0);
        arrays = {};
        for (int s = 0; s < 2; s++) begin
          if (s != n % 2) begin
            arrays.push_back(csr_random(s, 16, 10, 0));
            continue;
          end
          strip = new;
          strip.rowptr.push_back(0);
          for (int r = 0; r < 16; r++) begin
            int columns [$];
            for (int i = 0; i < entries; i++) begin
              columns.push_back(3 * r + s);
            end
            csr_add_row(strip, s, columns);
          end
          arrays.push_back(strip);
        end
        place_arrays(long_jobs[n], arrays);
        submit(long_jobs[n]);
      end
      wait_done(40000);

      foreach (long_jobs[n]) begin
        if (long_jobs[n].scatter_word[23:16] != 8'hFF) begin
          fail($sformatf("job %0d DONE_SCATTER %h, longest panel of rows of %0d entries not saturated",
                         long_jobs[n].number, long_jobs[n].scatter_word, entries));
        end
      end
    endtask

    task test_edge();
      tb_job job;
      sfc_arrays arrays [$];
      sfc_arrays strip;

      start_up();

      // strip 0, band 0: pair-rows at and around 16 entries
      job   = new_job(OP_EXPAND_CSR, 0, 2, 2, 0);
      strip = new;
      strip.rowptr.push_back(0);
      add_columns(strip, 0, 0, 30, 2);
      add_columns(strip, 0, 0, 16);
      add_columns(strip, 0, 0, 31);
      add_columns(strip, 0, 32, 47);
      add_columns(strip, 0, 33, 49);
      add_columns(strip, 0, 32, 63);
      add_columns(strip, 0, 0, 63);
      begin
        int columns [$];
        for (int c = 0; c < 16; c++) columns.push_back(c);
        for (int c = 40; c < 57; c++) columns.push_back(c);
        csr_add_row(strip, 0, columns);
        columns = {};
        for (int c = 5; c < 22; c++) columns.push_back(c);
        for (int c = 48; c < 64; c++) columns.push_back(c);
        csr_add_row(strip, 0, columns);
        columns = {};
        for (int c = 0; c < 15; c++) columns.push_back(c);
        columns.push_back(63);
        csr_add_row(strip, 0, columns);
      end
      csr_add_row(strip, 0, {31});
      csr_add_row(strip, 0, {32});
      csr_add_empty(strip);
      csr_add_row(strip, 0, {0, 63});
      add_columns(strip, 0, 16, 63);
      add_columns(strip, 0, 0, 32);

      // band 1: one entry in pair-row 0, so every pair-row 1 must be zeros
      for (int r = 0; r < 16; r++) begin
        csr_add_row(strip, 0, {r});
      end
      arrays.push_back(strip);

      // strip 1: a fully dense panel, then a panel of lower halves only
      strip = new;
      strip.rowptr.push_back(0);
      for (int r = 0; r < 16; r++) begin
        add_columns(strip, 1, 0, 63);
      end
      for (int r = 0; r < 16; r++) begin
        if (r % 3 == 0) begin
          csr_add_empty(strip);
        end else begin
          add_columns(strip, 1, r, 31, 3);
        end
      end
      arrays.push_back(strip);
      place_arrays(job, arrays);
      submit(job);

      // three strips of one empty band, so each slice takes a second empty
      // strip behind its first
      submit(csr_job(0, 3, 1, 0));

      // both strips fully dense for two bands
      submit(csr_job(2, 2, 2, 100));

      // tall strips of mostly empty bands, row pointers alone
      job    = new_job(OP_EXPAND_CSR, 1, 2, 24, 0);
      arrays = {};
      for (int s = 0; s < 2; s++) begin
        strip = new;
        strip.rowptr.push_back(0);
        for (int r = 0; r < 16 * 24; r++) begin
          if ((s == 0 && (r == 3 || r == 16 * 23 + 9)) || (s == 1 && r == 16 * 12 + 7)) begin
            csr_add_row(strip, s, {r % 63, 63});
          end else begin
            csr_add_empty(strip);
          end
        end
        arrays.push_back(strip);
      end
      place_arrays(job, arrays);
      submit(job);

      job    = new_job(OP_EXPAND_CSR, 3, 1, 30, 0);
      arrays = {};
      strip  = new;
      strip.rowptr.push_back(0);
      for (int r = 0; r < 16 * 30; r++) begin
        csr_add_empty(strip);
      end
      arrays.push_back(strip);
      place_arrays(job, arrays);
      submit(job);

      wait_done(60000);

      // a fully dense pair-row takes two cycles, so a dense panel 64
      foreach (jobs[j]) begin
        if (jobs[j].port == 2) begin
          if (jobs[j].scatter_word[23:16] < 64 || jobs[j].scatter_word[15:0] < 4 * jobs[j].panels()) begin
            fail($sformatf("dense job DONE_SCATTER %h, under 64 cycles a panel", jobs[j].scatter_word));
          end
        end
      end

      // Rows of 256 entries end near 1,023 cycles, where a count that
      // wraps at 256 also reads 255. Rows of 96 entries end near 390
      // cycles, where it would read about 130.
      long_panels(256);
      long_panels(96);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run compress
    // ------------------------------------------------------------------
    // One compress job on all eight slices at 20% density, with the write
    // port always ready. The rate counts strip rows from the doorbell to
    // the last write.
    task compress_throughput();
      tb_job measured;
      int start;
      int writes;
      int bytes;
      int rows;
      real rate;

      measured = compress_job_random(8, 4, 20);
      writes   = cwr_writes;
      bytes    = cwr_strobed_bytes;
      submit(measured);
      start = cycle;
      wait_written(measured);
      rows   = measured.strips * measured.rows();
      writes = cwr_writes - writes;
      bytes  = cwr_strobed_bytes - bytes;
      rate   = 1000.0 * rows / (cwr_last_write - start);
      $display("INFO compress of %0d strip rows: %0d writes, %0d bytes, %0d cycles", rows, writes, bytes,
               cwr_last_write - start);
      $display("FIGURE compress_rows_per_kcycle %0.1f", rate);
      $display("FIGURE cwr_bytes_per_write %0.1f", real'(bytes) / writes);
      $display("FIGURE cwr_writes_per_kcycle %0.1f", 1000.0 * writes / (cwr_last_write - start));
      wait_done(20000);
    endtask

    task test_compress();
      tb_job first;
      tb_job held;
      tb_job back;
      int last_write;
      bit [31:0] word;

      start_up();
      compress_throughput();
      cwr_ready_percent = 70;
      cwr_delay_max     = 20;

      // two compress jobs beside an expand job, with port and transposed
      // bits set that compress ignores
      first = compress_job_random(3, 2, 30);
      first.port       = 2;
      first.transposed = 1;
      submit(first);
      submit(csr_job(3, 4, 3, 20));
      submit(compress_job_random(5, 1, 50));
      wait_done(60000);

      // A matrix of signed zeros gives row pointers alone, whose words
      // follow each other closely enough to share writes.
      cwr_joined_writes = 0;
      submit(compress_job_random(2, 2, 0));
      wait_done(20000);
      $display("INFO %0d writes of the zero matrix carried more than one word", cwr_joined_writes);

      // The write port stalls once the job has started, and then every
      // response comes 80 cycles or more after its write. The job must
      // not complete before the last response.
      held = compress_job_random(2, 1, 25);
      submit(held);
      wait_started(held);
      cwr_ready_percent = 0;
      wait_cycles(300);
      cwr_ready_percent = 100;
      cwr_delay_min     = 80;
      cwr_delay_max     = 100;
      wait_written(held);
      last_write = cycle;
      monitor_pause();
      while (cycle < last_write + 78) begin
        reg_read(REG_DONE_JOB, word);
        if (word[31]) begin
          fail($sformatf("compress job done %0d cycles after its last write, before the response", cycle - last_write));
        end
        reg_expect(REG_DONE_COUNT, done_count_seen);
      end
      monitor_on = 1;
      wait_done(20000);

      // Three compress jobs write while every response comes about 250
      // cycles late, so that dozens of writes wait for their responses and
      // each strip end must still be found in port order.
      cwr_ready_percent = 80;
      cwr_delay_min     = 240;
      cwr_delay_max     = 260;
      cwr_peak_pending  = 0;
      submit(compress_job_random(4, 2, 60));
      submit(compress_job_random(3, 2, 45));
      submit(compress_job_random(2, 1, 70));
      wait_done(30000);
      $display("INFO %0d writes waited for their responses at most", cwr_peak_pending);
      cwr_ready_percent = 100;
      cwr_delay_min     = 1;
      cwr_delay_max     = 8;

      // The first job's output, expanded again, gives its dense input less
      // the dropped elements.
      back               = new_job(OP_EXPAND_CSR, 0, first.strips, first.bands, 0);
      back.rowptr_base   = first.rowptr_base;
      back.rowptr_stride = first.rowptr_stride;
      back.index_base    = first.index_base;
      back.index_stride  = first.index_stride;
      back.value_base    = first.value_base;
      back.value_stride  = first.value_stride;
      submit(back);
      for (int s = 0; s < first.strips; s++) begin
        for (int r = 0; r < first.rows(); r++) begin
          for (int c = 0; c < STRIP_COLUMNS; c++) begin
            logic [15:0] element;
            element = image.read16(first.dense_base + r * first.dense_pitch + 128 * s + 2 * c);
            if (!element_kept(element)) begin
              element = 0;
            end
            if (back.dense[s * back.rows() + r][16 * c +: 16] !== element) begin
              fail($sformatf("compressed strip %0d row %0d column %0d holds %h, dense input %h",
                             s, r, c, back.dense[s * back.rows() + r][16 * c +: 16], element));
            end
          end
        end
      end
      wait_done(20000);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run malformed
    // ------------------------------------------------------------------
    function void bsr_add_row(sfc_arrays strip, int columns [$], int shift = 0);
      foreach (columns[b]) begin
        strip.index.push_back(16'(columns[b] + shift));
        for (int v = 0; v < 16; v++) begin
          strip.value.push_back(random_element());
        end
      end
      strip.rowptr.push_back(strip.index.size());
    endfunction

    // Compressed rows written for strip 0 and moved to strip number s
    function sfc_arrays malformed_rows_low(int s);
      sfc_arrays strip;
      sfc_arrays band;
      strip = new;
      strip.rowptr.push_back(0);
      csr_add_row(strip, s, {3, 70});
      csr_add_row(strip, s, {5});
      csr_add_row(strip, s, {40, 5, 6});
      csr_add_row(strip, s, {70, 5});
      csr_add_row(strip, s, {10, 10});
      csr_add_row(strip, s, {65535});
      csr_add_row(strip, s, {31, 32});
      csr_add_row(strip, s, {33, 31});
      csr_add_row(strip, s, {20, 64, 21, 100, 50});
      csr_add_row(strip, s, {2, 9, 30, 35, 36, 63});

      // Row 10 ends below the position reached and row 11 starts behind it.
      csr_add_row(strip, s, {1, 2, 3});
      csr_add_row(strip, s, {4, 5});
      strip.rowptr[11] = strip.rowptr[10] - 2;
      csr_add_row(strip, s, {6, 7, 8});
      csr_add_row(strip, s, {9});
      csr_add_row(strip, s, {12, 13});
      csr_add_row(strip, s, {14});
      band = csr_random(s, 14, 20, 0);
      for (int r = 1; r <= 14; r++) begin
        strip.rowptr.push_back(strip.index.size() + band.rowptr[r]);
      end
      foreach (band.index[i]) begin
        strip.index.push_back(band.index[i]);
        strip.value.push_back(band.value[i]);
      end

      // Row 16 ends below its start. Its pair-rows wait for room while the
      // banks still hold band 0, with row 17 next in the row queue.
      strip.rowptr[17] = strip.rowptr[16] - 1;

      // a decreasing pair in the strip's last two rows
      csr_add_row(strip, s, {1, 2, 3});
      csr_add_row(strip, s, {4});
      strip.rowptr[31] = strip.rowptr[30] - 2;
      strip.rowptr[32] = strip.rowptr[30] - 2;
      return strip;
    endfunction

    // Compressed rows written for strip 1, with junk before the first
    // row pointer
    function sfc_arrays malformed_rows_high(int s);
      sfc_arrays strip;
      strip = new;
      for (int i = 0; i < 3; i++) begin
        strip.index.push_back(16'hFFFF - i);
        strip.value.push_back(random_element());
      end
      strip.rowptr.push_back(3);
      csr_add_row(strip, s - 1, {10, 70});
      csr_add_row(strip, s - 1, {100, 90});
      csr_add_row(strip, s - 1, {64, 64, 127});
      csr_add_row(strip, s - 1, {128, 65});
      csr_add_row(strip, s - 1, {127, 126});
      for (int r = 5; r < 32; r++) begin
        csr_add_row(strip, s - 1, {64 + r, 64 + 2 * r});
      end
      return strip;
    endfunction

    // Blocks written for strip 0 and moved to strip number s
    function sfc_arrays malformed_blocks_low(int s);
      sfc_arrays strip;
      int shift;
      shift = STRIP_COLUMNS * s;
      strip = new;
      strip.rowptr.push_back(0);
      bsr_add_row(strip, {0, 8, 4}, shift);
      bsr_add_row(strip, {6}, shift);
      bsr_add_row(strip, {64}, shift);
      bsr_add_row(strip, {60, 60}, shift);
      bsr_add_row(strip, {0, 20, 40, 52}, shift);
      bsr_add_row(strip, {12, 13, 16}, shift);
      bsr_add_row(strip, {4, 8}, shift);
      bsr_add_row(strip, {12}, shift);
      strip.rowptr[7] = strip.rowptr[6] - 1;
      strip.rowptr[8] = strip.rowptr[6] - 1;
      return strip;
    endfunction

    // Blocks written for strip 1
    function sfc_arrays malformed_blocks_high(int s);
      sfc_arrays strip;
      int shift;
      shift = STRIP_COLUMNS * (s - 1);
      strip = new;
      strip.rowptr.push_back(0);
      bsr_add_row(strip, {60}, shift);
      bsr_add_row(strip, {64, 124}, shift);
      bsr_add_row(strip, {68, 72, 76}, shift);
      csr_add_empty(strip);
      bsr_add_row(strip, {64, 68, 128}, shift);
      bsr_add_row(strip, {100}, shift);
      bsr_add_row(strip, {80, 84}, shift);
      bsr_add_row(strip, {120}, shift);
      return strip;
    endfunction

    task test_malformed();
      tb_job job;
      tb_job saturated;
      sfc_arrays arrays [$];

      start_up();

      // Every row of strip 0 repeats one column 4,100 times, so the strip
      // counts more malformed entries than a slice holds, and its count
      // saturates.
      begin
        sfc_arrays strip;
        saturated = new_job(OP_EXPAND_CSR, 3, 2, 1, 0);
        strip     = new;
        strip.rowptr.push_back(0);
        for (int r = 0; r < 16; r++) begin
          int columns [$];
          for (int i = 0; i < 4100; i++) begin
            columns.push_back(3 * r);
          end
          csr_add_row(strip, 0, columns);
        end
        arrays = {strip};

        // Strip 1 repeats each row's column 40 times, so that the job's
        // sum passes 65,535 and DONE_ERRORS must carry it past 16 bits.
        strip = new;
        strip.rowptr.push_back(0);
        for (int r = 0; r < 16; r++) begin
          int columns [$];
          for (int i = 0; i < 40; i++) begin
            columns.push_back(2 * r + 1);
          end
          csr_add_row(strip, 1, columns);
        end
        arrays.push_back(strip);
        place_arrays(saturated, arrays);
        submit(saturated);
        if (saturated.strip_errors[0] <= 65535 || saturated.strip_errors[1] != 16 * 39 ||
            saturated.errors != 65535 + 16 * 39) begin
          fail($sformatf("saturating strips count %0d and %0d malformed entries, job %0d", saturated.strip_errors[0],
                         saturated.strip_errors[1], saturated.errors));
        end
      end

      job    = new_job(OP_EXPAND_CSR, 0, 2, 2, 0);
      arrays = {malformed_rows_low(0), malformed_rows_high(1)};
      place_arrays(job, arrays);
      submit(job);

      job    = new_job(OP_EXPAND_BSR, 1, 2, 2, 0);
      arrays = {malformed_blocks_low(0), malformed_blocks_high(1)};
      place_arrays(job, arrays);
      submit(job);

      wait_done(40000);
      foreach (jobs[j]) begin
        $display("INFO job %0d malformed entries %0d", j, jobs[j].errors);
        if (jobs[j].errors == 0) begin
          fail($sformatf("malformed job %0d has no malformed entries", j));
        end
      end
      reg_expect(REG_IRQ_STATUS, 32'h3);

      // Every slice takes each pattern behind a slow engine, so rows and
      // blocks often wait for pair-row room after they are loaded. The
      // engines first make no request, so that band 1 of the first strips
      // waits until the banks are read.
      for (int k = 0; k < 4; k++) begin
        set_depth(k, 8);
        tile_drain_percent[k]    = 20;
        tile_credit_delay_max[k] = 10;
        tile_manual[k]           = 1;
        tile_manual_pending[k]   = 0;
      end
      for (int k = 0; k < 4; k++) begin
        job    = new_job(OP_EXPAND_CSR, k, 4, 2, 0);
        arrays = {malformed_rows_low(0), malformed_rows_high(1), malformed_rows_high(2), malformed_rows_low(3)};
        place_arrays(job, arrays);
        submit(job);
      end
      wait_cycles(1500);
      for (int k = 0; k < 4; k++) begin
        tile_manual[k] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        job    = new_job(OP_EXPAND_BSR, k, 4, 2, 0);
        arrays = {malformed_blocks_low(0), malformed_blocks_high(1), malformed_blocks_high(2), malformed_blocks_low(3)};
        place_arrays(job, arrays);
        submit(job);
      end
      wait_done(60000);
      for (int k = 0; k < 4; k++) begin
        tile_drain_percent[k]    = 100;
        tile_credit_delay_max[k] = 2;
        set_depth(k, DEFAULT_DEPTH);
      end

      // a clean job after them reports no error
      reg_write(REG_IRQ_STATUS, 32'h3);
      submit(csr_job(0, 2, 1, 20));
      wait_done(20000);
      reg_expect(REG_IRQ_STATUS, 32'h1);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run blocked: blocked-sparse expansion
    // ------------------------------------------------------------------
    task test_blocked();
      tb_job job;
      sfc_arrays arrays [$];
      sfc_arrays strip;

      start_up();

      // In each strip one block row is full, and two are empty, one of
      // them the first, so absent blocks must read as zero.
      job = new_job(OP_EXPAND_BSR, 0, 2, 3, 0);
      for (int s = 0; s < 2; s++) begin
        strip = new;
        strip.rowptr.push_back(0);
        for (int block_row = 0; block_row < 12; block_row++) begin
          for (int block = 0; block < 16; block++) begin
            if (block_row == 2 || (block_row != 0 && block_row != 5 && $urandom_range(0, 99) < 30)) begin
              strip.index.push_back(16'(64 * s + 4 * block));
              for (int v = 0; v < 16; v++) begin
                strip.value.push_back(random_element());
              end
            end
          end
          strip.rowptr.push_back(strip.index.size());
        end
        arrays.push_back(strip);
      end
      place_arrays(job, arrays);
      submit(job);

      submit(bsr_job(3, 3, 2, 50, 0, 1));
      submit(bsr_job(1, 2, 1, 100));
      submit(bsr_job(2, 2, 2, 10));
      wait_done(40000);
      submit(bsr_job(0, 4, 1, 25));
      wait_done(20000);

      // Dense blocked strips on every port behind slow engines, so that the
      // advance often waits for pair-row room while index words arrive.
      for (int k = 0; k < 4; k++) begin
        set_depth(k, 6);
        tile_drain_percent[k]    = 25;
        tile_credit_delay_max[k] = 10;
      end
      for (int k = 0; k < 4; k++) begin
        submit(bsr_job(k, 2, 3, 70));
      end
      wait_done(40000);
      for (int k = 0; k < 4; k++) begin
        tile_drain_percent[k]    = 100;
        tile_credit_delay_max[k] = 2;
        set_depth(k, DEFAULT_DEPTH);
      end
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run transposed
    // ------------------------------------------------------------------
    task test_transposed();
      start_up();
      submit(csr_job(0, 2, 3, 20, 1));
      submit(csr_job(2, 1, 2, 10, 1));
      submit(bsr_job(1, 2, 2, 40, 1));
      submit(csr_job(3, 2, 2, 20, 0));
      submit(csr_job(0, 2, 1, 20, 0));
      submit(csr_job(0, 3, 1, 100, 1));
      wait_done(60000);

      // transposed strip last on every slice
      submit(csr_job(0, 2, 1, 20, 1));
      submit(bsr_job(1, 2, 1, 40, 1));
      submit(csr_job(2, 2, 1, 30, 1));
      submit(bsr_job(3, 2, 1, 20, 1));
      wait_done(20000);

      // One compress strip on every slice. Its rows pass the unskew right
      // after the transposed strip's columns, and at 30% nearly every row
      // would change if it were read as a column.
      submit(compress_job_random(8, 1, 30));
      wait_done(20000);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run noc: read and write error responses, and responses back to
    // back after a long delay
    // ------------------------------------------------------------------
    task test_noc();
      tb_job job;
      int back_to_back;

      start_up();

      // index beat of strip 1, and row-pointer beat of strip 0
      job = csr_job(0, 2, 2, 20);
      noc_error_beats[(job.index_base + job.index_stride) >> 6] = 1;
      job.noc_error          = 1;
      job.strip_unchecked[1] = 1;
      submit(job);
      job = csr_job(1, 2, 2, 20);
      noc_error_beats[(job.rowptr_base + 64) >> 6] = 1;
      job.noc_error          = 1;
      job.strip_unchecked[0] = 1;
      submit(job);
      wait_done(40000);

      // dense row of strip 1 in compress
      job = compress_job_random(2, 1, 30);
      noc_error_beats[(job.dense_base + 3 * job.dense_pitch + 128) >> 6] = 1;
      job.noc_error          = 1;
      job.strip_unchecked[1] = 1;
      submit(job);
      wait_done(20000);

      // a failed write
      job = compress_job_random(2, 1, 30);
      cwr_error_at    = cwr_writes + 2;
      job.write_error = 1;
      submit(job);
      wait_done(20000);
      if (cwr_writes <= cwr_error_at) begin
        fail("the write error was never given");
      end
      cwr_error_at = -1;

      foreach (noc_error_beats[beat]) begin
        if (noc_error_beats[beat] != 0) begin
          fail($sformatf("the NoC error at beat %h was never given", beat));
        end
      end
      reg_expect(REG_IRQ_STATUS, 32'h3);
      reg_write(REG_IRQ_STATUS, 32'h3);

      // One strip on one slice, the other slices of its NoC port idle, and
      // its read responses back to back after 150 cycles
      noc_burst_delay[0] = 150;
      noc_burst_delay[1] = 150;
      back_to_back = noc_back_to_back[0] + noc_back_to_back[1];
      submit(compress_job_random(1, 2, 40));
      wait_done(20000);
      back_to_back = noc_back_to_back[0] + noc_back_to_back[1] - back_to_back;
      $display("INFO %0d NoC responses taken back to back", back_to_back);
      if (back_to_back < 8) begin
        fail($sformatf("only %0d NoC responses were taken back to back", back_to_back));
      end
      noc_burst_delay[0] = 0;
      noc_burst_delay[1] = 0;

      submit(csr_job(2, 2, 1, 20));
      wait_done(20000);
      reg_expect(REG_IRQ_STATUS, 32'h1);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run credits: back-pressure on every port, a port at zero credits,
    // and credit depths raised and refused
    // ------------------------------------------------------------------
    task test_credits();
      tb_job stalled;
      tb_job raised;
      int beats;
      int start;
      bit [31:0] value;
      bit error;
      bit accepted;

      start_up();
      for (int n = 0; n < 2; n++) begin
        noc_ready_percent[n] = 50;
        noc_gap_percent[n]   = 30;
        noc_latency_min[n]   = 1;
        noc_latency_max[n]   = 60;
      end
      for (int k = 0; k < 4; k++) begin
        tile_drain_percent[k]    = 50;
        tile_credit_delay_max[k] = 12;
        tile_request_ahead[k]    = 1 + k % 3;
        tile_request_gap_max[k]  = 20;
      end
      cwr_ready_percent = 40;
      cwr_delay_max     = 40;
      set_depth(2, 4);

      // hready held low by another slave while the converter is addressed
      ahb_transfer(1'b0, REG_ID, 0, 3'd2, value, error, 5);
      if (error || value !== ID_VALUE) begin
        fail($sformatf("ID read behind a stalled transfer gave %h", value));
      end
      ahb_transfer(1'b1, REG_CTRL, 32'h2, 3'd2, value, error, 3);
      reg_expect(REG_CTRL, 32'h2);
      reg_write(REG_CTRL, 0);

      submit(csr_job(0, 2, 2, 20));
      begin
        tb_job job;
        job = bsr_job(1, 2, 2, 30);
        stage(job);
        ring(job, accepted, 6);
        if (!accepted) begin
          fail("doorbell behind a stalled transfer refused");
        end
      end
      submit(csr_job(2, 3, 2, 20, 1));
      stalled = csr_job(3, 2, 3, 20);
      submit(stalled);
      submit(compress_job_random(3, 1, 30));
      submit(csr_job(0, 2, 1, 20));

      // The engine on port 3 stops taking beats, so the port runs out of
      // credits and must stall.
      wait_started(stalled);
      tile_hold[3] = 1;
      start = cycle;
      while (tile_occupancy[3] < tile_depth[3] && cycle - start < 5000) begin
        wait_cycles(10);
      end
      beats = tile_beats[3];
      wait_cycles(500);
      if (tile_beats[3] != beats) begin
        fail($sformatf("tile port 3 sent %0d beats with no credits", tile_beats[3] - beats));
      end
      if (tile_occupancy[3] != tile_depth[3]) begin
        fail($sformatf("tile port 3 stalled with %0d of %0d credits spent", tile_occupancy[3], tile_depth[3]));
      end
      tile_hold[3] = 0;
      wait_done(100000);

      // A depth raised on an idle port takes effect, shown by an engine
      // that holds every beat until the port stops.
      for (int n = 0; n < 2; n++) begin
        noc_ready_percent[n] = 100;
        noc_gap_percent[n]   = 0;
      end
      tile_request_gap_max[2] = 0;
      tile_request_ahead[2]   = 2;
      set_depth(2, 20);
      tile_hold[2] = 1;
      tile_peak_occupancy[2] = 0;
      raised = csr_job(2, 2, 2, 20);
      submit(raised);
      start = cycle;
      while (tile_occupancy[2] < 20 && cycle - start < 5000) begin
        wait_cycles(10);
      end
      wait_cycles(300);
      if (tile_occupancy[2] != 20) begin
        fail($sformatf("port 2 stopped at %0d beats with a depth of 20", tile_occupancy[2]));
      end
      tile_hold[2] = 0;
      expect_error(1'b1, REG_CREDIT_DEPTH0 + 8, 3'd2, "credit depth of zero", 32'h0);
      reg_expect(REG_CREDIT_DEPTH0 + 8, 20);
      wait_done(20000);

      depth_in_queue_order();
      wait_done(20000);
      check_idle();
    endtask

    // Bounded wait for a count of bands started on a port
    task wait_bands_started(int port, int count);
      int start;
      start = cycle;
      while (tile_bands_started[port] < count) begin
        if (cycle - start > 10000) begin
          report_jobs();
          fail($sformatf("tile port %0d has started %0d of %0d bands after 10,000 cycles",
                         port, tile_bands_started[port], count));
          finish_run();
        end
        wait_cycles(2);
      end
    endtask

    // A depth entry queued behind a job that waits for its port is taken
    // only once that job has started. Port 0's engine makes no request,
    // so the holder keeps port 0 and the waiter stays in the dispatcher,
    // while port 1 streams behind a slowly draining engine. Port 1 must
    // keep its old depth of 32 until the holder has finished, and the
    // lower depth of 8 must hold for every band that starts after that.
    task depth_in_queue_order();
      tb_job streamed;
      tb_job holder;
      tb_job waiter;
      int held_peak;
      int released;
      int bands;

      for (int k = 0; k < 4; k++) begin
        tile_drain_percent[k]    = 100;
        tile_credit_delay_max[k] = 2;
        tile_request_ahead[k]    = 4;
        tile_request_gap_max[k]  = 0;
      end
      set_depth(1, DEFAULT_DEPTH);
      tile_drain_percent[1] = 50;
      for (int k = 0; k < 2; k++) begin
        tile_manual[k]         = 1;
        tile_manual_pending[k] = 0;
      end

      streamed = csr_job(1, 2, 14, 20);
      holder   = csr_job(0, 2, 1, 20);
      waiter   = csr_job(0, 2, 1, 20);
      submit(streamed);
      submit(holder);
      submit(waiter);
      reg_write(REG_CREDIT_DEPTH0 + 4, 32'd8);

      // old depth while the entry waits
      bands = tile_bands_started[1];
      tile_manual[1] = 0;
      wait_bands_started(1, bands + 2);
      tile_peak_occupancy[1] = 0;
      wait_bands_started(1, bands + 4);
      held_peak = tile_peak_occupancy[1];
      $display("INFO port 1 held up to %0d beats while the depth entry waited behind job %0d", held_peak,
               waiter.number);
      if (held_peak <= 8) begin
        fail($sformatf("port 1 kept to the new depth (%0d beats held) while the entry waited behind job %0d",
                       held_peak, waiter.number));
      end
      if (waiter.started) begin
        fail($sformatf("job %0d started while job %0d held its port", waiter.number, holder.number));
      end

      // new depth from the first band that starts after the waiter
      tile_manual[0] = 0;
      wait_data(holder);
      released = band_end_cycle[0][band_end_cycle[0].size() - 1];
      bands    = tile_bands_started[1];
      while (band_start_cycle[1][band_start_cycle[1].size() - 1] < released + 100) begin
        if (streamed.data_complete()) begin
          fail("port 1 ran out of bands before the new depth could be judged");
          return;
        end
        wait_bands_started(1, tile_bands_started[1] + 1);
      end
      tile_peak_occupancy[1] = 0;
      wait_bands_started(1, tile_bands_started[1] + 2);
      $display("INFO port 1 held up to %0d beats after job %0d started", tile_peak_occupancy[1], waiter.number);
      if (tile_peak_occupancy[1] > 8 || tile_peak_occupancy[1] == 0) begin
        fail($sformatf("port 1 held %0d beats after the depth of 8 took effect", tile_peak_occupancy[1]));
      end
      tile_depth[1]         = 8;
      tile_drain_percent[1] = 100;
    endtask

    // ------------------------------------------------------------------
    // Run core_reset: rst_n alone in mid-traffic, long and short
    // ------------------------------------------------------------------
    // From the reset on, each engine offers a tile request, which its port
    // must take at REQUEST_EDGE, and the NoC and write targets offer
    // responses that no request or write asked for, which must be ignored.
    task offer_in_reset(bit on);
      for (int k = 0; k < 4; k++) begin
        tile_request_in_reset[k] = on;
      end
      noc_stray_response[0] = on;
      noc_stray_response[1] = on;
      cwr_stray_response    = on;
    endtask

    task core_reset_recovered(int completed);
      wait_core_ready(2000);
      reg_expect(REG_DONE_COUNT, completed);
      reg_expect(REG_DONE_JOB, 0);
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h6);
      expect_irq(1'b1, "with core reset seen");
      reg_write(REG_IRQ_STATUS, 32'h4);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h6);
      expect_irq(1'b0, "after core reset seen was cleared");
    endtask

    task test_core_reset();
      tb_job first;
      tb_job second;
      tb_job squeeze;
      tb_job early;
      tb_job busy [$];
      bit [31:0] status;
      bit accepted;
      int start;
      int completed;
      int short_cycles;

      start_up();

      // Port 2 runs at a depth of 6 with a slow engine, which would
      // overflow if the port used the default depth.
      set_depth(2, 6);
      tile_drain_percent[2]    = 15;
      tile_credit_delay_max[2] = 20;
      submit(csr_job(2, 2, 1, 20));
      wait_done(20000);

      first   = csr_job(0, 2, 6, 20);
      second  = csr_job(2, 2, 4, 20);
      squeeze = compress_job_random(2, 2, 30);
      submit(first);
      submit(second);
      submit(squeeze);
      submit(csr_job(0, 2, 1, 20));
      wait_started(first);
      wait_started(second);
      wait_started(squeeze);
      wait_cycles(150);

      // long reset, between clock edges
      monitor_pause();
      completed = done_count_seen;
      #0.41;
      core_reset_n = 1'b0;
      core_reset_flush();
      offer_in_reset(1);
      start = cycle;
      do begin
        reg_read(REG_STATUS, status);
      end while (status[2] !== 1'b1 && cycle - start < 200);
      if (status[2] !== 1'b1) begin
        fail($sformatf("STATUS %h, core reset not shown", status));
      end
      expect_refused(csr_job(1, 2, 1, 20), "in core reset");

      // A depth written during the reset goes out with the resend.
      set_depth(3, 5);
      tile_drain_percent[3]    = 15;
      tile_credit_delay_max[3] = 20;
      reg_expect(REG_CREDIT_DEPTH0 + 12, 5);

      // A tester may raise test_mode while rst_n is low, which takes the
      // reset past its synchronizer. The core must stay in reset.
      wait_cycles(20);
      #0.3;
      tester_mode = 1'b1;
      wait_cycles(20);
      #0.3;
      tester_mode = 1'b0;
      wait_cycles(20);

      @(cycle);
      #0.23;
      core_reset_n = 1'b1;
      repeat (REQUEST_EDGE + 1) @(cycle);
      offer_in_reset(0);

      // A doorbell while the resend is pending is refused, unless the
      // resend ends between the read of STATUS and the doorbell.
      start    = cycle;
      accepted = 0;
      do begin
        reg_read(REG_STATUS, status);
        if (status[3] === 1'b1 && status[2] === 1'b0 && early == null) begin
          early = csr_job(1, 2, 1, 20);
          stage(early);
          ring(early, accepted);
          $display("INFO doorbell during the credit depth resend: %s", accepted ? "accepted after the resend" : "refused");
        end
      end while (status[3:2] != 0 && cycle - start < 2000);
      wait_core_ready(2000);
      if (!accepted) begin
        reg_expect(REG_STATUS, 32'h0, 32'hF13);
      end

      // A doorbell that met the end of the resend runs. The monitor is
      // paused, so its completion is taken and checked here, before the
      // checks below count it.
      if (accepted) begin
        bit taken;
        start = cycle;
        do begin
          wait_cycles(20);
          take_completion(taken);
        end while (!taken && cycle - start < 20000);
        if (!taken) begin
          fail($sformatf("job %0d, rung at the end of the resend, not reported after 20,000 cycles", early.number));
        end
        completed++;
      end
      reg_expect(REG_CREDIT_DEPTH0 + 8, 6);
      reg_expect(REG_CREDIT_DEPTH0 + 12, 5);
      core_reset_recovered(completed);
      monitor_on = 1;

      // the depths set before and during the reset hold
      tile_peak_occupancy[2] = 0;
      tile_peak_occupancy[3] = 0;
      submit(csr_job(2, 2, 3, 20));
      submit(csr_job(3, 2, 3, 20));
      submit(compress_job_random(2, 1, 30));
      submit(csr_job(0, 2, 2, 20));
      if (early == null || !accepted) begin
        submit(csr_job(1, 2, 1, 20));
      end
      wait_done(60000);
      if (tile_peak_occupancy[2] != 6 || tile_peak_occupancy[3] != 5) begin
        fail($sformatf("ports 2 and 3 used %0d and %0d credits, expected 6 and 5",
                       tile_peak_occupancy[2], tile_peak_occupancy[3]));
      end
      check_idle();

      // Short reset with every port busy. An expand job holds both slices
      // of its pair, so the compress job takes the pair of port 0, and the
      // expand job of port 0 waits behind it with its requests held. Port
      // 1 gets a slow engine too, so that its job outlasts the compress
      // job's first writes.
      tile_drain_percent[1]    = 15;
      tile_credit_delay_max[1] = 20;
      for (int k = 1; k < 4; k++) begin
        busy.push_back(csr_job(k, 2, 4, 20));
        submit(busy[k - 1]);
      end
      foreach (busy[i]) begin
        wait_started(busy[i]);
      end
      squeeze = compress_job_random(2, 3, 40);
      submit(squeeze);
      submit(csr_job(0, 2, 2, 20));
      wait_started(squeeze);
      wait_cycles($urandom_range(10, 40));
      foreach (busy[i]) begin
        if (busy[i].data_complete()) begin
          fail($sformatf("tile port %0d finished its job before the short reset", busy[i].port));
        end
      end
      if (squeeze.data_complete()) begin
        fail("the compress job finished before the short reset");
      end

      short_cycles = SHORT_RESET_CYCLES;
      void'($value$plusargs("short_reset=%d", short_cycles));
      monitor_pause();
      completed = done_count_seen;
      @(cycle);
      #0.41;
      core_reset_n = 1'b0;
      core_reset_flush();
      offer_in_reset(1);
      repeat (short_cycles) @(cycle);
      #0.23;
      core_reset_n = 1'b1;
      $display("INFO short core reset of %0d edges ends at cycle %0d", short_cycles, cycle);
      repeat (REQUEST_EDGE + 1) @(cycle);
      offer_in_reset(0);
      core_reset_recovered(completed);
      monitor_on = 1;

      // Nothing from before the reset may follow it, and new jobs on every
      // port run as usual.
      tile_drain_percent[1]    = 100;
      tile_credit_delay_max[1] = 2;
      submit(compress_job_random(3, 1, 30));
      for (int k = 0; k < 4; k++) begin
        submit(csr_job(k, 2, 2, 20));
      end
      wait_done(20000);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run ahb_reset: hresetn alone in mid-traffic, and the transfers in
    // the first cycle after it
    // ------------------------------------------------------------------
    task ahb_reset_with(bit write_first);
      bit [31:0] unused;
      bit error;
      ahb_transfer(1'b0, 32'h0, 32'h0, 3'd2, unused, error, 0, write_first ? AHB_RESET_WRITE : AHB_RESET_READ);
    endtask

    task test_ahb_reset();
      tb_job first;
      tb_job second;
      tb_job squeeze;
      bit [31:0] status;
      int start;

      start_up();

      // an idle AHB reset, an ID read first and a doorbell behind it
      monitor_pause();
      ahb_reset_with(0);
      reg_expect(REG_STATUS, 32'h8, 32'h1B);

      // Port 0 gets a depth of 12 and a slow engine, so the orphaned job
      // on it would overflow the engine if the reset returned the core's
      // depth to 32.
      tile_depth[0]            = 12;
      tile_drain_percent[0]    = 20;
      tile_credit_delay_max[0] = 10;
      write_depths();
      wait_core_ready(400);
      monitor_on = 1;

      first   = csr_job(0, 2, 6, 20);
      second  = csr_job(1, 2, 5, 20);
      squeeze = compress_job_random(4, 2, 30);
      submit(first);
      submit(second);
      submit(squeeze);
      submit(csr_job(0, 2, 1, 20));
      submit(csr_job(1, 2, 1, 20));
      wait_started(first);
      wait_started(second);
      wait_started(squeeze);
      wait_cycles(100);

      // Every unfinished job is orphaned. Those not yet seen may have been
      // in the descriptor queue, and may or may not run.
      monitor_pause();
      foreach (jobs[j]) begin
        if (jobs[j].submitted && !jobs[j].done && !jobs[j].dropped) begin
          jobs[j].orphan   = 1;
          jobs[j].optional = !jobs[j].started;
        end
      end
      completions_expected = 0;
      done_count_seen      = 0;
      ahb_reset_with(1);
      reg_write(REG_CTRL, 0);

      // registers at their reset values, orphans shown, doorbells refused
      reg_expect(REG_DONE_COUNT, 0);
      reg_expect(REG_DONE_JOB, 0);
      reg_expect(REG_IRQ_STATUS, 0);
      reg_expect(REG_JOB_OP, 0);
      reg_expect(REG_ROWPTR_BASE, 0);
      reg_expect(REG_CREDIT_DEPTH0, DEFAULT_DEPTH);
      reg_expect(REG_STATUS, 32'h18, 32'h18);
      monitor_on = 1;
      expect_refused(csr_job(2, 2, 1, 20), "with orphaned jobs running");

      // the orphans finish, and no completion of theirs is reported
      start = cycle;
      do begin
        reg_read(REG_STATUS, status);
        wait_cycles(20);
      end while (status[4] === 1'b1 && cycle - start < 20000);
      if (status[4] !== 1'b0) begin
        fail("orphaned jobs still shown after 20,000 cycles");
      end
      foreach (jobs[j]) begin
        if (jobs[j].orphan) begin
          $display("INFO orphaned job %0d %s", j, jobs[j].started ? "ran to its end" : "was dropped from the queue");
        end
        if (jobs[j].optional && !jobs[j].started) begin
          band_ref_t kept [$];
          jobs[j].skipped = 1;
          for (int i = 0; i < band_queue[jobs[j].port].size(); i++) begin
            if (band_queue[jobs[j].port][i].job != j) begin
              kept.push_back(band_queue[jobs[j].port][i]);
            end
          end
          band_queue[jobs[j].port] = kept;
        end else if (jobs[j].orphan && !jobs[j].data_complete()) begin
          fail($sformatf("orphaned job %0d did not finish", j));
        end
      end
      reg_expect(REG_DONE_COUNT, 0);
      reg_expect(REG_DONE_JOB, 0);

      // Doorbells wait for all four depths.
      tile_depth[0]         = DEFAULT_DEPTH;
      tile_drain_percent[0] = 100;
      for (int k = 0; k < 3; k++) begin
        set_depth(k, tile_depth[k]);
      end
      reg_expect(REG_STATUS, 32'h8, 32'h1B);
      expect_refused(csr_job(2, 2, 1, 20), "with a credit depth not written");
      set_depth(3, tile_depth[3]);
      wait_core_ready(400);

      submit(csr_job(2, 2, 1, 20));
      submit(csr_job(0, 2, 2, 20));
      wait_done(20000);
      reg_expect(REG_DONE_COUNT, 2);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Runs core_reset_edge and ahb_reset_edge: one-edge resets after
    // finished jobs, over the phase of hclk
    // ------------------------------------------------------------------
    // Periods from +hclk_ps, else from the given range in steps of 100 ps,
    // and one phase from +phase_ps, else -1 for a sweep
    function void sweep_points(int period_low_ps, int period_high_ps, output int periods [$], output int phase_ps);
      int value;
      periods.delete();
      if ($value$plusargs("hclk_ps=%d", value)) begin
        periods.push_back(value);
      end else begin
        for (int period = period_low_ps; period <= period_high_ps; period += 100) begin
          periods.push_back(period);
        end
      end
      phase_ps = -1;
      void'($value$plusargs("phase_ps=%d", phase_ps));
    endfunction

    // rst_n falls 400 ps after the clk edge that hclk follows by phase_ps,
    // and rises 300 ps after the next edge. Software then waits for the
    // resend and submits nothing, so the dispatcher must take the four
    // resent depths alone, and the old job must not run again.
    task core_reset_edge_case(int period_ps, int phase_ps);
      tb_job job;
      int noc_before [2];
      int beats_before [4];
      int writes_before;
      int reads;
      int beats;
      int writes;
      int first_read;
      int start;
      bit [31:0] value;
      string where;

      where = $sformatf("hclk %0d ps phase %0d ps", period_ps, phase_ps);
      power_on(period_ps);
      job = csr_job(0, 2, 1, 20);
      submit(job);
      wait_done(20000);
      monitor_pause();
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'h0);

      foreach (noc_before[n]) begin
        noc_before[n] = noc_requests[n];
      end
      foreach (beats_before[k]) begin
        beats_before[k] = tile_beats[k];
      end
      writes_before = cwr_writes;
      desc_takes    = 0;

      // One-edge reset. Every engine offers a request through it, which a
      // band of the old job would meet. No unasked NoC or write response
      // is offered, because the ports still take responses at the first
      // edges of the reset and none is outstanding to answer.
      @(cycle);
      hclk_rise_ps = now_ps() + 8 * clock_ps() + phase_ps;
      repeat (8) @(cycle);
      #0.4;
      core_reset_n = 1'b0;
      core_reset_flush();
      for (int k = 0; k < 4; k++) begin
        tile_request_in_reset[k] = 1;
      end
      start = cycle;
      @(cycle);
      #0.3;
      core_reset_n = 1'b1;
      repeat (REQUEST_EDGE + 1) @(cycle);
      for (int k = 0; k < 4; k++) begin
        tile_request_in_reset[k] = 0;
      end

      // nothing may follow
      wait_core_ready(2000);
      first_read = -1;
      do begin
        wait_cycles(10);
        if (first_read < 0 && noc_requests[0] + noc_requests[1] != noc_before[0] + noc_before[1]) begin
          first_read = cycle - start;
        end
      end while (cycle - start < EDGE_WINDOW);

      reads = 0;
      beats = 0;
      foreach (noc_before[n]) begin
        reads += noc_requests[n] - noc_before[n];
      end
      foreach (beats_before[k]) begin
        beats += tile_beats[k] - beats_before[k];
      end
      writes = cwr_writes - writes_before;
      if (reads != 0) begin
        fail($sformatf("%s: %0d NoC reads within %0d cycles of the reset, the first %0d cycles after it",
                       where, reads, EDGE_WINDOW, first_read));
      end
      if (beats != 0) begin
        fail($sformatf("%s: %0d tile beats within %0d cycles of the reset", where, beats, EDGE_WINDOW));
      end
      if (writes != 0) begin
        fail($sformatf("%s: %0d compressed writes within %0d cycles of the reset", where, writes, EDGE_WINDOW));
      end
      reg_read(REG_DONE_JOB, value);
      if (value !== 32'h0) begin
        fail($sformatf("%s: DONE_JOB %h after the reset, a second completion", where, value));
      end
      reg_expect(REG_DONE_COUNT, done_count_seen);
      reg_expect(REG_IRQ_STATUS, 32'h4);
      reg_expect(REG_STATUS, 32'h0);
      if (desc_probed && desc_takes != 4) begin
        fail($sformatf("%s: the dispatcher took %0d entries from the descriptor queue, expected the 4 resent depths",
                       where, desc_takes));
      end
      $display("INFO %s: %s takes, %0d reads, %0d beats, %0d writes after the reset", where,
               desc_probed ? $sformatf("%0d", desc_takes) : "unprobed", reads, beats, writes);
    endtask

    task test_core_reset_edge();
      int periods [$];
      int given;
      sweep_points(2800, 3000, periods, given);
      foreach (periods[p]) begin
        for (int phase = 0; phase < periods[p]; phase += CORE_PHASE_STEP) begin
          core_reset_edge_case(periods[p], given >= 0 ? given : phase);
          if (given >= 0) begin
            break;
          end
        end
      end
    endtask

    // After one to three jobs, whose completions software has taken,
    // hresetn is low at one hclk edge, placed phase_ps after a clk edge.
    // IRQ_STATUS, DONE_JOB and STATUS are then read back to back, in
    // rounds, and must show an empty completion queue, with irq low.
    task ahb_reset_edge_case(int period_ps, int phase_ps, int count);
      bit [31:0] addresses [3] = '{REG_IRQ_STATUS, REG_DONE_JOB, REG_STATUS};
      bit [31:0] expected [3]  = '{32'h0, 32'h0, 32'h8};
      tb_job work [$];
      int tickets [$];
      bit [31:0] value;
      bit error;
      bit irq_seen;
      bit wrong [3];
      string where;
      string reads;

      where = $sformatf("hclk %0d ps phase %0d ps after %0d jobs", period_ps, phase_ps, count);
      power_on(period_ps);
      for (int k = 0; k < count; k++) begin
        work.push_back(csr_job(k, 2, 1, 20));
        submit(work[k]);
      end
      wait_done(20000);
      monitor_pause();
      reg_expect(REG_DONE_COUNT, count);
      reg_expect(REG_DONE_JOB, 32'h0);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_STATUS, 32'h0);

      // one-edge reset and the reads behind it
      irq_seen = 0;
      tickets.push_back(ahb_post(AHB_RESET_PULSE, 1'b0, 32'h0, 32'h0, 3'd2, 0, 1, phase_ps));
      for (int round = 0; round < AHB_READ_ROUNDS; round++) begin
        foreach (addresses[r]) begin
          tickets.push_back(ahb_post(AHB_TRANSFER, 1'b0, addresses[r]));
        end
      end
      while (ahb_served <= tickets[tickets.size() - 1]) begin
        @(hcycle);
        irq_seen |= irq_level !== 1'b0;
      end
      completions_expected = 0;
      done_count_seen      = 0;

      ahb_collect(tickets[0], value, error);
      reads = "";
      foreach (wrong[r]) begin
        wrong[r] = 0;
      end
      for (int i = 1; i < tickets.size(); i++) begin
        int r;
        r = (i - 1) % 3;
        ahb_collect(tickets[i], value, error);
        reads = {reads, $sformatf(" %h", value)};
        if (error) begin
          fail($sformatf("%s: ERROR response to the read of %h in round %0d", where, addresses[r], (i - 1) / 3));
        end
        if (value !== expected[r] && !wrong[r]) begin
          wrong[r] = 1;
          fail($sformatf("%s: register %h reads %h in round %0d after the reset, expected %h",
                         where, addresses[r], value, (i - 1) / 3, expected[r]));
        end
      end
      $display("INFO %s: IRQ_STATUS, DONE_JOB and STATUS read%s", where, reads);

      // still empty a while later, with the interrupts enabled
      reg_write(REG_CTRL, 32'h3);
      repeat (40) begin
        @(hcycle);
        irq_seen |= irq_level !== 1'b0;
      end
      if (irq_seen) begin
        fail($sformatf("%s: irq high after the reset", where));
      end
      reg_expect(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_DONE_JOB, 32'h0);
      reg_expect(REG_DONE_COUNT, 32'h0);
      reg_expect(REG_STATUS, 32'h8);
      reg_write(REG_CTRL, 32'h0);
    endtask

    task test_ahb_reset_edge();
      int periods [$];
      int given;
      int count;
      sweep_points(HCLK_PERIOD_PS, HCLK_PERIOD_PS, periods, given);
      count = 0;
      foreach (periods[p]) begin
        for (int phase = 0; phase < clock_ps(); phase += AHB_PHASE_STEP) begin
          ahb_reset_edge_case(periods[p], given >= 0 ? given : phase, 1 + count % 3);
          count++;
          if (given >= 0) begin
            break;
          end
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Run core_reset_status: STATUS read through a core reset over the
    // phase of hclk
    // ------------------------------------------------------------------
    // After power-on the four resent depths have been taken, so the
    // descriptor queue is empty with both pointers at four. rst_n falls
    // 400 ps after a clk edge that hclk follows by phase_ps, modulo its
    // period, and STATUS is read back to back from before the fall until
    // it is zero again after the resend. A read samples STATUS in every
    // other hclk cycle, so phases of one period and more repeat those
    // below it with the reads one cycle later.
    task core_reset_status_case(int period_ps, int phase_ps);
      bit [31:0] value;
      bit [31:0] trailing;
      bit [31:0] distinct [$];
      bit error;
      bit reset_seen;
      bit checked;
      int ticket;
      int ahead;
      int reads;
      int lead_edges;
      int low_edges;
      int fall_cycle;
      longint fall_edge_ps;
      longint first_rise_ps;
      string where;
      string values;

      where = $sformatf("hclk %0d ps phase %0d ps", period_ps, phase_ps);
      desc_takes = 0;
      power_on(period_ps);
      monitor_pause();
      reg_expect(REG_STATUS, 32'h0);
      if (desc_probed && desc_takes != 4) begin
        fail($sformatf("%s: the dispatcher took %0d entries at power-on, expected the 4 resent depths",
                       where, desc_takes));
      end

      // The first read starts at a placed hclk edge six periods before the
      // one that follows the fall edge by phase_ps. The reset is held long
      // enough for the AHB side to see it at any hclk period.
      @(cycle);
      lead_edges    = (8 * period_ps) / clock_ps() + 1;
      fall_cycle    = cycle + lead_edges;
      fall_edge_ps  = now_ps() + longint'(lead_edges) * clock_ps();
      first_rise_ps = fall_edge_ps + phase_ps - 6 * period_ps;
      hclk_rise_ps  = first_rise_ps;
      low_edges     = RESET_GRACE + (4 * period_ps) / clock_ps() + 2;
      while (now_ps() < first_rise_ps) begin
        @(hcycle);
      end

      reset_seen = 0;
      checked    = 1;
      reads      = 0;
      distinct.delete();
      ticket = ahb_post(AHB_TRANSFER, 1'b0, REG_STATUS);
      ahead  = ahb_post(AHB_TRANSFER, 1'b0, REG_STATUS);
      fork
        begin
          while (cycle < fall_cycle) begin
            @(cycle);
          end
          #0.4;
          core_reset_n = 1'b0;
          core_reset_flush();
          desc_takes = 0;
          repeat (low_edges) @(cycle);
          #0.3;
          core_reset_n = 1'b1;
        end

        // Bit 1 is checked until the AHB side has seen the core leave
        // reset. The queue is empty before the fall and the reset empties
        // it, and nothing is pushed before the resend. The resend then
        // pushes the four depths at consecutive hclk edges, while a take
        // reaches the AHB side only through the read pointer's
        // synchronizer, so the queue can read full for a cycle during the
        // resend at 400 MHz. Reads from then on are only reported.
        forever begin
          ahb_collect(ticket, value, error);
          ticket = ahead;
          reads++;
          if (error) begin
            fail($sformatf("%s: ERROR response to STATUS read %0d", where, reads));
          end
          if (distinct.size() == 0 || distinct[distinct.size() - 1] !== value) begin
            distinct.push_back(value);
          end
          if (value[2]) begin
            reset_seen = 1;
          end else if (reset_seen) begin
            checked = 0;
          end
          if (checked && value[1]) begin
            fail($sformatf("%s: STATUS read %0d returned at %0.3f ns gives %h, queue full while empty",
                           where, reads, $realtime, value));
          end
          if ((reset_seen && !checked && value == 32'h0) || reads >= STATUS_READ_LIMIT) begin
            break;
          end
          ahead = ahb_post(AHB_TRANSFER, 1'b0, REG_STATUS);
        end
      join
      ahb_collect(ticket, trailing, error);

      values = "";
      foreach (distinct[i]) begin
        values = {values, $sformatf(" %h", distinct[i])};
      end
      $display("INFO %s: STATUS over %0d reads%s", where, reads, values);
      if (!reset_seen) begin
        fail($sformatf("%s: STATUS bit 2 never read set in %0d reads", where, reads));
      end else if (checked || value != 32'h0) begin
        fail($sformatf("%s: STATUS %h after %0d reads, not back to zero", where, value, reads));
      end

      wait_cycles(20);
      reg_expect(REG_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h4);
      reg_write(REG_IRQ_STATUS, 32'h4);
      if (desc_probed && desc_takes != 4) begin
        fail($sformatf("%s: the dispatcher took %0d entries after the reset, expected the 4 resent depths",
                       where, desc_takes));
      end
    endtask

    task test_core_reset_status();
      int periods [$];
      int given;
      sweep_points(HCLK_PERIOD_PS, HCLK_PERIOD_PS, periods, given);
      foreach (periods[p]) begin
        for (int phase = 0; phase < 2 * periods[p]; phase += STATUS_PHASE_STEP) begin
          core_reset_status_case(periods[p], given >= 0 ? given : phase);
          if (given >= 0) begin
            break;
          end
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Run workload: four ports in steady state
    // ------------------------------------------------------------------
    task test_workload();
      tb_job load [4];
      int bands;
      int latency_min;
      int latency_max;
      int window_start;
      int window_end;
      int beats;
      int panels;
      longint scatter_total;
      int scatter_max;
      real rows_per_kcycle;
      int transposed;
      int blocked;
      int density;
      int depth;

      // Other job kinds and depths, for the rates in the specification
      transposed = 0;
      blocked    = 0;
      density    = 20;
      depth      = 0;
      void'($value$plusargs("transposed=%d", transposed));
      void'($value$plusargs("blocked=%d", blocked));
      void'($value$plusargs("density=%d", density));
      void'($value$plusargs("depth=%d", depth));
      if (depth > 0) begin
        for (int k = 0; k < 4; k++) begin
          tile_depth[k] = depth;
        end
      end

      start_up();
      bands = 24;
      void'($value$plusargs("bands=%d", bands));
      latency_min = 1;
      latency_max = 100;
      void'($value$plusargs("latency_min=%d", latency_min));
      void'($value$plusargs("latency_max=%d", latency_max));
      for (int n = 0; n < 2; n++) begin
        noc_latency_min[n] = latency_min;
        noc_latency_max[n] = latency_max;
      end

      // four ports, two jobs a NoC port, finishing a few bands apart
      for (int k = 0; k < 4; k++) begin
        if (blocked) begin
          load[k] = bsr_job(k, 2, bands + 2 * k, density, transposed);
        end else begin
          load[k] = csr_job(k, 2, bands + 2 * k, density, transposed);
        end
      end
      for (int k = 0; k < 4; k++) begin
        submit(load[k]);
      end
      wait_done(20 * 64 * (bands + 8) + 20000);

      // the window runs from each port's third band to the first port's last
      window_start = 0;
      window_end   = 1 << 30;
      for (int k = 0; k < 4; k++) begin
        int size;
        size = band_start_cycle[k].size();
        window_start = band_start_cycle[k][2] > window_start ? band_start_cycle[k][2] : window_start;
        window_end   = band_start_cycle[k][size - 1] < window_end ? band_start_cycle[k][size - 1] : window_end;
      end
      beats = 0;
      foreach (beat_log[i]) begin
        if (beat_log[i] >= window_start && beat_log[i] < window_end) begin
          beats++;
        end
      end
      if (window_end <= window_start) begin
        fail("no steady-state window");
        window_end = window_start + 1;
      end
      rows_per_kcycle = 2.0 * beats * 1000.0 / (window_end - window_start);
      $display("INFO steady state from cycle %0d to %0d, %0d beats", window_start, window_end, beats);
      $display("FIGURE rows_per_kcycle %0.1f", rows_per_kcycle);
      $display("FIGURE window_start_ns %0.1f", window_start * clock_period);
      $display("FIGURE window_end_ns %0.1f", window_end * clock_period);

      scatter_total = 0;
      scatter_max   = 0;
      panels        = 0;
      for (int k = 0; k < 4; k++) begin
        if (load[k].scatter_word == 0) begin
          fail($sformatf("DONE_SCATTER of job %0d was not seen", load[k].number));
          continue;
        end
        $display("INFO job %0d scatter cycles mean %0.1f max %0d over %0d panels", load[k].number,
                 16.0 * load[k].scatter_word[15:0] / load[k].panels(), load[k].scatter_word[23:16], load[k].panels());
        scatter_total += 16 * load[k].scatter_word[15:0];
        panels        += load[k].panels();
        scatter_max    = load[k].scatter_word[23:16] > scatter_max ? load[k].scatter_word[23:16] : scatter_max;
      end
      if (panels > 0) begin
        $display("FIGURE scatter_mean_cycles %0.1f", real'(scatter_total) / panels);
        $display("FIGURE scatter_max_cycles %0d", scatter_max);
      end
      check_idle();
    endtask


    // ------------------------------------------------------------------
    // Run completion_fill: a full completion queue at every read pointer
    // ------------------------------------------------------------------
    // Each round takes five completions, so the eight fills meet the AHB
    // side's read pointer at every value modulo 8. The jobs are run one at
    // a time, because only then is their finishing order known.
    task test_completion_fill();
      tb_job fill [$];
      bit [31:0] word;
      bit taken;
      int pointer;
      string where;

      start_up();
      pointer = 0;
      for (int round = 0; round < FILL_ROUNDS; round++) begin
        where = $sformatf("round %0d, read pointer %0d modulo 8", round, pointer % 8);

        // four completions queued, the fifth held in the core
        monitor_pause();
        fill.delete();
        for (int k = 0; k < FILL_JOBS; k++) begin
          fill.push_back(csr_job(k % 4, 1 + k % 2, 1, 20));
          submit(fill[k]);
          wait_data(fill[k]);
          wait_cycles(20);
        end
        wait_cycles(300);
        reg_expect(REG_DONE_COUNT, done_count_seen);
        reg_expect(REG_DONE_JOB, 32'h8000_0000, 32'h8000_0000);

        // A queue that reads full too early still keeps the order, so the
        // count of held jobs in STATUS bits 11:8 is checked as well.
        reg_read(REG_STATUS, word);
        if (word !== 32'h0000_0101) begin
          fail($sformatf("%s: STATUS %h with the completion queue full, expected 0000_0101", where, word));
        end

        // taken in submission order, then none left
        for (int k = 0; k < FILL_JOBS; k++) begin
          reg_read(REG_DONE_JOB, word);
          if (!word[31]) begin
            fail($sformatf("%s: completion %0d of %0d missing", where, k + 1, FILL_JOBS));
            break;
          end
          if (word[3:0] != fill[k].id) begin
            fail($sformatf("%s: completion %0d shows job identifier %0d, expected %0d",
                           where, k + 1, word[3:0], fill[k].id));
          end
          take_completion(taken);
        end
        take_completion(taken);
        if (taken) begin
          fail($sformatf("%s: a completion beyond the %0d jobs", where, FILL_JOBS));
        end
        pointer += FILL_JOBS;
      end

      monitor_on = 1;
      reg_write(REG_IRQ_STATUS, 32'h1);
      check_idle();
    endtask

    // ------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------
    // +test may list several runs, separated by commas. Each one after the
    // first starts again from both resets.
    task run(string names);
      int first;
      first = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          if (first > 0) begin
            reset_both(hclk_given_ps());
          end
          run_one(names.substr(first, i - 1));
          first = i + 1;
        end
      end
    endtask

    task run_one(string name);
      case (name)
        "csr":               test_csr();
        "completion_fill":   test_completion_fill();
        "expand":            test_expand();
        "edge":              test_edge();
        "blocked":           test_blocked();
        "transposed":        test_transposed();
        "compress":          test_compress();
        "malformed":         test_malformed();
        "noc":               test_noc();
        "credits":           test_credits();
        "core_reset":        test_core_reset();
        "ahb_reset":         test_ahb_reset();
        "workload":          test_workload();
        "core_reset_edge":   test_core_reset_edge();
        "ahb_reset_edge":    test_ahb_reset_edge();
        "core_reset_status": test_core_reset_status();
        default:             fail($sformatf("no run named %s", name));
      endcase
    endtask

  endclass

endpackage
