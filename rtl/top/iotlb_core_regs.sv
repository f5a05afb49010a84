// ============================================================================
// iotlb_core_regs.sv : core-domain registers, counters and status
// ============================================================================

module iotlb_core_regs
  import iotlb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               ctl_phase,
  input  logic                               write_strobe,
  input  logic [15:2]                        write_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                        write_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [VPN_W-1:0]                   inv_vpn,
  input  logic [15:2]                        read_address,
  output logic [31:0]                        read_data,

  input  logic [PORTS-1:0]                   ev_hit,
  input  logic [PORTS-1:0]                   ev_miss,
  input  logic [PORTS-1:0]                   ev_merge,
  input  logic [PORTS-1:0]                   stat_idle,
  input  logic [PORTS-1:0][STREAMS-1:0]      stat_faulted,
  input  logic [PORTS-1:0][ENTRY_W-1:0]      stat_entries,
  input  logic [PORTS-1:0]                   cmd_done,

  output logic [PORTS-1:0]                   cmd_valid,
  output logic [2:0]                         cmd_op,
  output logic [ENTRY_W-1:0]                 cmd_entry,
  output logic [STREAM_W-1:0]                cmd_stream,
  output logic [VPN_W-1:0]                   cmd_vpn,
  output logic                               walker_inv,
  output logic [PORTS-1:0]                   drain_mark,
  input  logic                               drain_pending,
  input  logic                               sweeping,

  output logic [STREAMS-1:0]                 stream_enable,
  output logic [STREAMS-1:0][PPN_W-1:0]      stream_base,

  output logic                               fault_pop,
  input  logic                               fault_not_empty,
  input  logic [1:0]                         fault_port,
  input  logic [ENTRY_W-1:0]                 fault_entry,
  input  logic [STREAM_W-1:0]                fault_stream,
  input  logic [VPN_W-1:0]                   fault_vpn,
  input  logic [1:0]                         fault_cause,
  input  logic                               fault_write,

  input  logic                               walker_idle,
  input  logic                               request_idle,
  input  logic                               response_idle
);

  // ==========================================================================
  // Register map, word addresses
  // ==========================================================================
  localparam logic [13:0] A_ID           = 14'h0000;
  localparam logic [13:0] A_STATUS       = 14'h0001;
  localparam logic [13:0] A_INV_CMD      = 14'h0004;
  localparam logic [13:0] A_FAULT_INFO   = 14'h0008;
  localparam logic [13:0] A_FAULT_VPN_LO = 14'h0009;
  localparam logic [13:0] A_FAULT_VPN_HI = 14'h000a;
  localparam logic [13:0] A_FAULT_POP    = 14'h000b;
  localparam logic [13:0] A_ENTRY_CMD    = 14'h000c;
  localparam logic [31:0] ID_VALUE       = 32'h10B7_0001;

  // LINK_DISABLE (word 0x003) is reserved and reads 0 in this revision.

  logic                               write_take;

  logic [PORTS-1:0]                   hit_event;
  logic [PORTS-1:0]                   miss_event;
  logic [PORTS-1:0]                   merge_event;
  logic [PORTS-1:0]                   slice_idle;
  logic [PORTS-1:0][STREAMS-1:0]      slice_faulted;
  logic [PORTS-1:0][ENTRY_W-1:0]      slice_entries;
  logic [PORTS-1:0]                   slice_done;

  logic [PORTS-1:0][31:0]             hit_count;
  logic [PORTS-1:0][31:0]             miss_count;
  logic [PORTS-1:0][31:0]             merge_count;

  logic [STREAMS-1:0][31:12]          stream_low;
  logic [STREAMS-1:0][39:32]          stream_high;

  logic                               inv_write;
  logic                               entry_write;
  logic                               inv_busy;
  logic                               entry_busy;
  logic                               bridge_idle;

  // ==========================================================================
  // Slice status, registered at the boundary
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_event   <= '0;
      miss_event  <= '0;
      merge_event <= '0;
      slice_idle  <= '0;
      slice_done  <= '0;
    end else begin
      hit_event   <= ev_hit;
      miss_event  <= ev_miss;
      merge_event <= ev_merge;
      slice_idle  <= stat_idle;
      slice_done  <= cmd_done;
    end
  end

  always_ff @(posedge clk) begin
    slice_faulted <= stat_faulted;
    slice_entries <= stat_entries;
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  for (genvar s = 0; s < PORTS; s++) begin : g_count
    iotlb_event_counter u_hit (
      .clk         (clk),
      .rst_n       (rst_n),
      .event_pulse (hit_event[s]),
      .count       (hit_count[s])
    );

    iotlb_event_counter u_miss (
      .clk         (clk),
      .rst_n       (rst_n),
      .event_pulse (miss_event[s]),
      .count       (miss_count[s])
    );

    iotlb_event_counter u_merge (
      .clk         (clk),
      .rst_n       (rst_n),
      .event_pulse (merge_event[s]),
      .count       (merge_count[s])
    );
  end

  // ==========================================================================
  // Writes from the control domain
  // ==========================================================================
  // The strobe is held for a whole control cycle, so it is taken only on the
  // core edge that coincides with the next control edge.
  assign write_take  = write_strobe & ctl_phase;
  assign inv_write   = write_take & (write_address == A_INV_CMD);
  assign entry_write = write_take & (write_address == A_ENTRY_CMD);
  assign fault_pop   = write_take & (write_address == A_FAULT_POP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= '0;
      stream_low    <= '0;
      stream_high   <= '0;
    end else begin
      for (int i = 0; i < STREAMS; i++) begin
        if (write_take && (write_address == (14'h0040 | 14'(2 * i)))) begin
          stream_enable[i] <= write_data[0];
          stream_low[i]    <= write_data[31:12];
        end
        if (write_take && (write_address == (14'h0041 | 14'(2 * i)))) begin
          stream_high[i] <= write_data[7:0];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      stream_base[i] = {stream_high[i], stream_low[i]};
    end
  end

  // ==========================================================================
  // Command engine
  // ==========================================================================
  iotlb_cmd_engine u_cmd_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .inv_write     (inv_write),
    .inv_scope     (write_data[1:0]),
    .inv_stream    (write_data[7:4]),
    .inv_vpn       (inv_vpn),
    .entry_write   (entry_write),
    .entry_port    (write_data[1:0]),
    .entry_index   (write_data[6:2]),
    .entry_abort   (write_data[8]),
    .slice_done    (slice_done),
    .drain_pending (drain_pending),
    .sweeping      (sweeping),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_entry     (cmd_entry),
    .cmd_stream    (cmd_stream),
    .cmd_vpn       (cmd_vpn),
    .walker_inv    (walker_inv),
    .drain_mark    (drain_mark),
    .inv_busy      (inv_busy),
    .entry_busy    (entry_busy)
  );

  // ==========================================================================
  // Idle flag
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_idle <= 1'b0;
    end else begin
      bridge_idle <= (slice_idle == '1) & walker_idle & request_idle & response_idle & !inv_busy & !entry_busy;
    end
  end

  // ==========================================================================
  // Read data, selected by the control domain's address register
  // ==========================================================================
  // Addresses are exclusive, so the terms are ORed rather than prioritised.
  always_comb begin
    read_data = '0;
    read_data = read_data | (ID_VALUE & {32{read_address == A_ID}});
    read_data = read_data | ({20'd0, slice_idle, 3'd0, 1'b0, entry_busy, inv_busy, fault_not_empty, bridge_idle} & {32{read_address == A_STATUS}});
    read_data = read_data | ({inv_busy, 31'd0} & {32{read_address == A_INV_CMD}});
    read_data = read_data | ({17'd0, fault_write, fault_cause, fault_stream, fault_entry, fault_port, 1'b1} & {32{fault_not_empty && (read_address == A_FAULT_INFO)}});
    read_data = read_data | (fault_vpn[31:0] & {32{fault_not_empty && (read_address == A_FAULT_VPN_LO)}});
    read_data = read_data | ({28'd0, fault_vpn[35:32]} & {32{fault_not_empty && (read_address == A_FAULT_VPN_HI)}});
    read_data = read_data | ({entry_busy, 31'd0} & {32{read_address == A_ENTRY_CMD}});
    for (int s = 0; s < PORTS; s++) begin
      read_data = read_data | (hit_count[s] & {32{read_address == (14'h0010 | 14'(s))}});
      read_data = read_data | (miss_count[s] & {32{read_address == (14'h0014 | 14'(s))}});
      read_data = read_data | (merge_count[s] & {32{read_address == (14'h0018 | 14'(s))}});
      read_data = read_data | ({3'd0, slice_entries[s], 7'd0, slice_idle[s], slice_faulted[s]} & {32{read_address == (14'h001c | 14'(s))}});
    end
    for (int i = 0; i < STREAMS; i++) begin
      read_data = read_data | ({stream_low[i], 11'd0, stream_enable[i]} & {32{read_address == (14'h0040 | 14'(2 * i))}});
      read_data = read_data | ({24'd0, stream_high[i]} & {32{read_address == (14'h0041 | 14'(2 * i))}});
    end
  end

endmodule
