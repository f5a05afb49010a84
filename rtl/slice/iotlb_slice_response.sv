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

  // Fabric response port (west edge)
  output logic              fab_rsp_valid,
  output logic [FLIT_W-1:0] fab_rsp_flit,
  input  logic              fab_rsp_ready,

  output logic              idle
);

  logic              east_valid;
  logic [FLIT_W-1:0] east_flit;
  logic              east_go;
  logic [1:0]        east_count;
  logic              west_ready;
  logic [1:0]        west_count;
  logic              turn;
  logic [FLIT_W-1:0] west_flit;

  // ==========================================================================
  // East register
  // ==========================================================================
  iotlb_skid #(
    .WIDTH (FLIT_W)
  ) u_east (
    .clk       (clk),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (xb_rsp_valid),
    .in_data   (xb_rsp_flit),
    .in_ready  (xb_rsp_ready),
    .out_valid (east_valid),
    .out_data  (east_flit),
    .out_ready (east_go),
    .count     (east_count)
  );

  // ==========================================================================
  // Merge of error responses
  // ==========================================================================
  assign error_go  = error_valid & west_ready & (~east_valid | turn);
  assign east_go   = east_valid & west_ready & ~error_go;
  assign west_flit = error_go ? error_flit : east_flit;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (error_valid & east_valid & west_ready) begin
      turn <= ~turn;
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
    .in_valid  (error_go | east_go),
    .in_data   (west_flit),
    .in_ready  (west_ready),
    .out_valid (fab_rsp_valid),
    .out_data  (fab_rsp_flit),
    .out_ready (fab_rsp_ready),
    .count     (west_count)
  );

  assign idle = (east_count == 2'd0) & (west_count == 2'd0);

endmodule
