// ============================================================================
// iotlb_xcheck.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module iotlb_xcheck;

  logic         clk        = 1'b0;
  logic         ctl_clk_en = 1'b0;
  logic         rst_n      = 1'b1;
  logic         ctl_rst_n  = 1'b1;
  logic [255:0] zero_flit  = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_wvalid  = 1'b0;
  logic         csr_arvalid = 1'b0;
  logic         csr_bready  = 1'b0;
  logic         csr_rready  = 1'b0;
  logic [15:0]  csr_address = '0;
  logic [31:0]  csr_data    = '0;
  logic [31:0]  read_data;

  int           reset_cycles = 8;
  int           errors       = 0;
  longint       cycle        = 0;
  bit           judging      = 1'b0;
  bit           edge_ctl     = 1'b0;

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  logic [3:0]  fab_req_ready;
  logic [3:0]  fab_rsp_valid;
  logic [3:0]  lnk_tx_valid;
  logic [3:0]  lnk_rx_credit;
  logic        ptw_arvalid;
  logic        ptw_rready;
  logic        csr_awready;
  logic        csr_wready;
  logic        csr_bvalid;
  logic        csr_arready;
  logic        csr_rvalid;
  logic        csr_irq;
  logic [31:0] csr_rdata;

  iotlb_top dut (
    .clk            (clk),
    .ctl_clk_en     (ctl_clk_en),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .fab0_req_valid (1'b0), .fab0_req_flit (zero_flit), .fab0_req_ready (fab_req_ready[0]),
    .fab0_rsp_valid (fab_rsp_valid[0]), .fab0_rsp_flit (), .fab0_rsp_ready (1'b1),
    .fab1_req_valid (1'b0), .fab1_req_flit (zero_flit), .fab1_req_ready (fab_req_ready[1]),
    .fab1_rsp_valid (fab_rsp_valid[1]), .fab1_rsp_flit (), .fab1_rsp_ready (1'b1),
    .fab2_req_valid (1'b0), .fab2_req_flit (zero_flit), .fab2_req_ready (fab_req_ready[2]),
    .fab2_rsp_valid (fab_rsp_valid[2]), .fab2_rsp_flit (), .fab2_rsp_ready (1'b1),
    .fab3_req_valid (1'b0), .fab3_req_flit (zero_flit), .fab3_req_ready (fab_req_ready[3]),
    .fab3_rsp_valid (fab_rsp_valid[3]), .fab3_rsp_flit (), .fab3_rsp_ready (1'b1),
    .lnk0_tx_valid  (lnk_tx_valid[0]), .lnk0_tx_flit (), .lnk0_tx_credit (1'b0),
    .lnk0_rx_valid  (1'b0), .lnk0_rx_flit (zero_flit), .lnk0_rx_credit (lnk_rx_credit[0]),
    .lnk1_tx_valid  (lnk_tx_valid[1]), .lnk1_tx_flit (), .lnk1_tx_credit (1'b0),
    .lnk1_rx_valid  (1'b0), .lnk1_rx_flit (zero_flit), .lnk1_rx_credit (lnk_rx_credit[1]),
    .lnk2_tx_valid  (lnk_tx_valid[2]), .lnk2_tx_flit (), .lnk2_tx_credit (1'b0),
    .lnk2_rx_valid  (1'b0), .lnk2_rx_flit (zero_flit), .lnk2_rx_credit (lnk_rx_credit[2]),
    .lnk3_tx_valid  (lnk_tx_valid[3]), .lnk3_tx_flit (), .lnk3_tx_credit (1'b0),
    .lnk3_rx_valid  (1'b0), .lnk3_rx_flit (zero_flit), .lnk3_rx_credit (lnk_rx_credit[3]),
    .ptw_arvalid    (ptw_arvalid),
    .ptw_arready    (1'b1),
    .ptw_araddr     (),
    .ptw_arid       (),
    .ptw_arlen      (),
    .ptw_arsize     (),
    .ptw_arburst    (),
    .ptw_rvalid     (1'b0),
    .ptw_rready     (ptw_rready),
    .ptw_rdata      (zero_flit),
    .ptw_rid        (4'd0),
    .ptw_rresp      (2'd0),
    .ptw_rlast      (1'b0),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_address),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_data),
    .csr_wstrb      (4'hf),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_address),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (),
    .csr_irq        (csr_irq),
    .scan_en        (1'b0),
    .scan_in        (64'd0),
    .scan_out       ()
  );

  // ==========================================================================
  // Clock and phase
  // ==========================================================================
  initial forever #0.444 clk = ~clk;

  always @(negedge clk) begin
    edge_ctl   = ctl_clk_en;
    ctl_clk_en = ~ctl_clk_en;
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================
  always @(posedge clk) begin
    logic [31:0] control;
    cycle++;
    control = {fab_req_ready, fab_rsp_valid, lnk_tx_valid, lnk_rx_credit, ptw_arvalid, ptw_rready,
               csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq, 8'd0};
    if (judging && $isunknown(control)) begin
      errors++;
      if (errors <= 10) begin
        $display("XCHECK cycle %0d: unknown control output, ready %b rsp %b tx %b credit %b ar %b r %b csr %b%b%b%b%b irq %b",
                 cycle, fab_req_ready, fab_rsp_valid, lnk_tx_valid, lnk_rx_credit, ptw_arvalid, ptw_rready,
                 csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq);
      end
    end
  end

  task automatic ctl_edge();
    do @(posedge clk); while (!edge_ctl);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    csr_address = address;
    csr_arvalid = 1'b1;
    do ctl_edge(); while (csr_arready !== 1'b1 && cycle < 2000);
    @(negedge clk);
    csr_arvalid = 1'b0;
    csr_rready  = 1'b1;
    do ctl_edge(); while (csr_rvalid !== 1'b1 && cycle < 2000);
    data = csr_rdata;
    @(negedge clk);
    csr_rready = 1'b0;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    csr_address = address;
    csr_data    = data;
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    do ctl_edge(); while (!(csr_awready === 1'b1 && csr_wready === 1'b1) && cycle < 2000);
    @(negedge clk);
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b1;
    do ctl_edge(); while (csr_bvalid !== 1'b1 && cycle < 2000);
    @(negedge clk);
    csr_bready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets at their minimum length; judging starts once three core
  // edges have carried the reset to every flip-flop.
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles > 0) begin
      rst_n     = 1'b0;
      ctl_rst_n = 1'b0;
    end
    repeat (3) @(posedge clk);
    judging = 1'b1;
    repeat (reset_cycles > 3 ? reset_cycles - 3 : 0) @(posedge clk);
    #0.2;
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    csr_read(16'h0000, read_data);
    if (read_data !== 32'h10B7_0001) begin
      errors++;
      $display("XCHECK ID reads %h", read_data);
    end
    csr_write(16'h0100, 32'h0010_0001);
    csr_read(16'h0004, read_data);
    repeat (300) @(posedge clk);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d cycles with unknown control outputs", errors);
    $finish;
  end

endmodule
