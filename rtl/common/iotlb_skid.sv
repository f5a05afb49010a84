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
  logic [WIDTH-1:0] data_taken;
  logic [WIDTH-1:0] data_held;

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
  // out_ready arrives late from the partition edge, so it is the last select
  // of the output register and reaches no other data bit. The spare copies
  // the input whenever it is empty; the copy counts only if the output
  // register holds.
  always_comb begin
    if (spare_valid) begin
      data_taken = spare_data;
    end else if (load) begin
      data_taken = in_data;
    end else begin
      data_taken = out_data;
    end
    if (~out_valid & load) begin
      data_held = in_data;
    end else begin
      data_held = out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      out_data <= data_taken;
    end else begin
      out_data <= data_held;
    end
    if (~spare_valid & load) begin
      spare_data <= in_data;
    end
  end

endmodule
