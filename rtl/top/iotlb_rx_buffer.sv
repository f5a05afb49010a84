// ============================================================================
// iotlb_rx_buffer.sv : link receive buffer, four flits
// ============================================================================

module iotlb_rx_buffer
  import iotlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              rx_valid,
  input  logic [FLIT_W-1:0] rx_flit,
  output logic              rx_credit,
  input  logic              initial_credit,

  output logic              head_valid,
  output logic [FLIT_W-1:0] head_flit,
  output logic [1:0]        head_port,
  input  logic              pop,

  output logic              idle
);

  logic [RX_DEPTH-1:0][FLIT_W-1:0] entry;
  logic [1:0]                      write_pointer;
  logic [1:0]                      read_pointer;
  logic [RX_DEPTH-1:0]             entry_valid;

  // ==========================================================================
  // Storage, written straight from the port
  // ==========================================================================
  // Each entry is written on its own gated clock, which takes the place of a
  // hold multiplexer on each of its 256 bits.
  for (genvar i = 0; i < RX_DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic [FLIT_W-1:0] stored;

    iotlb_clock_gate u_gate (
      .clk       (clk),
      .enable    (rx_valid && (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rx_flit;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_valid   <= '0;
      rx_credit     <= 1'b0;
    end else begin
      if (rx_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      for (int i = 0; i < RX_DEPTH; i++) begin
        if (rx_valid && (write_pointer == 2'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && (read_pointer == 2'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
      rx_credit <= pop | initial_credit;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign head_valid = entry_valid[read_pointer];
  assign head_flit  = entry[read_pointer];
  assign head_port  = head_flit[F_PORT_HI:F_PORT_LO];
  assign idle       = (entry_valid == '0);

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
    (rx_valid & entry_valid[write_pointer]) !== 1'b1);

endmodule
