// ------------------------------------------------------------------
// sfc_tb_pkg.sv  Shared state, scoreboard and stimulus of the testbench
// ------------------------------------------------------------------
package sfc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import sfc_model_pkg::*;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam bit [31:0] REG_ID            = 32'h000;
  localparam bit [31:0] REG_CTRL          = 32'h004;
  localparam bit [31:0] REG_STATUS        = 32'h008;
  localparam bit [31:0] REG_IRQ_STATUS    = 32'h00C;
  localparam bit [31:0] REG_JOB_OP        = 32'h010;
  localparam bit [31:0] REG_JOB_SHAPE     = 32'h014;
  localparam bit [31:0] REG_ROWPTR_BASE   = 32'h018;
  localparam bit [31:0] REG_ROWPTR_STRIDE = 32'h01C;
  localparam bit [31:0] REG_INDEX_BASE    = 32'h020;
  localparam bit [31:0] REG_INDEX_STRIDE  = 32'h024;
  localparam bit [31:0] REG_VALUE_BASE    = 32'h028;
  localparam bit [31:0] REG_VALUE_STRIDE  = 32'h02C;
  localparam bit [31:0] REG_DENSE_BASE    = 32'h030;
  localparam bit [31:0] REG_DENSE_PITCH   = 32'h034;
  localparam bit [31:0] REG_DOORBELL      = 32'h038;
  localparam bit [31:0] REG_CREDIT_DEPTH0 = 32'h040;
  localparam bit [31:0] REG_DONE_COUNT    = 32'h050;
  localparam bit [31:0] REG_DONE_JOB      = 32'h054;
  localparam bit [31:0] REG_DONE_ERRORS   = 32'h058;
  localparam bit [31:0] REG_DONE_PANELS   = 32'h05C;
  localparam bit [31:0] REG_DONE_SCATTER  = 32'h060;

  localparam bit [31:0] ID_VALUE      = 32'h5FC0_0100;
  localparam int        DEFAULT_DEPTH = 32;

  // Edges after rst_n falls, the first being 1, at which a port may still
  // complete a transfer that the reset then drops. The port models hold
  // their own reset over these edges, also where rst_n has already risen.
  localparam int RESET_GRACE = 4;

  // At power-up rst_n is low from the start, and the ports are only judged
  // once the reset has had time to pass the synchronizer and pipeline from
  // the first clock edge.
  localparam int POWER_UP_GRACE = 12;

  // Edges after rst_n rises, the first being the first edge that takes it
  // high. A tile request is first taken at edge 9, and write responses and
  // credit returns count from edge 8. Doorbells are refused until STATUS
  // bit 2 clears, well after edge 9, so every valid stays low until then
  // as well.
  localparam int REQUEST_EDGE  = 9;
  localparam int RESPONSE_EDGE = 8;

  // Shortest core reset, one edge that takes rst_n low, unless
  // +short_reset gives another
  localparam int SHORT_RESET_CYCLES = 1;

  // ------------------------------------------------------------------
  // Run state and reporting
  // ------------------------------------------------------------------
  int    cycle  = 0;
  int    errors = 0;
  string test_name;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Clocks, resets and the AHB-Lite master
  // ------------------------------------------------------------------
  int   hcycle       = 0;
  real  clock_period = 1.0;
  logic core_reset_n  = 1'b0;
  logic tester_mode   = 1'b0;
  bit   core_released = 1'b0;
  bit   ahb_in_reset  = 1'b1;
  logic irq_level     = 1'b0;

  // hclk period, and the time of its next rising edge where a run places
  // it (0 for none)
  localparam int HCLK_PERIOD_PS = 2500;

  int     hclk_period_ps = HCLK_PERIOD_PS;
  longint hclk_rise_ps   = 0;

  function automatic int hclk_given_ps();
    int value;
    value = HCLK_PERIOD_PS;
    void'($value$plusargs("hclk_ps=%d", value));
    return value;
  endfunction

  // $realtime goes through a variable, because in one simulator it loses
  // its fraction inside a larger expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic int clock_ps();
    return int'(clock_period * 1000.0);
  endfunction

  function automatic int reset_grace();
    return core_released ? RESET_GRACE : POWER_UP_GRACE;
  endfunction

  // Each port model counts clk edges around a core reset, since_fall from
  // 1 at the first edge that samples rst_n low, and since_rise from 1 at
  // the first that samples it high again (0 while rst_n is low).
  class reset_edges;
    int since_fall;
    int since_rise;

    function new();
      since_fall = 0;
      since_rise = 0;
    endfunction

    function void step(logic rst_n);
      if (rst_n !== 1'b1) begin
        since_fall = (since_fall == 0 || since_rise != 0) ? 1 : since_fall + 1;
        since_rise = 0;
      end else begin
        since_fall++;
        since_rise++;
      end
    endfunction

    function bit past_grace();
      return since_fall > reset_grace();
    endfunction

    function bit in_reset();
      return since_rise == 0 || !past_grace();
    endfunction

    // A port is closed from the end of the grace after rst_n falls until
    // its open edge after rst_n rises.
    function bit closed(int open_edge);
      return past_grace() && since_rise < open_edge;
    endfunction

    function string phase();
      if (since_rise == 0) begin
        return $sformatf("at edge %0d after rst_n fell", since_fall);
      end
      return $sformatf("at edge %0d after rst_n rose", since_rise);
    endfunction
  endclass

  localparam int AHB_TRANSFER    = 0;
  localparam int AHB_RESET_READ  = 1;
  localparam int AHB_RESET_WRITE = 2;
  localparam int AHB_RESET_PULSE = 3;

  // A pulse holds hresetn low at low_edges rising hclk edges. With
  // phase_ps of 0 or more, the first of them is placed that long after a
  // rising clk edge.
  typedef struct {
    int        kind;
    bit        write;
    bit [31:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    int        stall;
    int        low_edges;
    int        phase_ps;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  bit [31:0]    ahb_result_data  [int];
  bit           ahb_result_error [int];
  int           ahb_tickets = 0;
  int           ahb_served  = 0;

  // Takes from the descriptor queue, counted only where the probe is built
  bit desc_probed = 0;
  int desc_takes  = 0;

  // ------------------------------------------------------------------
  // Jobs
  // ------------------------------------------------------------------
  class tb_job extends sfc_job;
    int number;
    bit submitted;
    bit done;
    bit dropped;
    bit orphan;
    bit optional;
    bit skipped;
    bit started;
    bit noc_error;
    bit write_error;
    bit strip_unchecked [];
    int beats_received;
    int bytes_remaining;
    int strip_remaining [];
    bit strip_closed [];
    int lasts;
    int writes_outstanding;
    int writes_total;
    int scatter_word;

    function new();
      super.new();
      number             = 0;
      submitted          = 0;
      done               = 0;
      dropped            = 0;
      orphan             = 0;
      optional           = 0;
      skipped            = 0;
      started            = 0;
      noc_error          = 0;
      write_error        = 0;
      beats_received     = 0;
      bytes_remaining    = 0;
      lasts              = 0;
      writes_outstanding = 0;
      writes_total       = 0;
      scatter_word       = 0;
    endfunction

    function bit data_complete();
      if (op == OP_COMPRESS) begin
        return bytes_remaining == 0 && lasts == strips && writes_outstanding == 0;
      end
      return beats_received == band_count() * BAND_BEATS;
    endfunction

  endclass

  sfc_image image;
  tb_job    jobs [$];
  int       completions_expected = 0;
  int       done_count_seen      = 0;

  // ------------------------------------------------------------------
  // Tile ports
  // ------------------------------------------------------------------
  typedef struct {
    int job;
    int band_sequence;
  } band_ref_t;

  band_ref_t band_queue [4][$];
  int tile_depth            [4];
  int tile_drain_percent    [4];
  int tile_credit_delay_max [4];
  bit tile_hold             [4];
  int tile_request_ahead    [4];
  int tile_request_gap_max  [4];
  int tile_bands_allowed    [4];
  bit tile_manual           [4];
  int tile_manual_pending   [4];
  bit tile_request_in_reset [4];
  int tile_requests         [4];
  int tile_bands_done       [4];
  int tile_bands_started    [4];
  int tile_occupancy        [4];
  int tile_peak_occupancy   [4];
  int tile_beats            [4];
  int request_cycle         [4][$];
  int band_start_cycle      [4][$];
  int band_end_cycle        [4][$];
  int beat_log              [$];

  // ------------------------------------------------------------------
  // NoC read ports
  // ------------------------------------------------------------------
  int noc_latency_min    [2];
  int noc_latency_max    [2];
  int noc_ready_percent  [2];
  int noc_gap_percent    [2];
  int noc_burst_delay    [2];
  bit noc_stray_response [2];
  bit cwr_stray_response = 0;
  int noc_requests       [2];
  int noc_back_to_back   [2];
  int noc_error_beats    [bit [25:0]];

  // ------------------------------------------------------------------
  // Compressed write port
  // ------------------------------------------------------------------
  typedef struct packed {
    bit        checked;
    bit        required;
    bit [15:0] job;
    bit [7:0]  strip;
    bit [7:0]  value;
  } cw_expect_t;

  cw_expect_t cw_expect  [bit [31:0]];
  bit         cw_written [bit [31:0]];
  int cwr_ready_percent = 100;
  int cwr_delay_min     = 1;
  int cwr_delay_max     = 8;
  int cwr_error_at      = -1;
  int cwr_writes        = 0;
  int cwr_responses     = 0;
  int cwr_peak_pending  = 0;
  int cwr_joined_writes = 0;
  int cwr_strobed_bytes = 0;
  int cwr_last_write    = 0;

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  bit [31:0] next_free = 32'h0100_0000;
  int        next_id   = 1;

  // Every setting and counter is given its value here, so that no run
  // depends on how the simulator starts its variables.
  function automatic void defaults();
    for (int k = 0; k < 4; k++) begin
      tile_bands_allowed[k]    = 0;
      tile_manual_pending[k]   = 0;
      tile_request_in_reset[k] = 0;
      tile_requests[k]         = 0;
      tile_bands_done[k]       = 0;
      tile_bands_started[k]    = 0;
      tile_occupancy[k]        = 0;
      tile_peak_occupancy[k]   = 0;
      tile_beats[k]            = 0;
      tile_depth[k]            = DEFAULT_DEPTH;
      tile_drain_percent[k]    = 100;
      tile_credit_delay_max[k] = 2;
      tile_hold[k]             = 0;
      tile_request_ahead[k]    = 4;
      tile_request_gap_max[k]  = 0;
      tile_manual[k]           = 0;
    end
    for (int n = 0; n < 2; n++) begin
      noc_stray_response[n] = 0;
      noc_requests[n]       = 0;
      noc_back_to_back[n]   = 0;
      noc_latency_min[n]    = 10;
      noc_latency_max[n]    = 40;
      noc_ready_percent[n]  = 100;
      noc_gap_percent[n]    = 0;
      noc_burst_delay[n]    = 0;
    end
  endfunction

  function automatic bit [31:0] allocate(int unsigned bytes);
    bit [31:0] base;
    base = next_free;
    next_free += ((bytes + 63) / 64) * 64 + 64 * $urandom_range(0, 2);
    return base;
  endfunction

  function automatic int round64(int unsigned bytes);
    return ((bytes + 63) / 64) * 64;
  endfunction

  // Identifiers are reused only once their job is finished.
  function automatic int free_id();
    for (int tries = 0; tries < 16; tries++) begin
      bit busy;
      int id;
      id   = (next_id + tries) % 16;
      busy = 0;
      foreach (jobs[j]) begin
        if (jobs[j].id == id && jobs[j].submitted && !jobs[j].done && !jobs[j].dropped && !jobs[j].skipped) begin
          busy = 1;
        end
      end
      if (!busy) begin
        next_id = id + 1;
        return id;
      end
    end
    fail("no free job identifier");
    return 0;
  endfunction

  function automatic tb_job new_job(int op, int port, int strips, int bands, bit transposed);
    tb_job job;
    job            = new;
    job.number     = jobs.size();
    job.op         = op;
    job.port       = port;
    job.strips     = strips;
    job.bands      = bands;
    job.transposed = transposed;
    job.id         = free_id();
    job.strip_unchecked = new[strips];
    job.strip_remaining = new[strips];
    job.strip_closed    = new[strips];
    jobs.push_back(job);
    return job;
  endfunction

  function automatic logic [15:0] random_element();
    return 16'($urandom);
  endfunction

  function automatic logic [15:0] random_kept_element();
    logic [15:0] element;
    do begin
      element = 16'($urandom);
    end while (!element_kept(element));
    return element;
  endfunction

  // Random compressed rows of one strip. Entries before the first row
  // pointer are filled with junk columns.
  function automatic sfc_arrays csr_random(int strip, int rows, int percent, int skipped);
    sfc_arrays arrays;
    arrays = new;
    for (int i = 0; i < skipped; i++) begin
      arrays.index.push_back(16'($urandom));
      arrays.value.push_back(random_element());
    end
    arrays.rowptr.push_back(skipped);
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < STRIP_COLUMNS; column++) begin
        if ($urandom_range(0, 999) < 10 * percent) begin
          arrays.index.push_back(16'(STRIP_COLUMNS * strip + column));
          arrays.value.push_back(random_element());
        end
      end
      arrays.rowptr.push_back(arrays.index.size());
    end
    return arrays;
  endfunction

  // Adds one row of the given strip columns to arrays
  function automatic void csr_add_row(sfc_arrays arrays, int strip, int columns[$]);
    foreach (columns[i]) begin
      arrays.index.push_back(16'(STRIP_COLUMNS * strip + columns[i]));
      arrays.value.push_back(random_element());
    end
    arrays.rowptr.push_back(arrays.index.size());
  endfunction

  function automatic void csr_add_empty(sfc_arrays arrays);
    arrays.rowptr.push_back(arrays.index.size());
  endfunction

  // Random blocked-sparse strip, percent of the 4x4 blocks present
  function automatic sfc_arrays bsr_random(int strip, int block_rows, int percent, int skipped);
    sfc_arrays arrays;
    arrays = new;
    for (int i = 0; i < skipped; i++) begin
      arrays.index.push_back(16'($urandom));
      for (int v = 0; v < 16; v++) begin
        arrays.value.push_back(random_element());
      end
    end
    arrays.rowptr.push_back(skipped);
    for (int block_row = 0; block_row < block_rows; block_row++) begin
      for (int block = 0; block < STRIP_COLUMNS / 4; block++) begin
        if ($urandom_range(0, 99) < percent) begin
          arrays.index.push_back(16'(STRIP_COLUMNS * strip + 4 * block));
          for (int v = 0; v < 16; v++) begin
            arrays.value.push_back(random_element());
          end
        end
      end
      arrays.rowptr.push_back(arrays.index.size());
    end
    return arrays;
  endfunction

  // Places the strips' arrays in the image and sets the job's bases
  function automatic void place_arrays(tb_job job, sfc_arrays strips[$]);
    int rowptr_bytes;
    int index_bytes;
    int value_bytes;

    rowptr_bytes = 64;
    index_bytes  = 64;
    value_bytes  = 64;
    foreach (strips[s]) begin
      rowptr_bytes = rowptr_bytes > 4 * strips[s].rowptr.size() ? rowptr_bytes : 4 * strips[s].rowptr.size();
      index_bytes  = index_bytes > 2 * strips[s].index.size() ? index_bytes : 2 * strips[s].index.size();
      value_bytes  = value_bytes > 2 * strips[s].value.size() ? value_bytes : 2 * strips[s].value.size();
    end

    job.rowptr_stride = round64(rowptr_bytes) + 64 * $urandom_range(0, 1);
    job.index_stride  = round64(index_bytes) + 64 * $urandom_range(0, 1);
    job.value_stride  = round64(value_bytes) + 64 * $urandom_range(0, 1);
    job.rowptr_base   = allocate(job.rowptr_stride * job.strips);
    job.index_base    = allocate(job.index_stride * job.strips);
    job.value_base    = allocate(job.value_stride * job.strips);

    foreach (strips[s]) begin
      foreach (strips[s].rowptr[i]) begin
        image.write32(job.rowptr_base + s * job.rowptr_stride + 4 * i, strips[s].rowptr[i]);
      end
      foreach (strips[s].index[i]) begin
        image.write16(job.index_base + s * job.index_stride + 2 * i, strips[s].index[i]);
      end
      foreach (strips[s].value[i]) begin
        image.write16(job.value_base + s * job.value_stride + 2 * i, strips[s].value[i]);
      end
    end
  endfunction

  // Random dense matrix for compress, with zeros of both signs, the FP8
  // zero pairs that compress keeps, and elements with one zero byte
  function automatic void dense_random(tb_job job, int percent);
    int width;
    width           = 128 * job.strips;
    job.dense_pitch = round64(width) + 64 * $urandom_range(0, 1);
    job.dense_base  = allocate(job.dense_pitch * job.rows());
    for (int row = 0; row < job.rows(); row++) begin
      for (int column = 0; column < STRIP_COLUMNS * job.strips; column++) begin
        logic [15:0] element;
        if ($urandom_range(0, 99) < percent) begin
          case ($urandom_range(0, 7))
            0:       element = {8'h00, 8'($urandom) | 8'h01};
            1:       element = {8'($urandom) | 8'h01, 8'h00};
            2:       element = $urandom_range(0, 1) ? 16'h0080 : 16'h8080;
            default: element = random_kept_element();
          endcase
        end else begin
          element = $urandom_range(0, 3) == 0 ? 16'h8000 : 16'h0000;
        end
        image.write16(job.dense_base + row * job.dense_pitch + 2 * column, element);
      end
    end
  endfunction

  // Output arrays of a compress job, sized for a full strip
  function automatic void compress_outputs(tb_job job);
    job.rowptr_stride = round64(4 * (job.rows() + 1));
    job.index_stride  = round64(2 * job.rows() * STRIP_COLUMNS);
    job.value_stride  = job.index_stride;
    job.rowptr_base   = allocate(job.rowptr_stride * job.strips);
    job.index_base    = allocate(job.index_stride * job.strips);
    job.value_base    = allocate(job.value_stride * job.strips);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard set-up when a doorbell is accepted
  // ------------------------------------------------------------------
  function automatic void expect_compress_bytes(tb_job job);
    job.bytes_remaining = 0;
    for (int s = 0; s < job.strips; s++) begin
      sfc_byte_t bytes [$];
      cw_expect_t item;
      job.strip_remaining[s] = 0;
      job.strip_closed[s]    = 0;
      compressed_bytes(job, s, bytes);

      // A strip with an injected read error may write any entries into its
      // arrays, and only its row pointers are required.
      if (job.strip_unchecked[s]) begin
        for (int i = 0; i < job.index_stride; i++) begin
          item = '{checked: 0, required: 0, job: 16'(job.number), strip: 8'(s), value: 8'h00};
          cw_expect[job.index_base + s * job.index_stride + i] = item;
          cw_expect[job.value_base + s * job.value_stride + i] = item;
        end
      end

      foreach (bytes[i]) begin
        bit is_rowptr;
        is_rowptr = bytes[i].address >= job.rowptr_base + s * job.rowptr_stride &&
                    bytes[i].address < job.rowptr_base + (s + 1) * job.rowptr_stride;
        item = '{checked: !job.strip_unchecked[s], required: !job.strip_unchecked[s] || is_rowptr,
                 job: 16'(job.number), strip: 8'(s), value: bytes[i].value};
        if (cw_expect.exists(bytes[i].address) && cw_expect[bytes[i].address].job != job.number) begin
          fail($sformatf("compress outputs of job %0d overlap at %h", job.number, bytes[i].address));
        end
        cw_expect[bytes[i].address] = item;
        if (cw_written.exists(bytes[i].address)) begin
          cw_written.delete(bytes[i].address);
        end
        if (item.required) begin
          job.strip_remaining[s]++;
          job.bytes_remaining++;
        end
      end
    end
  endfunction

  function automatic void job_accepted(tb_job job);
    job.submitted = 1;
    if (job.op == OP_COMPRESS) begin
      compress_job(image, job);
      expect_compress_bytes(job);
    end else begin
      expand_job(image, job);
      for (int n = 0; n < job.band_count(); n++) begin
        band_ref_t item;
        item.job           = job.number;
        item.band_sequence = n;
        band_queue[job.port].push_back(item);
      end
    end
    completions_expected++;
  endfunction

  // The engine requests a job's bands only once its doorbell is accepted.
  function automatic void job_rung(tb_job job);
    if (job.op != OP_COMPRESS) begin
      tile_bands_allowed[job.port] += job.band_count();
    end
  endfunction

  // ------------------------------------------------------------------
  // NoC read checks
  // ------------------------------------------------------------------
  function automatic bit in_range(bit [31:0] address, bit [31:0] base, longint bytes);
    return address >= base && longint'(address) < longint'(base) + bytes;
  endfunction

  // A read must fall in the arrays of a job that is queued or running, so
  // that a request left over from before a core reset is seen.
  function automatic bit read_expected(bit [25:0] beat);
    bit [31:0] address;
    address = {beat, 6'd0};
    foreach (jobs[j]) begin
      if (!jobs[j].submitted || jobs[j].dropped) begin
        continue;
      end
      if (jobs[j].op == OP_COMPRESS) begin
        if (in_range(address, jobs[j].dense_base, longint'(jobs[j].dense_pitch) * jobs[j].rows())) begin
          return 1;
        end
      end else if (in_range(address, jobs[j].rowptr_base, longint'(jobs[j].rowptr_stride) * jobs[j].strips) ||
                   in_range(address, jobs[j].index_base, longint'(jobs[j].index_stride) * jobs[j].strips) ||
                   in_range(address, jobs[j].value_base, longint'(jobs[j].value_stride) * jobs[j].strips)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Compressed write checks
  // ------------------------------------------------------------------
  // Returns the job that the write belongs to, or -1.
  function automatic int check_write(bit [25:0] beat, logic [511:0] data, logic [63:0] strobe, bit last);
    int owner;
    int strip;
    owner = -1;
    strip = -1;

    for (int i = 0; i < 64; i++) begin
      bit [31:0] address;
      cw_expect_t item;
      address = {beat, 6'd0} + i;
      if (!cw_expect.exists(address)) begin
        if (strobe[i]) begin
          fail($sformatf("write to %h, outside every compress output", address));
        end
        continue;
      end
      item = cw_expect[address];
      if (owner < 0) begin
        owner = item.job;
        strip = item.strip;
      end
      if (!strobe[i]) begin
        continue;
      end
      if (item.job != owner || item.strip != strip) begin
        fail($sformatf("write to line %h mixes strips", beat));
      end
      if (jobs[item.job].strip_closed[item.strip]) begin
        fail($sformatf("write to %h after the last write of job %0d strip %0d", address, item.job, item.strip));
      end
      if (item.checked && data[8*i +: 8] !== item.value) begin
        fail($sformatf("job %0d strip %0d byte %h written %h, expected %h",
                       item.job, item.strip, address, data[8*i +: 8], item.value));
      end
      if (!cw_written.exists(address)) begin
        cw_written[address] = 1;
        if (item.required) begin
          jobs[item.job].strip_remaining[item.strip]--;
          jobs[item.job].bytes_remaining--;
        end
      end
    end

    if (owner < 0) begin
      fail($sformatf("write to line %h with no compress output", beat));
      return -1;
    end

    jobs[owner].started = 1;
    jobs[owner].writes_outstanding++;
    jobs[owner].writes_total++;
    if (last) begin
      if (jobs[owner].strip_remaining[strip] != 0) begin
        fail($sformatf("last write of job %0d strip %0d with %0d bytes still to write",
                       owner, strip, jobs[owner].strip_remaining[strip]));
      end
      jobs[owner].strip_closed[strip] = 1;
      jobs[owner].lasts++;
    end
    return owner;
  endfunction

  // ------------------------------------------------------------------
  // Core reset: jobs, held requests and credits in flight are lost
  // ------------------------------------------------------------------
  function automatic void core_reset_flush();
    foreach (jobs[j]) begin
      if (jobs[j].submitted && !jobs[j].done && !jobs[j].skipped && !jobs[j].dropped) begin
        jobs[j].dropped = 1;
        if (!jobs[j].orphan) begin
          completions_expected--;
        end
        if (jobs[j].op == OP_COMPRESS) begin
          for (int s = 0; s < jobs[j].strips; s++) begin
            jobs[j].strip_closed[s] = 1;
          end
        end
      end
    end
    begin
      bit [31:0] stale [$];
      foreach (cw_expect[address]) begin
        if (jobs[cw_expect[address].job].dropped) begin
          stale.push_back(address);
        end
      end
      foreach (stale[i]) begin
        cw_expect.delete(stale[i]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      band_queue[k].delete();
      request_cycle[k].delete();
      band_start_cycle[k].delete();
      band_end_cycle[k].delete();
      tile_bands_allowed[k]  = 0;
      tile_requests[k]       = 0;
      tile_bands_done[k]     = 0;
      tile_bands_started[k]  = 0;
      tile_manual_pending[k] = 0;
    end
  endfunction

endpackage
