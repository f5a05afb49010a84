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

  logic [N-1:0] last;
  logic [N-1:0] above_last;
  logic [N-1:0] masked;
  logic [N-1:0] pick;
  logic [N-1:0] below;
  logic [N-1:0] last_scan;
  logic [N-1:0] pick_scan;

  // Prefix ORs in log steps: bit i of a scan is the OR of bits 0 to i
  always_comb begin
    last_scan = last;
    for (int step = 1; step < N; step = step * 2) begin
      last_scan = last_scan | (last_scan << step);
    end
  end

  // Requesters after the last winner
  assign above_last = last_scan << 1;

  assign masked = request & above_last;
  assign pick   = (masked != '0) ? masked : request;

  always_comb begin
    pick_scan = pick;
    for (int step = 1; step < N; step = step * 2) begin
      pick_scan = pick_scan | (pick_scan << step);
    end
  end

  // Lowest requester of the pick
  assign below = pick_scan << 1;
  assign grant = pick & ~below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (advance && (request != '0)) begin
      last <= grant;
    end
  end

endmodule
