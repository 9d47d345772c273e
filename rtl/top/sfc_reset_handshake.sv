// ------------------------------------------------------------------
// sfc_reset_handshake.sv  Reset request and acknowledge across clocks
// ------------------------------------------------------------------
// One side of a four-phase reset handshake between the two clocks. The
// side's own reset sets hold, which keeps this side's halves of the
// crossing queues empty, and raises the request, which the other side
// synchronizes as its "other side in reset" status. That status clears
// the other side's halves and the pointers they publish, and a register
// of it comes back as the acknowledge. Hold falls, and the request with
// it, only once the own reset has ended and the acknowledge is high;
// the request rises only once the acknowledge of the request before it
// has fallen, so that no acknowledge is taken for a later request. The
// halves of both queues therefore leave reset only when the other side
// has cleared the pointer that it publishes, at any ratio of the clocks
// and for a reset of any length.
//
// Unacked is high from the own reset until the acknowledge of its
// request. It holds the pointers that this side's halves publish, so
// that the other side has taken the status before either pointer
// moves, whichever synchronizer resolves late.
//
// The status flop carries the request, inverted when ACTIVE_LOW is set,
// so that it can feed the other side's synchronizer directly.
module sfc_reset_handshake #(
  parameter bit ACTIVE_LOW = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic ack_async,
  output logic hold,
  output logic status,
  output logic unacked
);

  logic ack;
  logic req;
  logic req_next;

  // The acknowledge is a plain level from the other clock. Unreset, so
  // that no reset of this side is taken for an acknowledge.
  sfc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ack_async),
    .q   (ack)
  );

  assign req     = ACTIVE_LOW ? !status : status;
  assign unacked = (rst || hold) && !(req && ack);

  always_comb begin
    req_next = req;
    if ((rst || hold) && !ack) begin
      req_next = 1'b1;
    end else if (!rst && req && ack) begin
      req_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
    end else if (req && ack) begin
      hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    status <= ACTIVE_LOW ? !req_next : req_next;
  end

endmodule
