// ============================================================================
// iotlb_req_xbar.sv : request crossbar, slices to links
// ============================================================================

module iotlb_req_xbar
  import iotlb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [PORTS-1:0]               in_valid,
  input  logic [PORTS-1:0][FLIT_W-1:0]   in_flit,
  output logic [PORTS-1:0]               in_ready,
  input  logic [PORTS-1:0]               drain_mark,

  output logic [LINKS-1:0]               tx_valid,
  output logic [LINKS-1:0][FLIT_W-1:0]   tx_flit,
  input  logic [LINKS-1:0]               tx_credit,

  output logic                           drain_pending,
  output logic                           idle
);

  logic [PORTS-1:0]                    head_valid;
  logic [PORTS-1:0][FLIT_W-1:0]        head_flit;
  logic [PORTS-1:0][1:0]               head_link;
  logic [PORTS-1:0]                    head_marked;
  logic [PORTS-1:0]                    pop;
  logic [PORTS-1:0]                    occupied;
  logic [PORTS-1:0]                    marked;

  logic [LINKS-1:0][PORTS-1:0]         request;
  logic [LINKS-1:0][PORTS-1:0]         choice;
  logic [LINKS-1:0][PORTS-1:0]         grant;
  logic [LINKS-1:0][LINK_CREDIT_W-1:0] credits;
  logic [LINKS-1:0]                    can_send;
  logic [LINKS-1:0]                    send;
  logic [LINKS-1:0]                    tx_mark;
  logic [LINKS-1:0][FLIT_W-1:0]        selected;

  // ==========================================================================
  // Input queues
  // ==========================================================================
  for (genvar s = 0; s < PORTS; s++) begin : g_queue
    iotlb_req_queue #(
      .PORT (s)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (in_valid[s]),
      .in_flit     (in_flit[s]),
      .in_ready    (in_ready[s]),
      .drain_mark  (drain_mark[s]),
      .head_valid  (head_valid[s]),
      .head_flit   (head_flit[s]),
      .head_link   (head_link[s]),
      .head_marked (head_marked[s]),
      .pop         (pop[s]),
      .occupied    (occupied[s]),
      .marked      (marked[s])
    );
  end

  // ==========================================================================
  // Arbitration per link
  // ==========================================================================
  for (genvar j = 0; j < LINKS; j++) begin : g_link
    for (genvar s = 0; s < PORTS; s++) begin : g_request
      assign request[j][s] = head_valid[s] & (head_link[s] == 2'(j));
    end

    assign can_send[j] = (credits[j] != '0);

    iotlb_rr_arbiter #(
      .WIDTH (2)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request[j]),
      .advance     (can_send[j]),
      .grant       (choice[j])
    );

    assign grant[j] = can_send[j] ? choice[j] : '0;
    assign send[j]  = (grant[j] != '0);
  end

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      pop[s] = 1'b0;
      for (int j = 0; j < LINKS; j++) begin
        pop[s] = pop[s] | grant[j][s];
      end
    end
  end

  // ==========================================================================
  // Link output registers and credits
  // ==========================================================================
  always_comb begin
    for (int j = 0; j < LINKS; j++) begin
      selected[j] = '0;
      for (int s = 0; s < PORTS; s++) begin
        selected[j] = selected[j] | (head_flit[s] & {FLIT_W{grant[j][s]}});
      end
    end
  end

  // The flit register loads on every edge, because the link layer reads it
  // only with tx_valid.
  always_ff @(posedge clk) begin
    tx_flit <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= '0;
      tx_mark  <= '0;
      credits  <= '0;
    end else begin
      for (int j = 0; j < LINKS; j++) begin
        tx_valid[j] <= send[j];
        tx_mark[j]  <= |(grant[j] & head_marked);
        credits[j]  <= credits[j] + LINK_CREDIT_W'(tx_credit[j]) - LINK_CREDIT_W'(send[j]);
      end
    end
  end

  assign drain_pending = (marked != '0) | ((tx_valid & tx_mark) != '0);
  assign idle          = (occupied == '0) & (tx_valid == '0);

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic checks_armed;

  iotlb_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // Each check fails only on a known violation, so that the unknown state
  // before the first reset does not count.
  for (genvar j = 0; j < LINKS; j++) begin : g_check
    a_credit_overflow : assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
      (tx_credit[j] & !send[j] & (credits[j] == '1)) !== 1'b1);
  end

endmodule
