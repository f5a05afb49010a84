// ============================================================================
// iotlb_slice_response.sv : response path from the crossbar to the fabric
// ============================================================================

module iotlb_slice_response
  import iotlb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Crossbar response port (east edge)
  input  logic              xb_rsp_valid,
  input  logic [FLIT_W-1:0] xb_rsp_flit,
  output logic              xb_rsp_ready,

  // Error responses of aborted requests
  input  logic              error_valid,
  input  logic [FLIT_W-1:0] error_flit,
  output logic              error_go,
  input  logic              aborting,

  // Fabric response port (west edge)
  output logic              fab_rsp_valid,
  output logic [FLIT_W-1:0] fab_rsp_flit,
  input  logic              fab_rsp_ready,

  output logic              idle
);

  logic              east_valid;
  logic [FLIT_W-1:0] east_flit;
  logic              east_go;
  logic              east_take;
  logic              east_valid_next;
  logic              west_ready;
  logic              west_load;
  logic              west_spare_next;
  logic [1:0]        west_count;
  logic              turn;
  logic [FLIT_W-1:0] west_flit;

  // ==========================================================================
  // Merge of error responses
  // ==========================================================================
  assign error_go  = error_valid & west_ready & (~east_valid | ~turn);
  assign east_go   = east_valid & west_ready & (~error_valid | turn);
  assign west_load = error_go | east_go;
  assign west_flit = error_go ? error_flit : east_flit;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (error_valid & east_valid & west_ready) begin
      turn <= ~turn;
    end
  end

  // ==========================================================================
  // East register
  // ==========================================================================
  // Ready is offered for the next edge only if the register will be empty or
  // will move on then. Error responses exist only while an entry aborts, and
  // the register then takes a flit only when it is empty.
  assign east_take       = xb_rsp_valid & xb_rsp_ready;
  assign east_valid_next = east_take | (east_valid & ~east_go);
  assign west_spare_next = fab_rsp_valid & ~fab_rsp_ready & (west_count[1] | west_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid   <= 1'b0;
      xb_rsp_ready <= 1'b0;
    end else begin
      east_valid   <= east_valid_next;
      xb_rsp_ready <= ~east_valid_next | (~west_spare_next & ~aborting);
    end
  end

  always_ff @(posedge clk) begin
    if (east_take) begin
      east_flit <= xb_rsp_flit;
    end
  end

  // ==========================================================================
  // West skid
  // ==========================================================================
  iotlb_skid #(
    .WIDTH (FLIT_W)
  ) u_west (
    .clk       (clk),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (west_load),
    .in_data   (west_flit),
    .in_ready  (west_ready),
    .out_valid (fab_rsp_valid),
    .out_data  (fab_rsp_flit),
    .out_ready (fab_rsp_ready),
    .count     (west_count)
  );

  assign idle = ~east_valid & (west_count == 2'd0);

endmodule
