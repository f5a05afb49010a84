// ============================================================================
// iotlb_fault_queue.sv : sixteen fault records for software
// ============================================================================

module iotlb_fault_queue
  import iotlb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [PORTS-1:0]               fault_valid,
  input  logic [PORTS-1:0][ENTRY_W-1:0]  fault_entry,
  input  logic [PORTS-1:0][STREAM_W-1:0] fault_stream,
  input  logic [PORTS-1:0][VPN_W-1:0]    fault_vpn,
  input  logic [PORTS-1:0][1:0]          fault_cause,
  input  logic [PORTS-1:0]               fault_write,
  output logic [PORTS-1:0]               fault_ready,

  input  logic                           pop,

  output logic                           not_empty,
  output logic [1:0]                     head_port,
  output logic [ENTRY_W-1:0]             head_entry,
  output logic [STREAM_W-1:0]            head_stream,
  output logic [VPN_W-1:0]               head_vpn,
  output logic [1:0]                     head_cause,
  output logic                           head_write
);

  localparam int DEPTH = 16;

  // Record: vpn, write, cause, stream, entry, port
  localparam int RECORD_W = VPN_W + 1 + 2 + STREAM_W + ENTRY_W + 2;

  logic [DEPTH-1:0][RECORD_W-1:0] record;
  logic [3:0]                     write_pointer;
  logic [3:0]                     read_pointer;
  logic [4:0]                     count;
  logic [4:0]                     count_next;

  logic [PORTS-1:0]               push_port;
  logic                           push;
  logic [RECORD_W-1:0]            push_record;
  logic                           do_pop;

  logic [PORTS-1:0]               offer;
  logic [PORTS-1:0]               choice;

  // ==========================================================================
  // Intake: ready goes to one slice at a time
  // ==========================================================================
  assign push_port = fault_valid & fault_ready;
  assign push      = (push_port != '0);

  always_comb begin
    push_record = '0;
    for (int s = 0; s < PORTS; s++) begin
      if (push_port[s]) begin
        push_record = {fault_vpn[s], fault_write[s], fault_cause[s], fault_stream[s], fault_entry[s], 2'(s)};
      end
    end
  end

  assign do_pop     = pop & not_empty;
  assign count_next = count + 5'(push) - 5'(do_pop);

  // A slice that has just pushed is passed over, because its valid for the
  // next record is not yet known.
  assign offer = fault_valid & ~push_port;

  iotlb_rr_arbiter #(
    .WIDTH (2)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (offer),
    .advance     (1'b1),
    .grant       (choice)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_ready <= '0;
    end else if (count_next < 5'(DEPTH)) begin
      fault_ready <= choice;
    end else begin
      fault_ready <= '0;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Each record loads on its own gated clock, in place of hold multiplexers.
  for (genvar k = 0; k < DEPTH; k++) begin : g_record
    logic                record_clk;
    logic [RECORD_W-1:0] stored;

    iotlb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 4'(k))),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= push_record;
    end

    assign record[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // ==========================================================================
  // Head record
  // ==========================================================================
  assign not_empty = (count != '0);
  assign {head_vpn, head_write, head_cause, head_stream, head_entry, head_port} = record[read_pointer];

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
    (push & !do_pop & (count == 5'(DEPTH))) !== 1'b1);

  a_one_push : assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    ((push_port & (push_port - 1'b1)) != '0) !== 1'b1);

endmodule
