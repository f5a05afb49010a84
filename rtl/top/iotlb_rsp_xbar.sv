// ============================================================================
// iotlb_rsp_xbar.sv : response crossbar, links to slices
// ============================================================================

module iotlb_rsp_xbar
  import iotlb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [LINKS-1:0]             rx_valid,
  input  logic [LINKS-1:0][FLIT_W-1:0] rx_flit,
  output logic [LINKS-1:0]             rx_credit,

  output logic [PORTS-1:0]             out_valid,
  output logic [PORTS-1:0][FLIT_W-1:0] out_flit,
  input  logic [PORTS-1:0]             out_ready,

  output logic                         idle
);

  logic [LINKS-1:0]               head_valid;
  logic [LINKS-1:0][FLIT_W-1:0]   head_flit;
  logic [LINKS-1:0][1:0]          head_port;
  logic [LINKS-1:0]               pop;
  logic [LINKS-1:0]               buffer_idle;

  logic [PORTS-1:0][LINKS-1:0]    request;
  logic [PORTS-1:0][LINKS-1:0]    choice;
  logic [PORTS-1:0][LINKS-1:0]    grant;
  logic [PORTS-1:0]               load;
  logic [PORTS-1:0][FLIT_W-1:0]   selected;

  logic [4:0]                     release_count;
  logic                           initial_credit;

  // ==========================================================================
  // Initial credits
  // ==========================================================================
  // Four pulses start 16 cycles after reset leaves this logic, so that a
  // link layer released up to 8 cycles later loses none of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (release_count != 5'(CREDIT_WAIT + RX_DEPTH)) begin
      release_count <= release_count + 1'b1;
    end
  end

  assign initial_credit = (release_count >= 5'(CREDIT_WAIT)) & (release_count < 5'(CREDIT_WAIT + RX_DEPTH));

  // ==========================================================================
  // Receive buffers
  // ==========================================================================
  for (genvar j = 0; j < LINKS; j++) begin : g_buffer
    iotlb_rx_buffer u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .rx_valid       (rx_valid[j]),
      .rx_flit        (rx_flit[j]),
      .rx_credit      (rx_credit[j]),
      .initial_credit (initial_credit),
      .head_valid     (head_valid[j]),
      .head_flit      (head_flit[j]),
      .head_port      (head_port[j]),
      .pop            (pop[j]),
      .idle           (buffer_idle[j])
    );
  end

  // ==========================================================================
  // Arbitration per slice
  // ==========================================================================
  for (genvar s = 0; s < PORTS; s++) begin : g_port
    for (genvar j = 0; j < LINKS; j++) begin : g_request
      assign request[s][j] = head_valid[j] & (head_port[j] == 2'(s));
    end

    assign load[s] = !out_valid[s] | out_ready[s];

    iotlb_rr_arbiter #(
      .WIDTH (2)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request[s]),
      .advance     (load[s]),
      .grant       (choice[s])
    );

    assign grant[s] = load[s] ? choice[s] : '0;
  end

  always_comb begin
    for (int j = 0; j < LINKS; j++) begin
      pop[j] = 1'b0;
      for (int s = 0; s < PORTS; s++) begin
        pop[j] = pop[j] | grant[s][j];
      end
    end
  end

  // ==========================================================================
  // Slice output registers
  // ==========================================================================
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      selected[s] = '0;
      for (int j = 0; j < LINKS; j++) begin
        selected[s] = selected[s] | (head_flit[j] & {FLIT_W{grant[s][j]}});
      end
    end
  end

  // The flit registers load on gated clocks, in place of hold multiplexers.
  for (genvar s = 0; s < PORTS; s++) begin : g_out
    logic              out_clk;
    logic [FLIT_W-1:0] stored;

    iotlb_clock_gate u_gate (
      .clk       (clk),
      .enable    (grant[s] != '0),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      stored <= selected[s];
    end

    assign out_flit[s] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        if (load[s]) begin
          out_valid[s] <= (grant[s] != '0);
        end
      end
    end
  end

  assign idle = (buffer_idle == '1) & (out_valid == '0);

endmodule
