// ============================================================================
// iotlb_walker.sv : shared page walker, sixteen walk slots
// ============================================================================

module iotlb_walker
  import iotlb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [PORTS-1:0]                  req_valid,
  input  logic [PORTS-1:0][ENTRY_W-1:0]     req_entry,
  input  logic [PORTS-1:0][STREAM_W-1:0]    req_stream,
  input  logic [PORTS-1:0][VPN_W-1:0]       req_vpn,
  output logic [PORTS-1:0]                  req_ready,

  output logic [PORTS-1:0]                  rsp_valid,
  output logic [ENTRY_W-1:0]                rsp_entry,
  output logic                              rsp_fault,
  output logic [1:0]                        rsp_cause,
  output logic [PPN_W-1:0]                  rsp_ppn,
  output logic                              rsp_read,
  output logic                              rsp_write,

  input  logic [STREAMS-1:0]                stream_enable,
  input  logic [STREAMS-1:0][PPN_W-1:0]     stream_base,

  input  logic                              inv_valid,
  input  logic [2:0]                        inv_op,
  input  logic [STREAM_W-1:0]               inv_stream,
  input  logic [VPN_W-1:0]                  inv_vpn,
  output logic                              sweeping,
  output logic                              idle,

  output logic                              ptw_arvalid,
  input  logic                              ptw_arready,
  output logic [PA_W-1:0]                   ptw_araddr,
  output logic [3:0]                        ptw_arid,
  input  logic                              ptw_rvalid,
  output logic                              ptw_rready,
  input  logic [FLIT_W-1:0]                 ptw_rdata,
  input  logic [3:0]                        ptw_rid,
  input  logic [1:0]                        ptw_rresp
);

  // Slot states
  localparam logic [2:0] FREE   = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] CACHE  = 3'd2;
  localparam logic [2:0] ISSUE  = 3'd3;
  localparam logic [2:0] READ   = 3'd4;
  localparam logic [2:0] DONE   = 3'd5;

  // Level 3 is the first table read, level 0 the leaf.
  localparam logic [1:0] LEVEL_LEAF = 2'd0;
  localparam logic [1:0] LEVEL_DIR  = 2'd1;
  localparam logic [1:0] LEVEL_TOP  = 2'd3;

  // ==========================================================================
  // Capture registers, one request a slice
  // ==========================================================================
  logic [PORTS-1:0]               capture_valid;
  logic [PORTS-1:0][ENTRY_W-1:0]  capture_entry;
  logic [PORTS-1:0][STREAM_W-1:0] capture_stream;
  logic [PORTS-1:0][VPN_W-1:0]    capture_vpn;
  logic [PORTS-1:0]               capture_take;
  logic [PORTS-1:0]               capture_grant;
  logic [PORTS-1:0]               capture_request;
  logic [PORTS-1:0]               capture_chosen;
  logic                           capture_advance;
  logic [1:0]                     capture_index;
  logic                           capture_any;

  // ==========================================================================
  // Slot state
  // ==========================================================================
  logic [WALK_SLOTS-1:0][2:0]          slot_state;
  logic [WALK_SLOTS-1:0][1:0]          slot_port;
  logic [WALK_SLOTS-1:0][ENTRY_W-1:0]  slot_entry;
  logic [WALK_SLOTS-1:0][STREAM_W-1:0] slot_stream;
  logic [WALK_SLOTS-1:0][VPN_W-1:0]    slot_vpn;
  logic [WALK_SLOTS-1:0][1:0]          slot_level;
  logic [WALK_SLOTS-1:0][PA_W-1:3]     slot_address;
  logic [WALK_SLOTS-1:0][1:0]          slot_ways_valid;
  logic [WALK_SLOTS-1:0]               slot_stale;
  logic [WALK_SLOTS-1:0]               slot_fault;
  logic [WALK_SLOTS-1:0][1:0]          slot_cause;
  logic [WALK_SLOTS-1:0]               slot_read;
  logic [WALK_SLOTS-1:0]               slot_write;

  logic [WALK_SLOTS-1:0]               slot_free;
  logic [WALK_SLOTS-1:0]               slot_lookup;
  logic [WALK_SLOTS-1:0]               slot_issue;
  logic [WALK_SLOTS-1:0]               slot_done;
  logic [WALK_SLOTS-1:0]               inv_match;

  // ==========================================================================
  // Events of this cycle
  // ==========================================================================
  logic                  allocate;
  logic [WALK_SLOTS-1:0] allocate_pick;
  logic [WALK_SLOTS-1:0] free_scan;
  logic                  allocate_stale;
  logic [ENTRY_W-1:0]    new_entry;
  logic [STREAM_W-1:0]   new_stream;
  logic [PORTS-1:0]      capture_match;
  logic [VPN_W-1:0]      new_vpn;

  logic                  lookup_any;
  logic                  lookup_go;
  logic [3:0]            lookup_slot;
  logic [WALK_SLOTS-1:0] lookup_pick;
  logic [WALK_SLOTS-1:0] lookup_scan;
  logic [WALK_SLOTS-1:0] lookup_request;
  logic                  lookup_advance;
  logic [STREAM_W-1:0]   lookup_stream;
  logic [VPN_W-1:9]      lookup_key;
  logic                  lookup_ready;

  logic                  result_valid;
  logic [3:0]            result_slot;
  logic                  result_hit;
  logic [PPN_W-1:0]      result_frame;
  logic [1:0]            result_ways_valid;
  logic [1:0]            write_ways;
  logic [7:0]            write_set;
  logic                  write_fill;
  logic [WALK_SLOTS-1:0][1:0] slot_ways_next;
  logic [STREAM_W-1:0]   compare_stream;
  logic [8:0]            result_top_index;
  logic [8:0]            result_leaf_index;
  logic                  result_enabled;
  logic [PPN_W-1:0]      result_base;

  logic                  issue_go;
  logic [3:0]            issue_slot;
  logic [WALK_SLOTS-1:0] issue_request;
  logic [WALK_SLOTS-1:0] issue_chosen;
  logic                  issue_advance;
  logic [WALK_SLOTS-1:0] issue_grant;
  logic [PA_W-1:5]       issue_address;

  logic                  response_valid;
  logic [3:0]            response_id;
  logic [1:0]            response_resp;
  logic [FLIT_W-1:0]     response_data;
  logic                  response_go;
  logic [1:0]            response_lane;
  logic                  entry_valid;
  logic [WALK_SLOTS-1:0] entry_select;
  logic                  entry_bus_error;
  logic [1:0]            entry_level;
  logic [8:0]            entry_index;
  logic [STREAM_W-1:0]   entry_stream;
  logic [VPN_W-1:9]      entry_key;
  logic [1:0]            entry_ways;
  logic                  entry_stale;
  logic [63:0]           response_entry;
  logic                  response_absent;
  logic                  response_last;
  logic [8:0]            response_index;
  logic                  response_fill;

  logic                  deliver_go;
  logic [ENTRY_W-1:0]    deliver_entry;
  logic                  deliver_fault;
  logic [1:0]            deliver_cause;
  logic [PPN_W-1:0]      deliver_ppn;
  logic                  deliver_read;
  logic                  deliver_write;
  logic [1:0]            deliver_port;
  logic [WALK_SLOTS-1:0] deliver_grant;
  logic [WALK_SLOTS-1:0] deliver_request;
  logic [WALK_SLOTS-1:0] deliver_chosen;

  logic                  cache_clear;

  // ==========================================================================
  // Request capture
  // ==========================================================================
  assign capture_take = req_valid & req_ready;

  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      if (capture_take[s]) begin
        capture_entry[s]  <= req_entry[s];
        capture_stream[s] <= req_stream[s];
        capture_vpn[s]    <= req_vpn[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
      req_ready     <= '0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        if (capture_take[s]) begin
          capture_valid[s] <= 1'b1;
          req_ready[s]     <= 1'b0;
        end else if (allocate && capture_chosen[s]) begin
          capture_valid[s] <= 1'b0;
          req_ready[s]     <= 1'b1;
        end else begin
          req_ready[s]     <= !capture_valid[s];
        end
      end
    end
  end

  // ==========================================================================
  // Allocation: round-robin over slices, lowest free slot
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < WALK_SLOTS; i++) begin
      slot_free[i]   = (slot_state[i] == FREE);
      slot_lookup[i] = (slot_state[i] == LOOKUP);
      slot_issue[i]  = (slot_state[i] == ISSUE);
      slot_done[i]   = (slot_state[i] == DONE);
    end
  end

  // The slice is chosen a cycle ahead, so that the arbiter reaches only the
  // choice and the slot registers see a registered one-hot select.
  assign capture_request = capture_valid & ~capture_chosen;
  assign capture_advance = (capture_chosen == '0) | allocate;

  iotlb_rr_arbiter #(
    .WIDTH (2)
  ) u_capture_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (capture_request),
    .advance (capture_advance),
    .grant   (capture_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_chosen <= '0;
    end else if (capture_advance) begin
      capture_chosen <= capture_grant;
    end
  end

  always_comb begin
    capture_index = '0;
    for (int s = 0; s < PORTS; s++) begin
      if (capture_chosen[s]) begin
        capture_index = capture_index | 2'(s);
      end
    end
  end

  // Lowest free slot, one-hot, from a prefix OR in log steps
  always_comb begin
    free_scan = slot_free;
    for (int step = 1; step < WALK_SLOTS; step = step * 2) begin
      free_scan = free_scan | (free_scan << step);
    end
  end

  assign allocate_pick = slot_free & ~(free_scan << 1);

  always_comb begin
    new_entry  = '0;
    new_stream = '0;
    new_vpn    = '0;
    for (int s = 0; s < PORTS; s++) begin
      new_entry  = new_entry | (capture_entry[s] & {ENTRY_W{capture_chosen[s]}});
      new_stream = new_stream | (capture_stream[s] & {STREAM_W{capture_chosen[s]}});
      new_vpn    = new_vpn | (capture_vpn[s] & {VPN_W{capture_chosen[s]}});
    end
  end

  assign capture_any = (capture_valid != '0);
  assign allocate    = (capture_chosen != '0) & (slot_free != '0);

  // ==========================================================================
  // Invalidation match
  // ==========================================================================
  // A request allocated on the command's own edge is matched too, because it
  // was accepted from the slice before the command.
  always_comb begin
    for (int i = 0; i < WALK_SLOTS; i++) begin
      case (inv_op)
        CMD_INV_PAGE   : inv_match[i] = (slot_stream[i] == inv_stream) & (slot_vpn[i] == inv_vpn);
        CMD_INV_STREAM : inv_match[i] = (slot_stream[i] == inv_stream);
        CMD_INV_ALL    : inv_match[i] = 1'b1;
        default        : inv_match[i] = 1'b0;
      endcase
      inv_match[i] = inv_match[i] & inv_valid & !slot_free[i];
    end
    for (int s = 0; s < PORTS; s++) begin
      case (inv_op)
        CMD_INV_PAGE   : capture_match[s] = (capture_stream[s] == inv_stream) & (capture_vpn[s] == inv_vpn);
        CMD_INV_STREAM : capture_match[s] = (capture_stream[s] == inv_stream);
        CMD_INV_ALL    : capture_match[s] = 1'b1;
        default        : capture_match[s] = 1'b0;
      endcase
    end
    allocate_stale = inv_valid & ((capture_match & capture_chosen) != '0);
  end

  assign cache_clear = inv_valid & ((inv_op == CMD_INV_STREAM) | (inv_op == CMD_INV_ALL));

  // ==========================================================================
  // Walk cache
  // ==========================================================================
  // Lowest slot waiting for the cache, one-hot, chosen a cycle ahead
  assign lookup_request = slot_lookup & ~lookup_pick;
  assign lookup_go      = (lookup_pick != '0) & lookup_ready;
  assign lookup_advance = (lookup_pick == '0) | lookup_go;

  always_comb begin
    lookup_scan = lookup_request;
    for (int step = 1; step < WALK_SLOTS; step = step * 2) begin
      lookup_scan = lookup_scan | (lookup_scan << step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pick <= '0;
    end else if (lookup_advance) begin
      lookup_pick <= lookup_request & ~(lookup_scan << 1);
    end
  end

  always_comb begin
    lookup_slot   = '0;
    lookup_stream = '0;
    lookup_key    = '0;
    for (int i = 0; i < WALK_SLOTS; i++) begin
      lookup_slot   = lookup_slot | (4'(i) & {4{lookup_pick[i]}});
      lookup_stream = lookup_stream | (slot_stream[i] & {STREAM_W{lookup_pick[i]}});
      lookup_key    = lookup_key | (slot_vpn[i][VPN_W-1:9] & {(VPN_W-9){lookup_pick[i]}});
    end
  end

  assign lookup_any = (lookup_pick != '0);

  iotlb_walk_cache u_cache (
    .clk               (clk),
    .rst_n             (rst_n),
    .lookup_valid      (lookup_any),
    .lookup_slot       (lookup_slot),
    .lookup_stream     (lookup_stream),
    .lookup_key        (lookup_key),
    .lookup_ready      (lookup_ready),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .compare_stream    (compare_stream),
    .result_top_index  (result_top_index),
    .result_hit        (result_hit),
    .result_frame      (result_frame),
    .result_ways_valid (result_ways_valid),
    .fill_valid        (response_fill),
    .fill_stream       (entry_stream),
    .fill_key          (entry_key),
    .fill_frame        (response_entry[PTE_FRAME_HI:PTE_FRAME_LO]),
    .fill_ways_valid   (entry_ways),
    .write_ways        (write_ways),
    .write_set         (write_set),
    .write_fill        (write_fill),
    .clear             (cache_clear),
    .sweeping          (sweeping)
  );

  // A disabled stream faults here, before any read. The stream registers are
  // read in the compare stage and registered beside the cache result.
  always_ff @(posedge clk) begin
    result_enabled <= stream_enable[compare_stream];
    result_base    <= stream_base[compare_stream];
  end

  assign result_leaf_index = slot_vpn[result_slot][8:0];

  // ==========================================================================
  // Read address channel
  // ==========================================================================
  // A slot is chosen a cycle ahead and moves into the address register when
  // that register is empty, so that ptw_arready reaches one flip-flop and the
  // arbiter reaches only the choice.
  assign issue_request = slot_issue & ~issue_chosen;
  assign issue_go      = (issue_chosen != '0) & !ptw_arvalid;
  assign issue_advance = (issue_chosen == '0) | issue_go;

  iotlb_rr_arbiter_16 u_issue_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (issue_request),
    .advance (issue_advance),
    .grant   (issue_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_chosen <= '0;
    end else if (issue_advance) begin
      issue_chosen <= issue_grant;
    end
  end

  always_comb begin
    issue_slot    = '0;
    issue_address = '0;
    for (int i = 0; i < WALK_SLOTS; i++) begin
      issue_slot    = issue_slot | (4'(i) & {4{issue_chosen[i]}});
      issue_address = issue_address | (slot_address[i][PA_W-1:5] & {(PA_W-5){issue_chosen[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      ptw_araddr <= {issue_address, 5'b00000};
      ptw_arid   <= issue_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptw_arvalid <= 1'b0;
      ptw_rready  <= 1'b0;
    end else begin
      ptw_rready <= 1'b1;
      if (issue_go) begin
        ptw_arvalid <= 1'b1;
      end else if (ptw_arready) begin
        ptw_arvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data channel
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= ptw_rvalid & ptw_rready;
    end
  end

  always_ff @(posedge clk) begin
    response_id   <= ptw_rid;
    response_resp <= ptw_rresp;
    response_data <= ptw_rdata;
  end

  // The entry is picked out of the beat and registered, with what the slot
  // holds for it, before the slot takes it. The slot waits in READ meanwhile,
  // so nothing registered here can change under it.
  assign response_lane = slot_address[response_id][4:3];

  always_comb begin
    case (slot_level[response_id])
      2'd3    : response_index = slot_vpn[response_id][26:18];
      2'd2    : response_index = slot_vpn[response_id][17:9];
      default : response_index = slot_vpn[response_id][8:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALK_SLOTS; i++) begin
      entry_select[i] <= (response_id == 4'(i));
    end
    entry_bus_error <= (response_resp != 2'b00);
    entry_level     <= slot_level[response_id];
    entry_index     <= response_index;
    entry_stream    <= slot_stream[response_id];
    entry_key       <= slot_vpn[response_id][VPN_W-1:9];
    entry_ways      <= slot_ways_next[response_id];
    response_entry  <= response_data[64*response_lane +: 64];
  end

  assign response_go     = entry_valid;
  assign response_absent = !response_entry[PTE_PRESENT];
  assign response_last   = entry_bus_error | response_absent | (entry_level == LEVEL_LEAF);
  assign entry_stale     = ((slot_stale | inv_match) & entry_select) != '0;

  // A walk marked stale, or matched by this cycle's command, fills nothing.
  assign response_fill = response_go & !response_last & (entry_level == LEVEL_DIR) & !entry_stale;

  // ==========================================================================
  // Results to the slices, one a cycle
  // ==========================================================================
  // The choice is registered and the result read out a cycle later, with the
  // chosen slot kept out of the next choice.
  assign deliver_request = slot_done & ~deliver_chosen;
  assign deliver_go      = (deliver_request != '0);

  iotlb_rr_arbiter_16 u_deliver_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (deliver_request),
    .advance (deliver_go),
    .grant   (deliver_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_chosen <= '0;
    end else begin
      deliver_chosen <= deliver_grant;
    end
  end

  // One-hot selection by the registered choice
  always_comb begin
    deliver_entry = '0;
    deliver_fault = 1'b0;
    deliver_cause = '0;
    deliver_ppn   = '0;
    deliver_read  = 1'b0;
    deliver_write = 1'b0;
    deliver_port  = '0;
    for (int i = 0; i < WALK_SLOTS; i++) begin
      deliver_entry = deliver_entry | (slot_entry[i] & {ENTRY_W{deliver_chosen[i]}});
      deliver_fault = deliver_fault | (slot_fault[i] & deliver_chosen[i]);
      deliver_cause = deliver_cause | (slot_cause[i] & {2{deliver_chosen[i]}});
      deliver_ppn   = deliver_ppn | (slot_address[i][PA_W-1:12] & {PPN_W{deliver_chosen[i]}});
      deliver_read  = deliver_read | (slot_read[i] & deliver_chosen[i]);
      deliver_write = deliver_write | (slot_write[i] & deliver_chosen[i]);
      deliver_port  = deliver_port | (slot_port[i] & {2{deliver_chosen[i]}});
    end
  end

  always_ff @(posedge clk) begin
    rsp_entry <= deliver_entry;
    rsp_fault <= deliver_fault;
    rsp_cause <= deliver_cause;
    rsp_ppn   <= deliver_ppn;
    rsp_read  <= deliver_read;
    rsp_write <= deliver_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        rsp_valid[s] <= (deliver_chosen != '0) & (deliver_port == 2'(s));
      end
    end
  end

  // ==========================================================================
  // Slot updates
  // ==========================================================================
  for (genvar i = 0; i < WALK_SLOTS; i++) begin : g_slot
    logic allocate_here;
    logic lookup_here;
    logic result_here;
    logic issue_here;
    logic response_here;
    logic deliver_here;

    assign allocate_here = allocate & allocate_pick[i];
    assign lookup_here   = lookup_go & lookup_pick[i];
    assign result_here   = result_valid & (result_slot == 4'(i));
    assign issue_here    = issue_go & issue_chosen[i];
    assign response_here = response_go & entry_select[i];
    assign deliver_here  = deliver_chosen[i];

    // The walk cache set's valid ways, with this cycle's write applied
    always_comb begin
      slot_ways_next[i] = result_here ? result_ways_valid : slot_ways_valid[i];
      if ((slot_vpn[i][16:9] ^ {slot_stream[i], 4'b0000}) == write_set) begin
        slot_ways_next[i] = write_fill ? (slot_ways_next[i] | write_ways) : (slot_ways_next[i] & ~write_ways);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[i] <= FREE;
        slot_stale[i] <= 1'b0;
      end else begin
        if (allocate_here) begin
          slot_state[i] <= LOOKUP;
          slot_stale[i] <= allocate_stale;
        end else if (inv_match[i]) begin
          slot_stale[i] <= 1'b1;
        end
        if (lookup_here) begin
          slot_state[i] <= CACHE;
        end
        if (result_here) begin
          slot_state[i] <= result_enabled ? ISSUE : DONE;
        end
        if (issue_here) begin
          slot_state[i] <= READ;
        end
        if (response_here) begin
          slot_state[i] <= response_last ? DONE : ISSUE;
        end
        if (deliver_here) begin
          slot_state[i] <= FREE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        slot_port[i]   <= capture_index;
        slot_entry[i]  <= new_entry;
        slot_stream[i] <= new_stream;
        slot_vpn[i]    <= new_vpn;
        slot_fault[i]  <= 1'b0;
        slot_cause[i]  <= CAUSE_NOT_PRESENT;
        slot_read[i]   <= 1'b0;
        slot_write[i]  <= 1'b0;
      end
      slot_ways_valid[i] <= slot_ways_next[i];
      if (result_here) begin
        if (!result_enabled) begin
          slot_fault[i] <= 1'b1;
          slot_cause[i] <= CAUSE_DISABLED;
        end else if (result_hit) begin
          slot_level[i]   <= LEVEL_LEAF;
          slot_address[i] <= {result_frame, result_leaf_index};
        end else begin
          slot_level[i]   <= LEVEL_TOP;
          slot_address[i] <= {result_base, result_top_index};
        end
      end
      if (response_here) begin
        slot_level[i] <= slot_level[i] - 1'b1;
        if (entry_bus_error) begin
          slot_fault[i] <= 1'b1;
          slot_cause[i] <= CAUSE_BUS_ERROR;
        end else if (response_absent) begin
          slot_fault[i] <= 1'b1;
          slot_cause[i] <= CAUSE_NOT_PRESENT;
        end else begin
          slot_address[i] <= {response_entry[PTE_FRAME_HI:PTE_FRAME_LO], entry_index};
          slot_read[i]    <= response_entry[PTE_READ];
          slot_write[i]   <= response_entry[PTE_WRITE];
        end
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  assign idle = !capture_any & (slot_free == '1) & !ptw_arvalid & (rsp_valid == '0);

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
  a_response_expected : assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    (response_valid & (slot_state[response_id] != READ)) !== 1'b1);

endmodule
