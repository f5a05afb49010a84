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

  logic [FLIT_W-1:0] incoming_flit;
  logic [1:0]        incoming_link;

  logic              head_mark;
  logic              tail_valid;
  logic [FLIT_W-1:0] tail_flit;
  logic [1:0]        tail_link;
  logic              tail_mark;

  logic push;
  logic head_free;
  logic take_tail;
  logic push_head;
  logic push_tail;
  logic head_valid_next;
  logic tail_valid_next;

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
  // Two entries, head first
  // ==========================================================================
  assign push            = in_valid & in_ready;
  assign head_free       = pop | !head_valid;
  assign take_tail       = head_free & tail_valid;
  assign push_head       = head_free & !tail_valid & push;
  assign push_tail       = push & !push_head;
  assign head_valid_next = head_free ? (tail_valid | push) : 1'b1;
  assign tail_valid_next = (tail_valid & !take_tail) | push_tail;

  always_ff @(posedge clk) begin
    if (take_tail) begin
      head_flit <= tail_flit;
      head_link <= tail_link;
    end else if (push_head) begin
      head_flit <= incoming_flit;
      head_link <= incoming_link;
    end
    if (push_tail) begin
      tail_flit <= incoming_flit;
      tail_link <= incoming_link;
    end
  end

  // Entries present when a slice finishes an invalidation are marked, and
  // the command stays busy until every marked flit has left its link port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_mark  <= 1'b0;
      tail_mark  <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_ready   <= !(head_valid_next & tail_valid_next);
      if (take_tail) begin
        head_mark <= tail_mark | drain_mark;
      end else if (push_head) begin
        head_mark <= 1'b0;
      end else if (!head_free) begin
        head_mark <= head_mark | drain_mark;
      end else begin
        head_mark <= 1'b0;
      end
      if (push_tail) begin
        tail_mark <= 1'b0;
      end else if (tail_valid_next) begin
        tail_mark <= tail_mark | drain_mark;
      end else begin
        tail_mark <= 1'b0;
      end
    end
  end

  assign head_marked = head_mark | drain_mark;
  assign occupied    = head_valid | tail_valid;
  assign marked      = (head_valid & head_mark) | (tail_valid & tail_mark);

  // ==========================================================================
  // Checks
  // ==========================================================================
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push & tail_valid & !take_tail));

endmodule
