// ------------------------------------------------------------------
// sfc_model_pkg.sv  Transaction-level model of every operation
// ------------------------------------------------------------------
package sfc_model_pkg;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------
  localparam int OP_EXPAND_CSR = 0;
  localparam int OP_EXPAND_BSR = 1;
  localparam int OP_COMPRESS   = 2;

  localparam int STRIP_COLUMNS = 64;
  localparam int PANEL_ROWS    = 16;
  localparam int BAND_BEATS    = 64;

  // Compress drops BF16 zeros of either sign, and so FP8 pairs 0x0000
  // and 0x8000 only.
  localparam logic [15:0] MAGNITUDE_MASK = 16'h7FFF;

  typedef logic [1023:0] dense_row_t;

  // ------------------------------------------------------------------
  // Memory image, 64-byte lines by beat address
  // ------------------------------------------------------------------
  class sfc_image;
    logic [511:0] lines [bit [25:0]];

    function logic [511:0] read_line(bit [25:0] beat);
      if (lines.exists(beat)) begin
        return lines[beat];
      end
      return '0;
    endfunction

    function void write_line(bit [25:0] beat, logic [511:0] data, logic [63:0] strobe);
      logic [511:0] line;
      line = read_line(beat);
      for (int i = 0; i < 64; i++) begin
        if (strobe[i]) begin
          line[8*i +: 8] = data[8*i +: 8];
        end
      end
      lines[beat] = line;
    endfunction

    function logic [7:0] read8(bit [31:0] address);
      logic [511:0] line;
      line = read_line(address[31:6]);
      return line[8*address[5:0] +: 8];
    endfunction

    function void write8(bit [31:0] address, logic [7:0] value);
      logic [511:0] line;
      line = read_line(address[31:6]);
      line[8*address[5:0] +: 8] = value;
      lines[address[31:6]] = line;
    endfunction

    function logic [15:0] read16(bit [31:0] address);
      return {read8(address + 1), read8(address)};
    endfunction

    function logic [31:0] read32(bit [31:0] address);
      return {read16(address + 2), read16(address)};
    endfunction

    function void write16(bit [31:0] address, logic [15:0] value);
      write8(address, value[7:0]);
      write8(address + 1, value[15:8]);
    endfunction

    function void write32(bit [31:0] address, logic [31:0] value);
      write16(address, value[15:0]);
      write16(address + 2, value[31:16]);
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Compressed-row arrays of one strip
  // ------------------------------------------------------------------
  class sfc_arrays;
    int unsigned rowptr [$];
    logic [15:0] index  [$];
    logic [15:0] value  [$];
  endclass

  // One expected byte of compress output
  typedef struct {
    bit [31:0] address;
    logic [7:0] value;
  } sfc_byte_t;

  // ------------------------------------------------------------------
  // Job and its expected results
  // ------------------------------------------------------------------
  class sfc_job;
    int op;
    bit transposed;
    int port;
    int id;
    int bands;
    int strips;
    bit [31:0] rowptr_base;
    bit [31:0] rowptr_stride;
    bit [31:0] index_base;
    bit [31:0] index_stride;
    bit [31:0] value_base;
    bit [31:0] value_stride;
    bit [31:0] dense_base;
    bit [31:0] dense_pitch;

    // expand results, strip s row r at dense[s * rows + r]
    dense_row_t dense [];
    int strip_errors [];
    int errors;

    // compress results
    sfc_arrays packed_strips [$];

    function new();
      op            = OP_EXPAND_CSR;
      transposed    = 0;
      port          = 0;
      id            = 0;
      bands         = 1;
      strips        = 1;
      rowptr_base   = 0;
      rowptr_stride = 0;
      index_base    = 0;
      index_stride  = 0;
      value_base    = 0;
      value_stride  = 0;
      dense_base    = 0;
      dense_pitch   = 0;
      errors        = 0;
    endfunction

    function int rows();
      return PANEL_ROWS * bands;
    endfunction

    function int pairs();
      return (strips + 1) / 2;
    endfunction

    function int band_count();
      return pairs() * bands;
    endfunction

    function int panels();
      return strips * bands;
    endfunction

    function bit [31:0] job_op_word();
      return {20'd0, id[3:0], 2'd0, port[1:0], 1'b0, transposed, op[1:0]};
    endfunction

    function bit [31:0] job_shape_word();
      return {6'd0, strips[9:0], 4'd0, bands[11:0]};
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Expansion of compressed rows
  // ------------------------------------------------------------------
  // Entries are read once, in order. A row starts at its start pointer or
  // at the position already reached, whichever is later, and a row whose
  // end pointer lies below that position is empty and counted once. An
  // entry is kept when its column lies in the strip and above the row's
  // highest kept column.
  function automatic void expand_csr_strip(sfc_image image, sfc_job job, int strip);
    bit [31:0] rowptr_address;
    bit [31:0] index_address;
    bit [31:0] value_address;
    longint low;
    longint position;
    int rows;

    rowptr_address = job.rowptr_base + strip * job.rowptr_stride;
    index_address  = job.index_base + strip * job.index_stride;
    value_address  = job.value_base + strip * job.value_stride;
    low      = longint'(STRIP_COLUMNS) * strip;
    rows     = job.rows();
    position = 0;

    for (int row = 0; row < rows; row++) begin
      longint start;
      longint stop;
      longint highest;
      dense_row_t line;

      start = image.read32(rowptr_address + 4 * row);
      stop  = image.read32(rowptr_address + 4 * (row + 1));
      line  = '0;
      position = start > position ? start : position;

      if (stop < position) begin
        job.strip_errors[strip]++;
      end else begin
        highest = -1;
        for (longint entry = position; entry < stop; entry++) begin
          longint column;
          column = longint'(image.read16(index_address + 2 * entry)) - low;
          if (column >= 0 && column < STRIP_COLUMNS && column > highest) begin
            line[16 * column +: 16] = image.read16(value_address + 2 * entry);
            highest = column;
          end else begin
            job.strip_errors[strip]++;
          end
        end
        position = stop;
      end

      job.dense[strip * rows + row] = line;
    end
  endfunction

  // ------------------------------------------------------------------
  // Expansion of blocked-sparse strips
  // ------------------------------------------------------------------
  // Row pointers count blocks, and are read as for compressed rows.
  function automatic void expand_bsr_strip(sfc_image image, sfc_job job, int strip);
    bit [31:0] rowptr_address;
    bit [31:0] index_address;
    bit [31:0] value_address;
    longint low;
    longint position;
    int rows;

    rowptr_address = job.rowptr_base + strip * job.rowptr_stride;
    index_address  = job.index_base + strip * job.index_stride;
    value_address  = job.value_base + strip * job.value_stride;
    low      = longint'(STRIP_COLUMNS) * strip;
    rows     = job.rows();
    position = 0;

    for (int row = 0; row < rows; row++) begin
      job.dense[strip * rows + row] = '0;
    end

    for (int block_row = 0; block_row < rows / 4; block_row++) begin
      longint start;
      longint stop;
      longint highest;

      start = image.read32(rowptr_address + 4 * block_row);
      stop  = image.read32(rowptr_address + 4 * (block_row + 1));
      position = start > position ? start : position;

      if (stop < position) begin
        job.strip_errors[strip]++;
        continue;
      end

      highest = -1;
      for (longint block = position; block < stop; block++) begin
        longint column;
        column = longint'(image.read16(index_address + 2 * block)) - low;
        if (column < 0 || column >= STRIP_COLUMNS || column % 4 != 0 || column <= highest) begin
          job.strip_errors[strip]++;
          continue;
        end
        highest = column;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            job.dense[strip * rows + 4 * block_row + i][16 * (column + j) +: 16] =
              image.read16(value_address + 2 * (16 * block + 4 * i + j));
          end
        end
      end
      position = stop;
    end
  endfunction

  // Expected dense strips and malformed counts of an expand job. A slice
  // counts at most 65,535 malformed entries a strip.
  function automatic void expand_job(sfc_image image, sfc_job job);
    job.dense        = new[job.strips * job.rows()];
    job.strip_errors = new[job.strips];
    job.errors       = 0;
    for (int strip = 0; strip < job.strips; strip++) begin
      job.strip_errors[strip] = 0;
      if (job.op == OP_EXPAND_BSR) begin
        expand_bsr_strip(image, job, strip);
      end else begin
        expand_csr_strip(image, job, strip);
      end
      job.errors += job.strip_errors[strip] > 65535 ? 65535 : job.strip_errors[strip];
    end
  endfunction

  // ------------------------------------------------------------------
  // Tile-port beats
  // ------------------------------------------------------------------
  // Band sequence n is band n mod bands of strip pair n div bands.
  function automatic logic [255:0] tile_row(sfc_job job, int strip, int band, int beat);
    logic [255:0] half;
    int row;
    int tile;
    int base;

    half = '0;
    row  = beat / 4;
    tile = beat % 4;
    base = strip * job.rows() + PANEL_ROWS * band;
    if (strip >= job.strips) begin
      return half;
    end

    if (job.transposed) begin
      for (int i = 0; i < 16; i++) begin
        half[16 * i +: 16] = job.dense[base + i][16 * (16 * tile + row) +: 16];
      end
    end else begin
      half = job.dense[base + row][256 * tile +: 256];
    end
    return half;
  endfunction

  function automatic logic [511:0] beat_data(sfc_job job, int band_sequence, int beat);
    int pair;
    int band;
    pair = band_sequence / job.bands;
    band = band_sequence % job.bands;
    return {tile_row(job, 2 * pair + 1, band, beat), tile_row(job, 2 * pair, band, beat)};
  endfunction

  function automatic logic [15:0] beat_tag(sfc_job job, int band_sequence);
    return {job.id[3:0], band_sequence[11:0]};
  endfunction

  function automatic bit beat_last(int beat);
    return beat == BAND_BEATS - 1;
  endfunction

  // ------------------------------------------------------------------
  // Compress
  // ------------------------------------------------------------------
  function automatic bit element_kept(logic [15:0] element);
    return (element & MAGNITUDE_MASK) != 0;
  endfunction

  function automatic void compress_job(sfc_image image, sfc_job job);
    job.packed_strips.delete();
    for (int strip = 0; strip < job.strips; strip++) begin
      sfc_arrays arrays;
      arrays = new;
      arrays.rowptr.push_back(0);
      for (int row = 0; row < job.rows(); row++) begin
        bit [31:0] address;
        address = job.dense_base + row * job.dense_pitch + 128 * strip;
        for (int column = 0; column < STRIP_COLUMNS; column++) begin
          logic [15:0] element;
          element = image.read16(address + 2 * column);
          if (element_kept(element)) begin
            arrays.index.push_back(16'(STRIP_COLUMNS * strip + column));
            arrays.value.push_back(element);
          end
        end
        arrays.rowptr.push_back(arrays.index.size());
      end
      job.packed_strips.push_back(arrays);
    end
  endfunction

  // Bytes that compress must write for one strip, in address order per array
  function automatic void compressed_bytes(sfc_job job, int strip, ref sfc_byte_t bytes[$]);
    sfc_arrays arrays;
    bit [31:0] address;
    sfc_byte_t item;

    arrays = job.packed_strips[strip];

    address = job.rowptr_base + strip * job.rowptr_stride;
    foreach (arrays.rowptr[k]) begin
      for (int i = 0; i < 4; i++) begin
        item.address = address + 4 * k + i;
        item.value   = arrays.rowptr[k][8 * i +: 8];
        bytes.push_back(item);
      end
    end

    address = job.index_base + strip * job.index_stride;
    foreach (arrays.index[k]) begin
      for (int i = 0; i < 2; i++) begin
        item.address = address + 2 * k + i;
        item.value   = arrays.index[k][8 * i +: 8];
        bytes.push_back(item);
      end
    end

    address = job.value_base + strip * job.value_stride;
    foreach (arrays.value[k]) begin
      for (int i = 0; i < 2; i++) begin
        item.address = address + 2 * k + i;
        item.value   = arrays.value[k][8 * i +: 8];
        bytes.push_back(item);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Completion registers
  // ------------------------------------------------------------------
  function automatic bit [31:0] done_job_word(sfc_job job, bit noc_error, bit write_error);
    bit malformed;
    malformed = job.errors != 0;
    return {1'b1, 19'd0, malformed, write_error, noc_error, noc_error | write_error | malformed, 4'd0, job.id[3:0]};
  endfunction

endpackage
