// ============================================================================
// iotlb_csr_port.sv : AXI4-Lite slave on the control clock
// ============================================================================

module iotlb_csr_port
  import iotlb_pkg::*;
(
  input  logic             ctl_clk,
  input  logic             ctl_rst_n,
  input  logic             core_ready,

  input  logic             csr_awvalid,
  output logic             csr_awready,
  input  logic [15:2]      csr_awaddr,
  input  logic             csr_wvalid,
  output logic             csr_wready,
  input  logic [31:0]      csr_wdata,
  output logic             csr_bvalid,
  input  logic             csr_bready,
  input  logic             csr_arvalid,
  output logic             csr_arready,
  input  logic [15:2]      csr_araddr,
  output logic             csr_rvalid,
  input  logic             csr_rready,
  output logic [31:0]      csr_rdata,
  output logic             csr_irq,

  output logic             write_strobe,
  output logic [15:2]      write_address,
  output logic [31:0]      write_data,
  output logic [VPN_W-1:0] inv_vpn,
  output logic [15:2]      read_address,
  input  logic [31:0]      core_read_data,
  input  logic             fault_not_empty
);

  localparam logic [13:0] A_INV_VPN_LO = 14'h0005;
  localparam logic [13:0] A_INV_VPN_HI = 14'h0006;

  logic             accept_ready;
  logic             write_go;
  logic             write_pending;
  logic [15:2]      pending_address;
  logic [31:0]      pending_data;
  logic             read_go;
  logic             read_pending;
  logic [31:0]      inv_vpn_low;
  logic [3:0]       inv_vpn_high;

  // ==========================================================================
  // Write channel
  // ==========================================================================
  // Ready is raised for one cycle once both address and data are valid, so
  // that the two channels always transfer together.
  assign accept_ready = core_ready;
  assign write_go     = csr_awready & csr_awvalid & csr_wvalid;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      csr_awready   <= 1'b0;
      write_pending <= 1'b0;
      csr_bvalid    <= 1'b0;
      write_strobe  <= 1'b0;
      inv_vpn_low   <= '0;
      inv_vpn_high  <= '0;
    end else begin
      csr_awready  <= !csr_awready & csr_awvalid & csr_wvalid & !write_pending & !csr_bvalid & accept_ready;
      write_strobe <= 1'b0;
      if (write_go) begin
        write_pending <= 1'b1;
      end
      if (write_pending) begin
        write_pending <= 1'b0;
        csr_bvalid    <= 1'b1;
        if (pending_address == A_INV_VPN_LO) begin
          inv_vpn_low <= pending_data;
        end else if (pending_address == A_INV_VPN_HI) begin
          inv_vpn_high <= pending_data[3:0];
        end else begin
          write_strobe <= 1'b1;
        end
      end
      if (csr_bvalid && csr_bready) begin
        csr_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_go) begin
      pending_address <= csr_awaddr;
      pending_data    <= csr_wdata;
    end
    if (write_pending) begin
      write_address <= pending_address;
      write_data    <= pending_data;
    end
  end

  assign csr_wready = csr_awready;
  assign inv_vpn    = {inv_vpn_high, inv_vpn_low};

  // ==========================================================================
  // Read channel
  // ==========================================================================
  assign read_go = csr_arready & csr_arvalid;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      csr_arready  <= 1'b0;
      read_pending <= 1'b0;
      csr_rvalid   <= 1'b0;
    end else begin
      csr_arready <= !csr_arready & csr_arvalid & !read_pending & !csr_rvalid & accept_ready;
      if (read_go) begin
        read_pending <= 1'b1;
      end
      if (read_pending) begin
        read_pending <= 1'b0;
        csr_rvalid   <= 1'b1;
      end
      if (csr_rvalid && csr_rready) begin
        csr_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_go) begin
      read_address <= csr_araddr;
    end
    if (read_pending) begin
      if (read_address == A_INV_VPN_LO) begin
        csr_rdata <= inv_vpn_low;
      end else if (read_address == A_INV_VPN_HI) begin
        csr_rdata <= {28'd0, inv_vpn_high};
      end else begin
        csr_rdata <= core_read_data;
      end
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      csr_irq <= 1'b0;
    end else begin
      csr_irq <= fault_not_empty;
    end
  end

endmodule
