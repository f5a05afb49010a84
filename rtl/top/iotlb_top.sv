// ============================================================================
// iotlb_top.sv : bridge top, walker, crossbars and registers
// ============================================================================

module iotlb_top
  import iotlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    ctl_clk_en,
  input  logic                    rst_n,
  input  logic                    ctl_rst_n,

  input  logic                    fab0_req_valid,
  input  logic [FLIT_W-1:0]       fab0_req_flit,
  output logic                    fab0_req_ready,
  output logic                    fab0_rsp_valid,
  output logic [FLIT_W-1:0]       fab0_rsp_flit,
  input  logic                    fab0_rsp_ready,
  input  logic                    fab1_req_valid,
  input  logic [FLIT_W-1:0]       fab1_req_flit,
  output logic                    fab1_req_ready,
  output logic                    fab1_rsp_valid,
  output logic [FLIT_W-1:0]       fab1_rsp_flit,
  input  logic                    fab1_rsp_ready,
  input  logic                    fab2_req_valid,
  input  logic [FLIT_W-1:0]       fab2_req_flit,
  output logic                    fab2_req_ready,
  output logic                    fab2_rsp_valid,
  output logic [FLIT_W-1:0]       fab2_rsp_flit,
  input  logic                    fab2_rsp_ready,
  input  logic                    fab3_req_valid,
  input  logic [FLIT_W-1:0]       fab3_req_flit,
  output logic                    fab3_req_ready,
  output logic                    fab3_rsp_valid,
  output logic [FLIT_W-1:0]       fab3_rsp_flit,
  input  logic                    fab3_rsp_ready,

  output logic                    lnk0_tx_valid,
  output logic [FLIT_W-1:0]       lnk0_tx_flit,
  input  logic                    lnk0_tx_credit,
  input  logic                    lnk0_rx_valid,
  input  logic [FLIT_W-1:0]       lnk0_rx_flit,
  output logic                    lnk0_rx_credit,
  output logic                    lnk1_tx_valid,
  output logic [FLIT_W-1:0]       lnk1_tx_flit,
  input  logic                    lnk1_tx_credit,
  input  logic                    lnk1_rx_valid,
  input  logic [FLIT_W-1:0]       lnk1_rx_flit,
  output logic                    lnk1_rx_credit,
  output logic                    lnk2_tx_valid,
  output logic [FLIT_W-1:0]       lnk2_tx_flit,
  input  logic                    lnk2_tx_credit,
  input  logic                    lnk2_rx_valid,
  input  logic [FLIT_W-1:0]       lnk2_rx_flit,
  output logic                    lnk2_rx_credit,
  output logic                    lnk3_tx_valid,
  output logic [FLIT_W-1:0]       lnk3_tx_flit,
  input  logic                    lnk3_tx_credit,
  input  logic                    lnk3_rx_valid,
  input  logic [FLIT_W-1:0]       lnk3_rx_flit,
  output logic                    lnk3_rx_credit,

  output logic                    ptw_arvalid,
  input  logic                    ptw_arready,
  output logic [PA_W-1:0]         ptw_araddr,
  output logic [3:0]              ptw_arid,
  output logic [7:0]              ptw_arlen,
  output logic [2:0]              ptw_arsize,
  output logic [1:0]              ptw_arburst,
  input  logic                    ptw_rvalid,
  output logic                    ptw_rready,
  input  logic [FLIT_W-1:0]       ptw_rdata,
  input  logic [3:0]              ptw_rid,
  input  logic [1:0]              ptw_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    ptw_rlast,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                    csr_awvalid,
  output logic                    csr_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]             csr_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    csr_wvalid,
  output logic                    csr_wready,
  input  logic [31:0]             csr_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]              csr_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    csr_bvalid,
  input  logic                    csr_bready,
  output logic [1:0]              csr_bresp,
  input  logic                    csr_arvalid,
  output logic                    csr_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]             csr_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    csr_rvalid,
  input  logic                    csr_rready,
  output logic [31:0]             csr_rdata,
  output logic [1:0]              csr_rresp,
  output logic                    csr_irq,

  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // ==========================================================================
  // Internal signals
  // ==========================================================================
  logic                               ctl_phase;
  logic                               ctl_clk;
  logic                               core_rst_n;
  logic                               control_rst_n;
  logic                               core_ready;

  logic [PORTS-1:0]                   fab_req_valid;
  logic [PORTS-1:0][FLIT_W-1:0]       fab_req_flit;
  logic [PORTS-1:0]                   fab_req_ready;
  logic [PORTS-1:0]                   fab_rsp_valid;
  logic [PORTS-1:0][FLIT_W-1:0]       fab_rsp_flit;
  logic [PORTS-1:0]                   fab_rsp_ready;

  logic [PORTS-1:0]                   xb_req_valid;
  logic [PORTS-1:0][FLIT_W-1:0]       xb_req_flit;
  logic [PORTS-1:0]                   xb_req_ready;
  logic [PORTS-1:0]                   xb_rsp_valid;
  logic [PORTS-1:0][FLIT_W-1:0]       xb_rsp_flit;
  logic [PORTS-1:0]                   xb_rsp_ready;

  logic [PORTS-1:0]                   walk_req_valid;
  logic [PORTS-1:0]                   walk_req_ready;
  logic [PORTS-1:0][ENTRY_W-1:0]      walk_req_entry;
  logic [PORTS-1:0][STREAM_W-1:0]     walk_req_stream;
  logic [PORTS-1:0][VPN_W-1:0]        walk_req_vpn;
  logic [PORTS-1:0]                   walk_rsp_valid;
  logic [ENTRY_W-1:0]                 walk_rsp_entry;
  logic                               walk_rsp_fault;
  logic [1:0]                         walk_rsp_cause;
  logic [PPN_W-1:0]                   walk_rsp_ppn;
  logic                               walk_rsp_read;
  logic                               walk_rsp_write;

  logic [PORTS-1:0]                   fault_valid;
  logic [PORTS-1:0]                   fault_ready;
  logic [PORTS-1:0][ENTRY_W-1:0]      fault_entry;
  logic [PORTS-1:0][STREAM_W-1:0]     fault_stream;
  logic [PORTS-1:0][VPN_W-1:0]        fault_vpn;
  logic [PORTS-1:0][1:0]              fault_cause;
  logic [PORTS-1:0]                   fault_write;

  logic [PORTS-1:0]                   cmd_valid;
  logic [2:0]                         cmd_op;
  logic [ENTRY_W-1:0]                 cmd_entry;
  logic [STREAM_W-1:0]                cmd_stream;
  logic [VPN_W-1:0]                   cmd_vpn;
  logic [PORTS-1:0]                   cmd_done;
  logic [PORTS-1:0]                   stat_idle;
  logic [PORTS-1:0][STREAMS-1:0]      stat_faulted;
  logic [PORTS-1:0][ENTRY_W-1:0]      stat_entries;
  logic [PORTS-1:0]                   ev_hit;
  logic [PORTS-1:0]                   ev_miss;
  logic [PORTS-1:0]                   ev_merge;

  logic [LINKS-1:0]                   tx_valid;
  logic [LINKS-1:0][FLIT_W-1:0]       tx_flit;
  logic [LINKS-1:0]                   tx_credit;
  logic [LINKS-1:0]                   rx_valid;
  logic [LINKS-1:0][FLIT_W-1:0]       rx_flit;
  logic [LINKS-1:0]                   rx_credit;

  logic                               write_strobe;
  logic [15:2]                        write_address;
  logic [31:0]                        write_data;
  logic [VPN_W-1:0]                   inv_vpn;
  logic [15:2]                        read_address;
  logic [31:0]                        core_read_data;

  logic [STREAMS-1:0]                 stream_enable;
  logic [STREAMS-1:0][PPN_W-1:0]      stream_base;
  logic                               walker_inv;
  logic [PORTS-1:0]                   drain_mark;
  logic                               drain_pending;
  logic                               sweeping;
  logic                               walker_idle;
  logic                               request_idle;
  logic                               response_idle;

  logic                               fault_pop;
  logic                               fault_not_empty;
  logic [1:0]                         head_port;
  logic [ENTRY_W-1:0]                 head_entry;
  logic [STREAM_W-1:0]                head_stream;
  logic [VPN_W-1:0]                   head_vpn;
  logic [1:0]                         head_cause;
  logic                               head_write;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The phase register has no reset: it samples its input on every edge and
  // keeps the control clock running through both resets.
  always_ff @(posedge clk) begin
    ctl_phase <= ctl_clk_en;
  end

  iotlb_clock_gate u_ctl_gate (
    .clk       (clk),
    .enable    (ctl_phase),
    .scan_en   (scan_en),
    .gated_clk (ctl_clk)
  );

  iotlb_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  iotlb_reset_sync u_ctl_reset (
    .clk         (ctl_clk),
    .async_rst_n (ctl_rst_n),
    .sync_rst_n  (control_rst_n)
  );

  // The AXI4-Lite port's flags are not cleared by the core reset, so they
  // see it through a register, whose own reset takes the assertion.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Fabric and link ports
  // ==========================================================================
  assign fab_req_valid[0] = fab0_req_valid;
  assign fab_req_flit[0]  = fab0_req_flit;
  assign fab0_req_ready    = fab_req_ready[0];
  assign fab0_rsp_valid    = fab_rsp_valid[0];
  assign fab0_rsp_flit     = fab_rsp_flit[0];
  assign fab_rsp_ready[0] = fab0_rsp_ready;

  assign fab_req_valid[1] = fab1_req_valid;
  assign fab_req_flit[1]  = fab1_req_flit;
  assign fab1_req_ready    = fab_req_ready[1];
  assign fab1_rsp_valid    = fab_rsp_valid[1];
  assign fab1_rsp_flit     = fab_rsp_flit[1];
  assign fab_rsp_ready[1] = fab1_rsp_ready;

  assign fab_req_valid[2] = fab2_req_valid;
  assign fab_req_flit[2]  = fab2_req_flit;
  assign fab2_req_ready    = fab_req_ready[2];
  assign fab2_rsp_valid    = fab_rsp_valid[2];
  assign fab2_rsp_flit     = fab_rsp_flit[2];
  assign fab_rsp_ready[2] = fab2_rsp_ready;

  assign fab_req_valid[3] = fab3_req_valid;
  assign fab_req_flit[3]  = fab3_req_flit;
  assign fab3_req_ready    = fab_req_ready[3];
  assign fab3_rsp_valid    = fab_rsp_valid[3];
  assign fab3_rsp_flit     = fab_rsp_flit[3];
  assign fab_rsp_ready[3] = fab3_rsp_ready;

  assign lnk0_tx_valid  = tx_valid[0];
  assign lnk0_tx_flit   = tx_flit[0];
  assign tx_credit[0]   = lnk0_tx_credit;
  assign rx_valid[0]    = lnk0_rx_valid;
  assign rx_flit[0]     = lnk0_rx_flit;
  assign lnk0_rx_credit = rx_credit[0];

  assign lnk1_tx_valid  = tx_valid[1];
  assign lnk1_tx_flit   = tx_flit[1];
  assign tx_credit[1]   = lnk1_tx_credit;
  assign rx_valid[1]    = lnk1_rx_valid;
  assign rx_flit[1]     = lnk1_rx_flit;
  assign lnk1_rx_credit = rx_credit[1];

  assign lnk2_tx_valid  = tx_valid[2];
  assign lnk2_tx_flit   = tx_flit[2];
  assign tx_credit[2]   = lnk2_tx_credit;
  assign rx_valid[2]    = lnk2_rx_valid;
  assign rx_flit[2]     = lnk2_rx_flit;
  assign lnk2_rx_credit = rx_credit[2];

  assign lnk3_tx_valid  = tx_valid[3];
  assign lnk3_tx_flit   = tx_flit[3];
  assign tx_credit[3]   = lnk3_tx_credit;
  assign rx_valid[3]    = lnk3_rx_valid;
  assign rx_flit[3]     = lnk3_rx_flit;
  assign lnk3_rx_credit = rx_credit[3];

  // ==========================================================================
  // Slices
  // ==========================================================================
  iotlb_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:0]),
    .scan_out        (scan_out[9:0]),
    .fab_req_valid   (fab_req_valid[0]),
    .fab_req_flit    (fab_req_flit[0]),
    .fab_req_ready   (fab_req_ready[0]),
    .fab_rsp_valid   (fab_rsp_valid[0]),
    .fab_rsp_flit    (fab_rsp_flit[0]),
    .fab_rsp_ready   (fab_rsp_ready[0]),
    .xb_req_valid    (xb_req_valid[0]),
    .xb_req_flit     (xb_req_flit[0]),
    .xb_req_ready    (xb_req_ready[0]),
    .xb_rsp_valid    (xb_rsp_valid[0]),
    .xb_rsp_flit     (xb_rsp_flit[0]),
    .xb_rsp_ready    (xb_rsp_ready[0]),
    .walk_req_valid  (walk_req_valid[0]),
    .walk_req_ready  (walk_req_ready[0]),
    .walk_req_entry  (walk_req_entry[0]),
    .walk_req_stream (walk_req_stream[0]),
    .walk_req_vpn    (walk_req_vpn[0]),
    .walk_rsp_valid  (walk_rsp_valid[0]),
    .walk_rsp_entry  (walk_rsp_entry),
    .walk_rsp_fault  (walk_rsp_fault),
    .walk_rsp_cause  (walk_rsp_cause),
    .walk_rsp_ppn    (walk_rsp_ppn),
    .walk_rsp_read   (walk_rsp_read),
    .walk_rsp_write  (walk_rsp_write),
    .fault_valid     (fault_valid[0]),
    .fault_ready     (fault_ready[0]),
    .fault_entry     (fault_entry[0]),
    .fault_stream    (fault_stream[0]),
    .fault_vpn       (fault_vpn[0]),
    .fault_cause     (fault_cause[0]),
    .fault_write     (fault_write[0]),
    .cmd_valid       (cmd_valid[0]),
    .cmd_op          (cmd_op),
    .cmd_entry       (cmd_entry),
    .cmd_stream      (cmd_stream),
    .cmd_vpn         (cmd_vpn),
    .cmd_done        (cmd_done[0]),
    .stat_idle       (stat_idle[0]),
    .stat_faulted    (stat_faulted[0]),
    .stat_entries    (stat_entries[0]),
    .ev_hit          (ev_hit[0]),
    .ev_miss         (ev_miss[0]),
    .ev_merge        (ev_merge[0])
  );

  iotlb_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:10]),
    .scan_out        (scan_out[19:10]),
    .fab_req_valid   (fab_req_valid[1]),
    .fab_req_flit    (fab_req_flit[1]),
    .fab_req_ready   (fab_req_ready[1]),
    .fab_rsp_valid   (fab_rsp_valid[1]),
    .fab_rsp_flit    (fab_rsp_flit[1]),
    .fab_rsp_ready   (fab_rsp_ready[1]),
    .xb_req_valid    (xb_req_valid[1]),
    .xb_req_flit     (xb_req_flit[1]),
    .xb_req_ready    (xb_req_ready[1]),
    .xb_rsp_valid    (xb_rsp_valid[1]),
    .xb_rsp_flit     (xb_rsp_flit[1]),
    .xb_rsp_ready    (xb_rsp_ready[1]),
    .walk_req_valid  (walk_req_valid[1]),
    .walk_req_ready  (walk_req_ready[1]),
    .walk_req_entry  (walk_req_entry[1]),
    .walk_req_stream (walk_req_stream[1]),
    .walk_req_vpn    (walk_req_vpn[1]),
    .walk_rsp_valid  (walk_rsp_valid[1]),
    .walk_rsp_entry  (walk_rsp_entry),
    .walk_rsp_fault  (walk_rsp_fault),
    .walk_rsp_cause  (walk_rsp_cause),
    .walk_rsp_ppn    (walk_rsp_ppn),
    .walk_rsp_read   (walk_rsp_read),
    .walk_rsp_write  (walk_rsp_write),
    .fault_valid     (fault_valid[1]),
    .fault_ready     (fault_ready[1]),
    .fault_entry     (fault_entry[1]),
    .fault_stream    (fault_stream[1]),
    .fault_vpn       (fault_vpn[1]),
    .fault_cause     (fault_cause[1]),
    .fault_write     (fault_write[1]),
    .cmd_valid       (cmd_valid[1]),
    .cmd_op          (cmd_op),
    .cmd_entry       (cmd_entry),
    .cmd_stream      (cmd_stream),
    .cmd_vpn         (cmd_vpn),
    .cmd_done        (cmd_done[1]),
    .stat_idle       (stat_idle[1]),
    .stat_faulted    (stat_faulted[1]),
    .stat_entries    (stat_entries[1]),
    .ev_hit          (ev_hit[1]),
    .ev_miss         (ev_miss[1]),
    .ev_merge        (ev_merge[1])
  );

  iotlb_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:20]),
    .scan_out        (scan_out[29:20]),
    .fab_req_valid   (fab_req_valid[2]),
    .fab_req_flit    (fab_req_flit[2]),
    .fab_req_ready   (fab_req_ready[2]),
    .fab_rsp_valid   (fab_rsp_valid[2]),
    .fab_rsp_flit    (fab_rsp_flit[2]),
    .fab_rsp_ready   (fab_rsp_ready[2]),
    .xb_req_valid    (xb_req_valid[2]),
    .xb_req_flit     (xb_req_flit[2]),
    .xb_req_ready    (xb_req_ready[2]),
    .xb_rsp_valid    (xb_rsp_valid[2]),
    .xb_rsp_flit     (xb_rsp_flit[2]),
    .xb_rsp_ready    (xb_rsp_ready[2]),
    .walk_req_valid  (walk_req_valid[2]),
    .walk_req_ready  (walk_req_ready[2]),
    .walk_req_entry  (walk_req_entry[2]),
    .walk_req_stream (walk_req_stream[2]),
    .walk_req_vpn    (walk_req_vpn[2]),
    .walk_rsp_valid  (walk_rsp_valid[2]),
    .walk_rsp_entry  (walk_rsp_entry),
    .walk_rsp_fault  (walk_rsp_fault),
    .walk_rsp_cause  (walk_rsp_cause),
    .walk_rsp_ppn    (walk_rsp_ppn),
    .walk_rsp_read   (walk_rsp_read),
    .walk_rsp_write  (walk_rsp_write),
    .fault_valid     (fault_valid[2]),
    .fault_ready     (fault_ready[2]),
    .fault_entry     (fault_entry[2]),
    .fault_stream    (fault_stream[2]),
    .fault_vpn       (fault_vpn[2]),
    .fault_cause     (fault_cause[2]),
    .fault_write     (fault_write[2]),
    .cmd_valid       (cmd_valid[2]),
    .cmd_op          (cmd_op),
    .cmd_entry       (cmd_entry),
    .cmd_stream      (cmd_stream),
    .cmd_vpn         (cmd_vpn),
    .cmd_done        (cmd_done[2]),
    .stat_idle       (stat_idle[2]),
    .stat_faulted    (stat_faulted[2]),
    .stat_entries    (stat_entries[2]),
    .ev_hit          (ev_hit[2]),
    .ev_miss         (ev_miss[2]),
    .ev_merge        (ev_merge[2])
  );

  iotlb_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:30]),
    .scan_out        (scan_out[39:30]),
    .fab_req_valid   (fab_req_valid[3]),
    .fab_req_flit    (fab_req_flit[3]),
    .fab_req_ready   (fab_req_ready[3]),
    .fab_rsp_valid   (fab_rsp_valid[3]),
    .fab_rsp_flit    (fab_rsp_flit[3]),
    .fab_rsp_ready   (fab_rsp_ready[3]),
    .xb_req_valid    (xb_req_valid[3]),
    .xb_req_flit     (xb_req_flit[3]),
    .xb_req_ready    (xb_req_ready[3]),
    .xb_rsp_valid    (xb_rsp_valid[3]),
    .xb_rsp_flit     (xb_rsp_flit[3]),
    .xb_rsp_ready    (xb_rsp_ready[3]),
    .walk_req_valid  (walk_req_valid[3]),
    .walk_req_ready  (walk_req_ready[3]),
    .walk_req_entry  (walk_req_entry[3]),
    .walk_req_stream (walk_req_stream[3]),
    .walk_req_vpn    (walk_req_vpn[3]),
    .walk_rsp_valid  (walk_rsp_valid[3]),
    .walk_rsp_entry  (walk_rsp_entry),
    .walk_rsp_fault  (walk_rsp_fault),
    .walk_rsp_cause  (walk_rsp_cause),
    .walk_rsp_ppn    (walk_rsp_ppn),
    .walk_rsp_read   (walk_rsp_read),
    .walk_rsp_write  (walk_rsp_write),
    .fault_valid     (fault_valid[3]),
    .fault_ready     (fault_ready[3]),
    .fault_entry     (fault_entry[3]),
    .fault_stream    (fault_stream[3]),
    .fault_vpn       (fault_vpn[3]),
    .fault_cause     (fault_cause[3]),
    .fault_write     (fault_write[3]),
    .cmd_valid       (cmd_valid[3]),
    .cmd_op          (cmd_op),
    .cmd_entry       (cmd_entry),
    .cmd_stream      (cmd_stream),
    .cmd_vpn         (cmd_vpn),
    .cmd_done        (cmd_done[3]),
    .stat_idle       (stat_idle[3]),
    .stat_faulted    (stat_faulted[3]),
    .stat_entries    (stat_entries[3]),
    .ev_hit          (ev_hit[3]),
    .ev_miss         (ev_miss[3]),
    .ev_merge        (ev_merge[3])
  );

  assign scan_out[SCAN_CHAINS-1:PORTS*SLICE_CHAINS] = '0;

  // ==========================================================================
  // Request crossbar
  // ==========================================================================
  iotlb_req_xbar u_req_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (xb_req_valid),
    .in_flit       (xb_req_flit),
    .in_ready      (xb_req_ready),
    .drain_mark    (drain_mark),
    .tx_valid      (tx_valid),
    .tx_flit       (tx_flit),
    .tx_credit     (tx_credit),
    .drain_pending (drain_pending),
    .idle          (request_idle)
  );

  // ==========================================================================
  // Response crossbar
  // ==========================================================================
  iotlb_rsp_xbar u_rsp_xbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .rx_valid  (rx_valid),
    .rx_flit   (rx_flit),
    .rx_credit (rx_credit),
    .out_valid (xb_rsp_valid),
    .out_flit  (xb_rsp_flit),
    .out_ready (xb_rsp_ready),
    .idle      (response_idle)
  );

  // ==========================================================================
  // Page walker
  // ==========================================================================
  iotlb_walker u_walker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_valid     (walk_req_valid),
    .req_entry     (walk_req_entry),
    .req_stream    (walk_req_stream),
    .req_vpn       (walk_req_vpn),
    .req_ready     (walk_req_ready),
    .rsp_valid     (walk_rsp_valid),
    .rsp_entry     (walk_rsp_entry),
    .rsp_fault     (walk_rsp_fault),
    .rsp_cause     (walk_rsp_cause),
    .rsp_ppn       (walk_rsp_ppn),
    .rsp_read      (walk_rsp_read),
    .rsp_write     (walk_rsp_write),
    .stream_enable (stream_enable),
    .stream_base   (stream_base),
    .inv_valid     (walker_inv),
    .inv_op        (cmd_op),
    .inv_stream    (cmd_stream),
    .inv_vpn       (cmd_vpn),
    .sweeping      (sweeping),
    .idle          (walker_idle),
    .ptw_arvalid   (ptw_arvalid),
    .ptw_arready   (ptw_arready),
    .ptw_araddr    (ptw_araddr),
    .ptw_arid      (ptw_arid),
    .ptw_rvalid    (ptw_rvalid),
    .ptw_rready    (ptw_rready),
    .ptw_rdata     (ptw_rdata),
    .ptw_rid       (ptw_rid),
    .ptw_rresp     (ptw_rresp)
  );

  assign ptw_arlen   = 8'd0;
  assign ptw_arsize  = 3'd5;
  assign ptw_arburst = 2'd1;

  // ==========================================================================
  // Fault queue
  // ==========================================================================
  iotlb_fault_queue u_fault_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fault_valid  (fault_valid),
    .fault_entry  (fault_entry),
    .fault_stream (fault_stream),
    .fault_vpn    (fault_vpn),
    .fault_cause  (fault_cause),
    .fault_write  (fault_write),
    .fault_ready  (fault_ready),
    .pop          (fault_pop),
    .not_empty    (fault_not_empty),
    .head_port    (head_port),
    .head_entry   (head_entry),
    .head_stream  (head_stream),
    .head_vpn     (head_vpn),
    .head_cause   (head_cause),
    .head_write   (head_write)
  );

  // ==========================================================================
  // Registers, core domain
  // ==========================================================================
  iotlb_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctl_phase       (ctl_phase),
    .write_strobe    (write_strobe),
    .write_address   (write_address),
    .write_data      (write_data),
    .inv_vpn         (inv_vpn),
    .read_address    (read_address),
    .read_data       (core_read_data),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_merge        (ev_merge),
    .stat_idle       (stat_idle),
    .stat_faulted    (stat_faulted),
    .stat_entries    (stat_entries),
    .cmd_done        (cmd_done),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_entry       (cmd_entry),
    .cmd_stream      (cmd_stream),
    .cmd_vpn         (cmd_vpn),
    .walker_inv      (walker_inv),
    .drain_mark      (drain_mark),
    .drain_pending   (drain_pending),
    .sweeping        (sweeping),
    .stream_enable   (stream_enable),
    .stream_base     (stream_base),
    .fault_pop       (fault_pop),
    .fault_not_empty (fault_not_empty),
    .fault_port      (head_port),
    .fault_entry     (head_entry),
    .fault_stream    (head_stream),
    .fault_vpn       (head_vpn),
    .fault_cause     (head_cause),
    .fault_write     (head_write),
    .walker_idle     (walker_idle),
    .request_idle    (request_idle),
    .response_idle   (response_idle)
  );

  // ==========================================================================
  // AXI4-Lite port, control domain
  // ==========================================================================
  iotlb_csr_port u_csr_port (
    .ctl_clk         (ctl_clk),
    .ctl_rst_n       (control_rst_n),
    .core_ready      (core_ready),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr[15:2]),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr[15:2]),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_irq         (csr_irq),
    .write_strobe    (write_strobe),
    .write_address   (write_address),
    .write_data      (write_data),
    .inv_vpn         (inv_vpn),
    .read_address    (read_address),
    .core_read_data  (core_read_data),
    .fault_not_empty (fault_not_empty)
  );

  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

endmodule
