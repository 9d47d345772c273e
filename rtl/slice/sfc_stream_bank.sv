// ------------------------------------------------------------------
// sfc_stream_bank.sv  Index or value stream FIFO with read-ahead
// ------------------------------------------------------------------
module sfc_stream_bank (
  input  logic         clk,
  input  logic         rst,

  // responses
  input  logic         fill_write,
  input  logic [255:0] fill_word,
  input  logic         fill_tag,

  // request space
  input  logic         request,
  output logic         space,

  // output register
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_tag,
  input  logic         take
);

  // ----------------------------------------------------------------
  // Word accounting
  // ----------------------------------------------------------------
  logic [5:0] write_addr;
  logic [5:0] read_addr;
  logic [6:0] stored;
  logic [6:0] committed;
  logic       pending;
  logic       pending_tag;
  logic       capture;
  logic       issue;
  logic       out_next;
  logic       tags [64];

  // Two words are held back for every beat asked for, and the request
  // strobe comes a cycle after the grant that saw the space.
  assign space = (committed + {5'd0, request, 1'b0}) <= 7'd62;

  // A read is launched for the next word unless the output register is
  // stalled. A read whose word cannot be taken a cycle later is dropped
  // and launched again, which saves a skid register.
  assign capture = pending & (~out_valid | take);
  assign out_next = capture | (out_valid & ~take);
  assign issue = ~fill_write & (stored > {6'd0, capture}) & (~out_valid | take);

  always_ff @(posedge clk) begin
    if (fill_write) begin
      tags[write_addr] <= fill_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
      committed <= '0;
      pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (fill_write) begin
        write_addr <= write_addr + 6'd1;
      end
      if (capture) begin
        read_addr <= read_addr + 6'd1;
      end
      stored <= stored + {6'd0, fill_write} - {6'd0, capture};
      committed <= committed + (request ? 7'd2 : 7'd0) - {6'd0, capture};
      pending <= issue;
      out_valid <= out_next;
    end
  end

  // ----------------------------------------------------------------
  // Bank and output register
  // ----------------------------------------------------------------
  logic [5:0]   issue_addr;
  logic [255:0] rdata;

  assign issue_addr = read_addr + {5'd0, capture};

  sfc_ram_bank u_bank (
    .clk    (clk),
    .enable (fill_write | issue),
    .write  (fill_write),
    .addr   (fill_write ? write_addr : issue_addr),
    .wdata  (fill_word),
    .rdata  (rdata)
  );

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_tag <= tags[issue_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      out_data <= rdata;
      out_tag <= pending_tag;
    end
  end

endmodule
