// ------------------------------------------------------------------
// sfc_rr_arbiter.sv  Round-robin choice among requesters
// ------------------------------------------------------------------
module sfc_rr_arbiter #(
  parameter int N = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [N-1:0]         request,
  input  logic                 accept,
  output logic                 any,
  output logic [$clog2(N)-1:0] choice
);

  localparam int IW = $clog2(N);

  logic [IW-1:0]  previous;
  logic [2*N-1:0] doubled;

  // first requester after the previous winner
  assign doubled = {request, request};

  always_comb begin
    choice = previous;
    for (int step = N; step >= 1; step--) begin
      if (doubled[int'(previous) + step]) begin
        choice = IW'((int'(previous) + step) % N);
      end
    end
  end

  assign any = |request;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= IW'(N - 1);
    end else if (accept && any) begin
      previous <= choice;
    end
  end

endmodule
