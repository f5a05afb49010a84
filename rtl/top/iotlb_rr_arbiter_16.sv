// ============================================================================
// iotlb_rr_arbiter_16.sv : sixteen-way round-robin arbiter in two levels
// ============================================================================

// Four groups of four, each level a four-way round-robin arbiter, so that
// no priority chain is longer than four requesters.
module iotlb_rr_arbiter_16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] request,
  input  logic        advance,
  output logic [15:0] grant
);

  logic [3:0]      group_request;
  logic [3:0]      group_grant;
  logic [3:0][3:0] member_grant;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_request[g] = (request[4*g +: 4] != '0);

    iotlb_rr_arbiter #(
      .WIDTH (2)
    ) u_member (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[4*g +: 4]),
      .advance (advance & group_grant[g]),
      .grant   (member_grant[g])
    );

    assign grant[4*g +: 4] = member_grant[g] & {4{group_grant[g]}};
  end

  iotlb_rr_arbiter #(
    .WIDTH (2)
  ) u_group (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (group_request),
    .advance (advance),
    .grant   (group_grant)
  );

endmodule
