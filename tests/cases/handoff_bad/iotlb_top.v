// ============================================================================
// iotlb_top.v : routed top ports with two planted faults
// ============================================================================

// Written by make handoff-bad-case: csr_irq renamed, scan_en an output.
module iotlb_top (clk,
    csr_arready,
    csr_arvalid,
    csr_awready,
    csr_awvalid,
    csr_bready,
    csr_bvalid,
    csr_irq_n,
    csr_rready,
    csr_rvalid,
    csr_wready,
    csr_wvalid,
    ctl_clk_en,
    ctl_rst_n,
    fab0_req_ready,
    fab0_req_valid,
    fab0_rsp_ready,
    fab0_rsp_valid,
    fab1_req_ready,
    fab1_req_valid,
    fab1_rsp_ready,
    fab1_rsp_valid,
    fab2_req_ready,
    fab2_req_valid,
    fab2_rsp_ready,
    fab2_rsp_valid,
    fab3_req_ready,
    fab3_req_valid,
    fab3_rsp_ready,
    fab3_rsp_valid,
    lnk0_rx_credit,
    lnk0_rx_valid,
    lnk0_tx_credit,
    lnk0_tx_valid,
    lnk1_rx_credit,
    lnk1_rx_valid,
    lnk1_tx_credit,
    lnk1_tx_valid,
    lnk2_rx_credit,
    lnk2_rx_valid,
    lnk2_tx_credit,
    lnk2_tx_valid,
    lnk3_rx_credit,
    lnk3_rx_valid,
    lnk3_tx_credit,
    lnk3_tx_valid,
    ptw_arready,
    ptw_arvalid,
    ptw_rlast,
    ptw_rready,
    ptw_rvalid,
    rst_n,
    scan_en,
    csr_araddr,
    csr_awaddr,
    csr_bresp,
    csr_rdata,
    csr_rresp,
    csr_wdata,
    csr_wstrb,
    fab0_req_flit,
    fab0_rsp_flit,
    fab1_req_flit,
    fab1_rsp_flit,
    fab2_req_flit,
    fab2_rsp_flit,
    fab3_req_flit,
    fab3_rsp_flit,
    lnk0_rx_flit,
    lnk0_tx_flit,
    lnk1_rx_flit,
    lnk1_tx_flit,
    lnk2_rx_flit,
    lnk2_tx_flit,
    lnk3_rx_flit,
    lnk3_tx_flit,
    ptw_araddr,
    ptw_arburst,
    ptw_arid,
    ptw_arlen,
    ptw_arsize,
    ptw_rdata,
    ptw_rid,
    ptw_rresp,
    scan_in,
    scan_out);
 input clk;
 output csr_arready;
 input csr_arvalid;
 output csr_awready;
 input csr_awvalid;
 input csr_bready;
 output csr_bvalid;
 output csr_irq_n;
 input csr_rready;
 output csr_rvalid;
 output csr_wready;
 input csr_wvalid;
 input ctl_clk_en;
 input ctl_rst_n;
 output fab0_req_ready;
 input fab0_req_valid;
 input fab0_rsp_ready;
 output fab0_rsp_valid;
 output fab1_req_ready;
 input fab1_req_valid;
 input fab1_rsp_ready;
 output fab1_rsp_valid;
 output fab2_req_ready;
 input fab2_req_valid;
 input fab2_rsp_ready;
 output fab2_rsp_valid;
 output fab3_req_ready;
 input fab3_req_valid;
 input fab3_rsp_ready;
 output fab3_rsp_valid;
 output lnk0_rx_credit;
 input lnk0_rx_valid;
 input lnk0_tx_credit;
 output lnk0_tx_valid;
 output lnk1_rx_credit;
 input lnk1_rx_valid;
 input lnk1_tx_credit;
 output lnk1_tx_valid;
 output lnk2_rx_credit;
 input lnk2_rx_valid;
 input lnk2_tx_credit;
 output lnk2_tx_valid;
 output lnk3_rx_credit;
 input lnk3_rx_valid;
 input lnk3_tx_credit;
 output lnk3_tx_valid;
 input ptw_arready;
 output ptw_arvalid;
 input ptw_rlast;
 output ptw_rready;
 input ptw_rvalid;
 input rst_n;
 output scan_en;
 input [15:0] csr_araddr;
 input [15:0] csr_awaddr;
 output [1:0] csr_bresp;
 output [31:0] csr_rdata;
 output [1:0] csr_rresp;
 input [31:0] csr_wdata;
 input [3:0] csr_wstrb;
 input [255:0] fab0_req_flit;
 output [255:0] fab0_rsp_flit;
 input [255:0] fab1_req_flit;
 output [255:0] fab1_rsp_flit;
 input [255:0] fab2_req_flit;
 output [255:0] fab2_rsp_flit;
 input [255:0] fab3_req_flit;
 output [255:0] fab3_rsp_flit;
 input [255:0] lnk0_rx_flit;
 output [255:0] lnk0_tx_flit;
 input [255:0] lnk1_rx_flit;
 output [255:0] lnk1_tx_flit;
 input [255:0] lnk2_rx_flit;
 output [255:0] lnk2_tx_flit;
 input [255:0] lnk3_rx_flit;
 output [255:0] lnk3_tx_flit;
 output [39:0] ptw_araddr;
 output [1:0] ptw_arburst;
 output [3:0] ptw_arid;
 output [7:0] ptw_arlen;
 output [2:0] ptw_arsize;
 input [255:0] ptw_rdata;
 input [3:0] ptw_rid;
 input [1:0] ptw_rresp;
 input [63:0] scan_in;
 output [63:0] scan_out;

endmodule
