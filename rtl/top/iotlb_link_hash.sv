// ============================================================================
// iotlb_link_hash.sv : physical address to link
// ============================================================================

module iotlb_link_hash (
  input  logic [39:0] address,
  output logic [1:0]  link
);

  logic [1:0] hashed;

  // Fold PA[39:8] two bits at a time
  always_comb begin
    hashed = 2'b00;
    for (int group = 4; group < 20; group++) begin
      hashed = hashed ^ address[2*group +: 2];
    end
  end

  assign link = hashed;

endmodule
