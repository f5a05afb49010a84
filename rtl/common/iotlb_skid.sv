// ============================================================================
// iotlb_skid.sv : two-entry skid buffer with registered ready
// ============================================================================

module iotlb_skid #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [1:0]       count
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             load;
  logic             take;
  logic             main_free;
  logic             spare_valid_next;

  assign load      = in_valid & in_ready;
  assign take      = out_valid & out_ready;
  assign main_free = ~out_valid | take;
  assign count     = {out_valid & spare_valid, out_valid ^ spare_valid};

  // Spare fills only while the main register is held
  always_comb begin
    spare_valid_next = spare_valid;
    if (main_free) begin
      spare_valid_next = 1'b0;
    end else if (load) begin
      spare_valid_next = 1'b1;
    end
  end

  // Valid and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid | load;
      end
      spare_valid <= spare_valid_next;
      in_ready    <= enable & ~spare_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_free & spare_valid) begin
      out_data <= spare_data;
    end else if (main_free & load) begin
      out_data <= in_data;
    end
    if (~main_free & load) begin
      spare_data <= in_data;
    end
  end

endmodule
