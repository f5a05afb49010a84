// ============================================================================
// iotlb_req_queue.sv : per-slice request queue beside the crossbar
// ============================================================================

module iotlb_req_queue
  import iotlb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_flit,
  output logic              in_ready,

  input  logic              drain_mark,

  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  output logic [1:0]        head_link,
  output logic              head_marked,
  input  logic              pop,

  output logic              occupied,
  output logic              marked
);

  logic [FLIT_W-1:0]       incoming_flit;
  logic [1:0]              incoming_link;

  logic [1:0][FLIT_W-1:0]  entry_flit;
  logic [1:0][1:0]         entry_link;
  logic [1:0]              entry_valid;
  logic [1:0]              entry_mark;
  logic                    write_pointer;
  logic                    read_pointer;

  logic                    push;
  logic [1:0]              push_entry;
  logic [1:0]              pop_entry;
  logic [1:0]              valid_next;

  // ==========================================================================
  // Hash and header fields
  // ==========================================================================
  iotlb_link_hash u_hash (
    .address (in_flit[39:0]),
    .link    (incoming_link)
  );

  always_comb begin
    incoming_flit                       = in_flit;
    incoming_flit[F_PORT_HI:F_PORT_LO]  = 2'(PORT);
    incoming_flit[F_ERROR]              = 1'b0;
  end

  // ==========================================================================
  // Two entries with pointers
  // ==========================================================================
  // The entries are written by pointer, so that the late grant from the
  // crossbar moves only the read pointer and never the 256-bit registers.
  assign push       = in_valid & in_ready;
  assign push_entry = {push & write_pointer, push & !write_pointer};
  assign pop_entry  = {pop & read_pointer, pop & !read_pointer};
  assign valid_next = (entry_valid & ~pop_entry) | push_entry;

  // Each entry loads on its own gated clock, in place of hold multiplexers.
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic              entry_clk;
    logic [FLIT_W-1:0] stored_flit;
    logic [1:0]        stored_link;

    iotlb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_entry[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_flit <= incoming_flit;
      stored_link <= incoming_link;
    end

    assign entry_flit[k] = stored_flit;
    assign entry_link[k] = stored_link;
  end

  // Entries present when a slice finishes an invalidation are marked, and
  // the command stays busy until every marked flit has left its link port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_mark    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      in_ready    <= (valid_next != 2'b11);
      for (int k = 0; k < 2; k++) begin
        if (push_entry[k] || !valid_next[k]) begin
          entry_mark[k] <= 1'b0;
        end else begin
          entry_mark[k] <= entry_mark[k] | drain_mark;
        end
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign head_valid  = entry_valid[read_pointer];
  assign head_flit   = entry_flit[read_pointer];
  assign head_link   = entry_link[read_pointer];
  assign head_marked = entry_mark[read_pointer] | drain_mark;
  assign occupied    = (entry_valid != '0);
  assign marked      = ((entry_valid & entry_mark) != '0);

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
  a_no_overflow : assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    (push & entry_valid[write_pointer]) !== 1'b1);

  a_pop_valid : assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    (pop & !head_valid) !== 1'b1);

endmodule
