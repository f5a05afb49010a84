// ============================================================================
// iotlb_check_arm.sv : arms assertions once a real reset was seen
// ============================================================================

// Assertions are judged only after the reset has been seen low on eight
// edges in a row, the minimum core reset. Random power-up contents of the
// synchronisers can show a shorter low pulse, which must not arm them.
// The output feeds assertions only, so synthesis removes this block.
module iotlb_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  logic [3:0] low_edges;

  initial begin
    low_edges = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (low_edges != 4'd8) begin
      if (rst_n === 1'b0) begin
        low_edges <= low_edges + 4'd1;
      end else begin
        low_edges <= 4'd0;
      end
    end
  end

  assign armed = (low_edges == 4'd8);

endmodule
