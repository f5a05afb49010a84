// ============================================================================
// iotlb_slice_output.sv : L4 output register towards the crossbar
// ============================================================================

module iotlb_slice_output
  import iotlb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Hit or translated held flit from L3
  input  logic              lookup_valid,
  input  logic [FLIT_W-1:0] lookup_flit,
  output logic              lookup_go,

  // Replayed flit from the sequencer
  input  logic              replay_valid,
  input  logic [FLIT_W-1:0] replay_flit,
  output logic              replay_go,

  // Crossbar request port
  output logic              xb_req_valid,
  output logic [FLIT_W-1:0] xb_req_flit,
  input  logic              xb_req_ready,

  // Invalidation drain
  input  logic              drain_start,
  output logic              draining,
  output logic              idle
);

  logic              in_ready;
  logic              turn;
  logic              replay_turn;
  logic              load;
  logic              send;
  logic [1:0]        count;
  logic [2:0]        held_before;
  logic [2:0]        held_next;
  logic [2:0]        held_count;
  logic              lookup_waits;
  logic [FLIT_W-1:0] load_flit;

  // ==========================================================================
  // Arbitration at L4
  // ==========================================================================
  // L3 and the sequencer alternate when both wait. While an invalidation
  // drains, L3 keeps priority so that a flit counted as old cannot fall
  // behind a younger replay.
  assign replay_turn = turn & ~draining;
  assign lookup_go   = lookup_valid & in_ready & ~(replay_valid & replay_turn);
  assign replay_go   = replay_valid & in_ready & (~lookup_valid | replay_turn);
  assign load        = lookup_go | replay_go;

  // A side that takes L4 alone gives the next turn to the other side
  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (lookup_go) begin
      turn <= 1'b1;
    end else if (replay_go) begin
      turn <= 1'b0;
    end
  end

  assign load_flit    = replay_go ? replay_flit : lookup_flit;

  // ==========================================================================
  // Output skid
  // ==========================================================================
  iotlb_skid #(
    .WIDTH (FLIT_W)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (load),
    .in_data   (load_flit),
    .in_ready  (in_ready),
    .out_valid (xb_req_valid),
    .out_data  (xb_req_flit),
    .out_ready (xb_req_ready),
    .count     (count)
  );

  // ==========================================================================
  // Invalidation drain
  // ==========================================================================
  // Counts the flits at or ahead of the output register when the command
  // takes effect, including an issue still waiting in L3's result register.
  assign send         = xb_req_valid & xb_req_ready;
  assign lookup_waits = lookup_valid & ~lookup_go;
  assign held_before  = {1'b0, count} + 3'(load) + 3'(lookup_waits) - 3'(send);

  always_comb begin
    if (drain_start) begin
      held_next = held_before;
    end else if (send & (held_count != 3'd0)) begin
      held_next = held_count - 3'd1;
    end else begin
      held_next = held_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= 3'd0;
    end else begin
      held_count <= held_next;
    end
  end

  assign draining = held_count != 3'd0;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Checks start once reset has acted, so that a random power-up state is
  // not judged. The flag feeds only the assertions.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // L3 loses L4 to the sequencer for at most one cycle at a time
  a_alternate: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
    (lookup_valid & in_ready & ~lookup_go) |=> ~(lookup_valid & in_ready & ~lookup_go));
  assign idle     = (count == 2'd0) & ~lookup_valid & ~replay_valid;

endmodule
