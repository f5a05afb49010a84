// ============================================================================
// iotlb_cmd_engine.sv : invalidation and entry commands to slices
// ============================================================================

module iotlb_cmd_engine
  import iotlb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                inv_write,
  input  logic [1:0]          inv_scope,
  input  logic [STREAM_W-1:0] inv_stream,
  input  logic [VPN_W-1:0]    inv_vpn,

  input  logic                entry_write,
  input  logic [1:0]          entry_port,
  input  logic [ENTRY_W-1:0]  entry_index,
  input  logic                entry_abort,

  input  logic [PORTS-1:0]    slice_done,
  input  logic                drain_pending,
  input  logic                sweeping,

  output logic [PORTS-1:0]    cmd_valid,
  output logic [2:0]          cmd_op,
  output logic [ENTRY_W-1:0]  cmd_entry,
  output logic [STREAM_W-1:0] cmd_stream,
  output logic [VPN_W-1:0]    cmd_vpn,
  output logic                walker_inv,
  output logic [PORTS-1:0]    drain_mark,

  output logic                inv_busy,
  output logic                entry_busy
);

  logic                inv_pending;
  logic                inv_active;
  logic                inv_draining;
  logic [2:0]          inv_op;
  logic [STREAM_W-1:0] inv_stream_held;
  logic [VPN_W-1:0]    inv_vpn_held;
  logic [PORTS-1:0]    inv_done;

  logic                entry_pending;
  logic                entry_active;
  logic [1:0]          entry_port_held;
  logic [ENTRY_W-1:0]  entry_index_held;
  logic                entry_abort_held;

  logic                bus_free;
  logic                issue_inv;
  logic                issue_entry;

  // ==========================================================================
  // Command intake, ignored while the same kind is busy
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (inv_write && !inv_busy) begin
      inv_stream_held <= inv_stream;
      inv_vpn_held    <= inv_vpn;
      case (inv_scope)
        2'd1    : inv_op <= CMD_INV_PAGE;
        2'd2    : inv_op <= CMD_INV_STREAM;
        default : inv_op <= CMD_INV_ALL;
      endcase
    end
    if (entry_write && !entry_busy) begin
      entry_port_held  <= entry_port;
      entry_index_held <= entry_index;
      entry_abort_held <= entry_abort;
    end
  end

  // ==========================================================================
  // One command on the slice bus at a time
  // ==========================================================================
  assign bus_free    = !inv_active & !entry_active;
  assign issue_inv   = inv_pending & bus_free;
  assign issue_entry = entry_pending & bus_free & !inv_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending   <= 1'b0;
      inv_active    <= 1'b0;
      inv_draining  <= 1'b0;
      inv_done      <= '0;
      entry_pending <= 1'b0;
      entry_active  <= 1'b0;
      cmd_valid     <= '0;
      walker_inv    <= 1'b0;
    end else begin
      cmd_valid  <= '0;
      walker_inv <= 1'b0;

      if (inv_write && !inv_busy && (inv_scope != 2'd0)) begin
        inv_pending <= 1'b1;
      end
      if (entry_write && !entry_busy) begin
        entry_pending <= 1'b1;
      end

      if (issue_inv) begin
        inv_pending  <= 1'b0;
        inv_active   <= 1'b1;
        inv_draining <= 1'b0;
        inv_done     <= '0;
        cmd_valid    <= '1;
        walker_inv   <= 1'b1;
      end else if (issue_entry) begin
        entry_pending <= 1'b0;
        entry_active  <= 1'b1;
        cmd_valid     <= 4'(1 << entry_port_held);
      end

      // Invalidation: every slice done, then every earlier flit sent
      if (inv_active && !inv_draining) begin
        inv_done <= inv_done | slice_done;
        if ((inv_done | slice_done) == '1) begin
          inv_draining <= 1'b1;
        end
      end
      if (inv_active && inv_draining && !drain_pending && !sweeping) begin
        inv_active   <= 1'b0;
        inv_draining <= 1'b0;
      end

      if (entry_active && slice_done[entry_port_held]) begin
        entry_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slice command fields
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (issue_inv) begin
      cmd_op     <= inv_op;
      cmd_stream <= inv_stream_held;
      cmd_vpn    <= inv_vpn_held;
    end else if (issue_entry) begin
      cmd_op    <= entry_abort_held ? CMD_ABORT : CMD_RESUME;
      cmd_entry <= entry_index_held;
    end
  end

  // Flits queued at the top when a slice reports done are marked for the drain
  assign drain_mark = slice_done & {PORTS{inv_active & !inv_draining}};

  assign inv_busy   = inv_pending | inv_active;
  assign entry_busy = entry_pending | entry_active;

endmodule
