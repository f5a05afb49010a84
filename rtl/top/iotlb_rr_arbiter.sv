// ============================================================================
// iotlb_rr_arbiter.sv : round-robin arbiter, power-of-two requesters
// ============================================================================

module iotlb_rr_arbiter #(
  parameter int WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [(1<<WIDTH)-1:0] request,
  input  logic                  advance,
  output logic [(1<<WIDTH)-1:0] grant
);

  localparam int N = 1 << WIDTH;

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] grant_index;
  logic [N-1:0]     above_last;
  logic [N-1:0]     masked;
  logic [N-1:0]     pick;
  logic [N-1:0]     below;

  // Requesters after the last winner
  always_comb begin
    for (int i = 0; i < N; i++) begin
      above_last[i] = (i > int'(last));
    end
  end

  assign masked = request & above_last;
  assign pick   = (masked != '0) ? masked : request;

  // Lowest requester of the pick, each bit from its own OR of the bits below
  always_comb begin
    for (int i = 0; i < N; i++) begin
      below[i] = 1'b0;
      for (int k = 0; k < i; k++) begin
        below[i] = below[i] | pick[k];
      end
      grant[i] = pick[i] & !below[i];
    end
  end

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= WIDTH'(N - 1);
    end else if (advance && (request != '0)) begin
      last <= grant_index;
    end
  end

endmodule
