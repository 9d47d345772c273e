// ------------------------------------------------------------------
// sfc_front_sequence.sv  Strip slot order of one front unit
// ------------------------------------------------------------------
module sfc_front_sequence (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] held,
  input  logic [1:0] pushed,
  input  logic       finish,
  output logic       slot,
  output logic       ready
);

  logic [1:0] done;
  logic [1:0] done_next;
  logic [1:0] finished;
  logic [1:0] fresh;

  // A unit may still see its last strip held after finishing it, so
  // each slot keeps a done flag until a new strip is pushed into it. A
  // strip is taken a cycle after its push, once the state that the push
  // clears has settled.
  assign ready = held[slot] & ~done[slot] & ~fresh[slot];

  assign finished = finish ? (slot ? 2'b10 : 2'b01) : 2'b00;
  assign done_next = (done & ~pushed) | finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
      done <= 2'b00;
      fresh <= 2'b00;
    end else begin
      done <= done_next;
      fresh <= pushed;
      if (finish) begin
        slot <= ~slot;
      end
    end
  end

endmodule
