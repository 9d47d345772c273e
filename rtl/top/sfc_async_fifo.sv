// ------------------------------------------------------------------
// sfc_async_fifo.sv  Four-entry clock crossing queue, Gray pointers
// ------------------------------------------------------------------
module sfc_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_other_rst,
  input  logic             write_unacked,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [2:0]       write_used,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_other_rst,
  input  logic             read_unacked,
  input  logic             pop,
  output logic [2:0]       read_level,
  output logic [WIDTH-1:0] read_words [4]
);

  localparam int DEPTH = 4;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  logic             write_reset;
  logic [2:0]       write_pointer;
  logic [2:0]       write_gray;
  logic [2:0]       read_gray_synced;
  logic [WIDTH-1:0] storage [DEPTH];
  logic             read_reset;
  logic [2:0]       read_pointer;
  logic [2:0]       read_gray;
  logic [2:0]       write_gray_synced;

  // ----------------------------------------------------------------
  // Write half
  // ----------------------------------------------------------------

  assign write_reset = write_rst | write_other_rst;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // The published pointer holds from the own reset until the other side
  // has acknowledged it, so the other half always sees that reset before
  // the jump. It then carries the cleared pointer, ahead of the status's
  // release. The other side's reset clears it once that side holds.
  always_ff @(posedge write_clk) begin
    if (write_unacked) begin
      write_gray <= write_gray;
    end else if (write_other_rst) begin
      write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_pointer);
    end
  end

  sfc_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .rst (write_reset),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign write_used = write_pointer - from_gray(read_gray_synced);

  // storage, one gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    sfc_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && !write_reset && write_pointer[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // ----------------------------------------------------------------
  // Read half
  // ----------------------------------------------------------------
  assign read_reset = read_rst | read_other_rst;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
    end else if (pop && read_level != '0) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_unacked) begin
      read_gray <= read_gray;
    end else if (read_other_rst) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_pointer);
    end
  end

  sfc_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .rst (read_reset),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // Words in queue order from the head. The level is not gated by the
  // reset, so a reader must hold off for the reset's first cycle itself.
  assign read_level = from_gray(write_gray_synced) - read_pointer;

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      read_words[place] = storage[read_pointer[1:0] + 2'(place)];
    end
  end

endmodule
