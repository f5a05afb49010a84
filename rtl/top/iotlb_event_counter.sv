// ============================================================================
// iotlb_event_counter.sv : 32-bit wrapping event counter
// ============================================================================

module iotlb_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic low_full;

  // The count is split in halves. The carry into the upper half comes from a
  // flag registered a cycle ahead, so that no 32-bit carry chain is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      low_full <= 1'b0;
    end else if (event_pulse) begin
      count[15:0] <= count[15:0] + 1'b1;
      low_full    <= (count[15:0] == 16'hfffe);
      if (low_full) begin
        count[31:16] <= count[31:16] + 1'b1;
      end
    end
  end

endmodule
