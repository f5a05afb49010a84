// ============================================================================
// iotlb_pkg.sv : shared widths, flit fields and codes
// ============================================================================

package iotlb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int FLIT_W        = 256;
  localparam int VA_W          = 48;
  localparam int PA_W          = 40;
  localparam int VPN_W         = 36;
  localparam int PPN_W         = 28;
  localparam int STREAM_W      = 4;
  localparam int STREAMS       = 16;
  localparam int PORTS         = 4;
  localparam int LINKS         = 4;
  localparam int ENTRY_W       = 5;
  localparam int WALK_SLOTS    = 16;
  localparam int SLICE_CHAINS  = 10;
  localparam int TOP_CHAINS    = 24;
  localparam int SCAN_CHAINS   = PORTS * SLICE_CHAINS + TOP_CHAINS;
  localparam int LINK_CREDIT_W = 4;
  localparam int RX_DEPTH      = 4;
  localparam int CREDIT_WAIT   = 16;

  // ==========================================================================
  // Flit header fields (request and response)
  // ==========================================================================
  localparam int F_ADDR_LO   = 0;
  localparam int F_ADDR_HI   = 47;
  localparam int F_STREAM_LO = 48;
  localparam int F_STREAM_HI = 51;
  localparam int F_WRITE     = 52;
  localparam int F_PORT_LO   = 53;
  localparam int F_PORT_HI   = 54;
  localparam int F_ERROR     = 55;
  localparam int F_TAG_LO    = 56;
  localparam int F_TAG_HI    = 63;
  localparam int F_DATA_LO   = 64;

  // ==========================================================================
  // Slice commands
  // ==========================================================================
  localparam logic [2:0] CMD_RESUME     = 3'd1;
  localparam logic [2:0] CMD_ABORT      = 3'd2;
  localparam logic [2:0] CMD_INV_PAGE   = 3'd3;
  localparam logic [2:0] CMD_INV_STREAM = 3'd4;
  localparam logic [2:0] CMD_INV_ALL    = 3'd5;

  // ==========================================================================
  // Fault causes
  // ==========================================================================
  localparam logic [1:0] CAUSE_NOT_PRESENT = 2'd0;
  localparam logic [1:0] CAUSE_PERMISSION  = 2'd1;
  localparam logic [1:0] CAUSE_DISABLED    = 2'd2;
  localparam logic [1:0] CAUSE_BUS_ERROR   = 2'd3;

  // ==========================================================================
  // Page table entry fields
  // ==========================================================================
  localparam int PTE_PRESENT  = 0;
  localparam int PTE_READ     = 1;
  localparam int PTE_WRITE    = 2;
  localparam int PTE_FRAME_LO = 12;
  localparam int PTE_FRAME_HI = 39;

endpackage
