// ============================================================================
// iotlb_slice_tracker.sv : miss tracker, L3 decision and commands
// ============================================================================

module iotlb_slice_tracker
  import iotlb_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                          clk,
  input  logic                          reset,

  // L2 register
  input  logic                          l2_valid,
  input  logic [FLIT_W-1:0]             l2_flit,
  input  logic                          l2_hit,
  input  logic [PPN_W-1:0]              l2_ppn,
  input  logic [3:0]                    l2_ways,
  input  logic                          l2_held,
  input  logic [1:0]                    l2_way,
  output logic                          l3_stall,
  output logic                          l3_go,

  // L3 result register, read by L4
  output logic                          r3_issue,
  output logic                          r3_hold,
  output logic [FLIT_W-1:0]             r3_flit,
  output logic [6:0]                    r3_slot,
  output logic [6:0]                    r3_prev,
  output logic                          r3_link,
  output logic                          r3_translated,
  input  logic                          r3_go,

  // Buffer slots
  input  logic [6:0]                    alloc_slot,
  input  logic                          slots_low,
  output logic                          alloc,
  input  logic [127:0]                  slot_write,

  // Sequencer events
  input  logic                          pop_valid,
  input  logic [ENTRY_W-1:0]            pop_entry,
  input  logic [6:0]                    pop_next,
  input  logic                          perm_fault_valid,
  input  logic [ENTRY_W-1:0]            perm_fault_entry,

  // Entry view for the sequencer
  output logic [MISS_ENTRIES-1:0]       entry_replay,
  output logic [MISS_ENTRIES-1:0]       entry_abort,
  output logic [MISS_ENTRIES-1:0]       entry_nonempty,
  output logic [MISS_ENTRIES-1:0]       entry_stale,
  output logic [MISS_ENTRIES-1:0][6:0]  entry_head,
  output logic [MISS_ENTRIES-1:0][6:0]  entry_tail,
  output logic [MISS_ENTRIES-1:0][6:0]  entry_boundary,
  output logic [MISS_ENTRIES-1:0][PPN_W-1:0] entry_ppn,
  output logic [MISS_ENTRIES-1:0][VPN_W-1:0] entry_vpn,
  output logic [MISS_ENTRIES-1:0]       entry_perm_read,
  output logic [MISS_ENTRIES-1:0]       entry_perm_write,

  // TLB fill
  output logic                          fill_slot,
  output logic                          fill_write,
  output logic [1:0]                    fill_way,
  output logic [STREAM_W-1:0]           fill_stream,
  output logic [VPN_W-1:0]              fill_vpn,
  output logic [PPN_W-1:0]              fill_ppn,
  output logic                          fill_read,
  output logic                          fill_write_perm,
  input  logic [3:0]                    port_ways,
  input  logic [7:0]                    port_set,
  input  logic                          port_fill,

  // Invalidation
  output logic                          inv_start,
  output logic [2:0]                    inv_op,
  output logic [STREAM_W-1:0]           inv_stream,
  output logic [VPN_W-1:0]              inv_vpn,
  input  logic                          inv_done,
  input  logic                          draining,

  // Walk request and result
  output logic                          walk_req_valid,
  input  logic                          walk_req_ready,
  output logic [ENTRY_W-1:0]            walk_req_entry,
  output logic [STREAM_W-1:0]           walk_req_stream,
  output logic [VPN_W-1:0]              walk_req_vpn,
  input  logic                          walk_rsp_valid,
  input  logic [ENTRY_W-1:0]            walk_rsp_entry,
  input  logic                          walk_rsp_fault,
  input  logic [1:0]                    walk_rsp_cause,
  input  logic [PPN_W-1:0]              walk_rsp_ppn,
  input  logic                          walk_rsp_read,
  input  logic                          walk_rsp_write,

  // Fault record
  output logic                          fault_valid,
  input  logic                          fault_ready,
  output logic [ENTRY_W-1:0]            fault_entry,
  output logic [STREAM_W-1:0]           fault_stream,
  output logic [VPN_W-1:0]              fault_vpn,
  output logic [1:0]                    fault_cause,
  output logic                          fault_write,

  // Commands
  input  logic                          cmd_valid,
  input  logic [2:0]                    cmd_op,
  input  logic [ENTRY_W-1:0]            cmd_entry,
  input  logic [STREAM_W-1:0]           cmd_stream,
  input  logic [VPN_W-1:0]              cmd_vpn,
  output logic                          cmd_done,

  // Status and events
  output logic [STREAMS-1:0]            stat_faulted,
  output logic [ENTRY_W-1:0]            stat_entries,
  output logic                          ev_hit,
  output logic                          ev_miss,
  output logic                          ev_merge,
  output logic                          aborting,
  output logic                          idle
);

  localparam int N = MISS_ENTRIES;

  localparam logic [2:0] ST_REQUEST = 3'd0;
  localparam logic [2:0] ST_WALK    = 3'd1;
  localparam logic [2:0] ST_REPLAY  = 3'd2;
  localparam logic [2:0] ST_FAULT   = 3'd3;
  localparam logic [2:0] ST_ABORT   = 3'd4;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic [N-1:0]                live;
  logic [N-1:0][2:0]           state;
  logic [N-1:0]                walk_stale;
  logic [N-1:0]                fault;
  logic [N-1:0]                record;
  logic [N-1:0][1:0]           cause;
  logic [N-1:0][STREAM_W-1:0]  stream;
  logic [N-1:0][3:0]           ways;
  logic [N-1:0]                held;
  logic [N-1:0][1:0]           way;
  logic [N-1:0][1:0]           pick;
  logic [N-1:0][3:0]           ways_next;
  logic [N-1:0]                held_next;
  logic [N-1:0][1:0]           way_next;
  logic [1:0]                  replace;
  logic [1:0]                  replace_next;

  logic                        w_valid;
  logic [ENTRY_W-1:0]          w_entry;
  logic                        w_fault;
  logic                        w_fill;
  logic [1:0]                  returned_way;
  logic [STREAM_W-1:0]         returned_stream;
  logic [VPN_W-1:0]            returned_vpn;
  logic [STREAM_W-1:0]         walk_stream;
  logic [VPN_W-1:0]            walk_vpn;
  logic [STREAM_W-1:0]         record_stream;
  logic [VPN_W-1:0]            record_vpn;
  logic [1:0]                  record_cause;
  logic [6:0]                  record_head;
  logic [1:0]                  w_cause;
  logic [PPN_W-1:0]            w_ppn;
  logic                        w_read;
  logic                        w_write;

  logic                        c_valid;
  logic [2:0]                  c_op;
  logic [ENTRY_W-1:0]          c_entry;
  logic [STREAM_W-1:0]         c_stream;
  logic [VPN_W-1:0]            c_vpn;
  logic                        c_inv;
  logic                        inv_wait;
  logic                        inv_swept;

  logic                        full;
  logic                        fault_change;
  logic [STREAM_W-1:0]         key_stream;
  logic [VPN_W-1:0]            key_vpn;
  logic                        any_stream;
  logic                        any_vpn;
  logic [N-1:0]                match;
  logic                        any_match;
  logic                        issue;
  logic                        new_entry;
  logic [N-1:0]                free_onehot;
  logic [N-1:0]                append;
  logic [N-1:0]                pop;
  logic [N-1:0]                last;
  logic [N-1:0]                empty_now;
  logic [N-1:0]                nonempty_next;
  logic                        link;
  logic [6:0]                  prev;
  logic [FLIT_W-1:0]           composed;

  logic [N-1:0]                inv_hit;
  logic [N-1:0]                walk_here;
  logic [N-1:0]                stale_now;
  logic [N-1:0]                perm_fault;
  logic [N-1:0]                resume;
  logic [N-1:0]                abort;
  logic [N-1:0]                boundary_pop;
  logic [N-1:0]                release_entry;
  logic [N-1:0]                fault_set;
  logic [N-1:0]                fault_clear;
  logic [N-1:0]                fault_next;

  logic [N-1:0]                walk_want;
  logic                        walk_load;
  logic                        walk_space;
  logic [1:0]                  walk_count;
  logic [ENTRY_W-1:0]          walk_pick;
  logic [N-1:0]                record_want;
  logic                        record_load;
  logic [ENTRY_W-1:0]          record_pick;
  logic [ENTRY_W-1:0]          live_count;
  logic [STREAMS-1:0]          faulted_next;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // The fill and invalidation flags are decoded on the way in, since they
  // select the macro address and the comparator keys.
  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid    <= 1'b0;
      w_fill     <= 1'b0;
      c_valid    <= 1'b0;
      c_inv      <= 1'b0;
      any_stream <= 1'b0;
      any_vpn    <= 1'b0;
    end else begin
      w_valid    <= walk_rsp_valid;
      w_fill     <= walk_rsp_valid & ~walk_rsp_fault;
      c_valid    <= cmd_valid;
      c_inv      <= cmd_valid & ((cmd_op == CMD_INV_PAGE) | (cmd_op == CMD_INV_STREAM) | (cmd_op == CMD_INV_ALL));
      any_stream <= cmd_valid & (cmd_op == CMD_INV_ALL);
      any_vpn    <= cmd_valid & ((cmd_op == CMD_INV_STREAM) | (cmd_op == CMD_INV_ALL));
    end
  end

  always_ff @(posedge clk) begin
    w_entry  <= walk_rsp_entry;
    w_fault  <= walk_rsp_fault;
    w_cause  <= walk_rsp_cause;
    w_ppn    <= walk_rsp_ppn;
    w_read   <= walk_rsp_read;
    w_write  <= walk_rsp_write;
    c_op     <= cmd_op;
    c_entry  <= cmd_entry;
    c_stream <= cmd_stream;
    c_vpn    <= cmd_vpn;
  end

  assign inv_start  = c_inv;
  assign inv_op     = c_op;
  assign inv_stream = c_stream;
  assign inv_vpn    = c_vpn;

  // ==========================================================================
  // Entry compare
  // ==========================================================================
  // An invalidation borrows the comparators for its cycle, so L3 stalls then.
  assign key_stream = c_inv ? c_stream : l2_flit[F_STREAM_HI:F_STREAM_LO];
  assign key_vpn    = c_inv ? c_vpn : l2_flit[F_ADDR_HI:12];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match[i] = live[i] & (any_stream | (stream[i] == key_stream)) & (any_vpn | (entry_vpn[i] == key_vpn));
    end
  end

  assign any_match = |match;
  assign inv_hit   = {N{c_inv}} & match;

  // ==========================================================================
  // L3 decision
  // ==========================================================================
  // The stall comes only from registered flags. Full and low-slot flags lag
  // by a cycle, so one entry and one slot stay in reserve.
  assign l3_stall  = full | slots_low | fault_change | c_inv | (r3_issue & ~r3_go);
  assign l3_go     = l2_valid & ~l3_stall;
  assign issue     = ~any_match & l2_hit;
  assign new_entry = l3_go & ~any_match & ~l2_hit;
  assign alloc     = l3_go & ~issue;

  always_comb begin
    free_onehot = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (~live[i]) begin
        free_onehot    = '0;
        free_onehot[i] = 1'b1;
      end
    end
  end

  always_comb begin
    link = 1'b0;
    prev = 7'd0;
    for (int i = 0; i < N; i++) begin
      pop[i]           = pop_valid & (pop_entry == ENTRY_W'(i));
      last[i]          = entry_head[i] == entry_tail[i];
      empty_now[i]     = ~entry_nonempty[i] | (pop[i] & last[i]);
      append[i]        = l3_go & (match[i] | (new_entry & free_onehot[i]));
      nonempty_next[i] = append[i] | (entry_nonempty[i] & ~(pop[i] & last[i]));
      link             = link | (append[i] & ~empty_now[i]);
      prev             = prev | ({7{append[i]}} & entry_tail[i]);
    end
  end

  assign composed = l2_hit ? {l2_flit[FLIT_W-1:F_STREAM_LO], 8'd0, l2_ppn, l2_flit[11:0]} : l2_flit;

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_issue <= 1'b0;
      r3_hold  <= 1'b0;
      ev_hit   <= 1'b0;
      ev_miss  <= 1'b0;
      ev_merge <= 1'b0;
    end else begin
      if (l3_go) begin
        r3_issue <= issue;
        r3_hold  <= ~issue;
      end else begin
        r3_issue <= r3_issue & ~r3_go;
        r3_hold  <= 1'b0;
      end
      ev_hit   <= l3_go & issue;
      ev_miss  <= new_entry;
      ev_merge <= l3_go & any_match;
    end
  end

  always_ff @(posedge clk) begin
    if (l3_go) begin
      r3_flit       <= composed;
      r3_slot       <= alloc_slot;
      r3_prev       <= prev;
      r3_link       <= link;
      r3_translated <= l2_hit;
    end
  end

  // ==========================================================================
  // Walk results and TLB fill
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < N; i++) begin
      walk_here[i] = w_valid & (w_entry == ENTRY_W'(i)) & live[i] & (state[i] == ST_WALK);
      stale_now[i] = walk_stale[i] | inv_hit[i];
    end
  end

  // Entry fields selected by index; an index past the last entry selects none
  always_comb begin
    returned_way    = '0;
    returned_stream = '0;
    returned_vpn    = '0;
    walk_stream     = '0;
    walk_vpn        = '0;
    record_stream   = '0;
    record_vpn      = '0;
    record_cause    = '0;
    record_head     = '0;
    for (int i = 0; i < N; i++) begin
      if (w_entry == ENTRY_W'(i)) begin
        returned_way    = pick[i];
        returned_stream = stream[i];
        returned_vpn    = entry_vpn[i];
      end
      if (walk_pick == ENTRY_W'(i)) begin
        walk_stream = stream[i];
        walk_vpn    = entry_vpn[i];
      end
      if (record_pick == ENTRY_W'(i)) begin
        record_stream = stream[i];
        record_vpn    = entry_vpn[i];
        record_cause  = cause[i];
        record_head   = entry_head[i];
      end
    end
  end

  // The port is taken before the entry is looked at, so that the stall
  // reaching the macros comes from flip-flops alone.
  assign fill_slot       = w_fill;
  assign fill_write      = fill_slot & (|(walk_here & ~walk_stale));
  assign fill_way        = returned_way;
  assign fill_stream     = returned_stream;
  assign fill_vpn        = returned_vpn;
  assign fill_ppn        = w_ppn;
  assign fill_read       = w_read;
  assign fill_write_perm = w_write;

  // ==========================================================================
  // Set view and the fill's way
  // ==========================================================================
  // Each entry follows the writes to its set from its lookup on. Its fill
  // goes to the way holding its page, else to the first invalid way, else to
  // the victim counter, registered a cycle ahead from that view.
  assign replace_next = replace + {1'b0, fill_write};

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (append[i] & ~live[i]) begin
        ways_next[i] = l2_ways;
        held_next[i] = l2_held;
        way_next[i]  = l2_way;
      end else begin
        ways_next[i] = ways[i];
        held_next[i] = held[i];
        way_next[i]  = way[i];
        if (entry_vpn[i][7:0] == port_set) begin
          ways_next[i] = port_fill ? (ways[i] | port_ways) : (ways[i] & ~port_ways);
          if (walk_here[i] & port_fill & (port_ways != 4'b0000)) begin
            held_next[i] = 1'b1;
            way_next[i]  = fill_way;
          end else if (port_ways[way[i]]) begin
            held_next[i] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replace <= 2'd0;
    end else begin
      replace <= replace_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      ways[i] <= ways_next[i];
      held[i] <= held_next[i];
      way[i]  <= way_next[i];
      if (held_next[i]) begin
        pick[i] <= way_next[i];
      end else if (~ways_next[i][0]) begin
        pick[i] <= 2'd0;
      end else if (~ways_next[i][1]) begin
        pick[i] <= 2'd1;
      end else if (~ways_next[i][2]) begin
        pick[i] <= 2'd2;
      end else if (~ways_next[i][3]) begin
        pick[i] <= 2'd3;
      end else begin
        pick[i] <= replace_next;
      end
    end
  end

  // ==========================================================================
  // Entry events
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < N; i++) begin
      perm_fault[i]    = perm_fault_valid & (perm_fault_entry == ENTRY_W'(i)) & live[i] & (state[i] == ST_REPLAY) & ~inv_hit[i];
      resume[i]        = c_valid & (c_op == CMD_RESUME) & (c_entry == ENTRY_W'(i)) & live[i] & (state[i] == ST_FAULT);
      abort[i]         = c_valid & (c_op == CMD_ABORT) & (c_entry == ENTRY_W'(i)) & live[i] & (state[i] == ST_FAULT);
      boundary_pop[i]  = pop[i] & (state[i] == ST_ABORT) & (entry_head[i] == entry_boundary[i]);
      release_entry[i] = live[i] & ((state[i] == ST_REPLAY) | (state[i] == ST_ABORT)) & ~nonempty_next[i];
      fault_set[i]     = (walk_here[i] & ~stale_now[i] & w_fault) | perm_fault[i];
      fault_clear[i]   = release_entry[i] | boundary_pop[i];
      fault_next[i]    = (fault[i] | fault_set[i]) & ~fault_clear[i];
    end
  end

  // ==========================================================================
  // Walk requests
  // ==========================================================================
  always_comb begin
    walk_pick = '0;
    for (int i = N - 1; i >= 0; i--) begin
      walk_want[i] = live[i] & (state[i] == ST_REQUEST);
      if (walk_want[i]) begin
        walk_pick = ENTRY_W'(i);
      end
    end
  end

  // A two-entry skid holds the request port, so that the ready from the top
  // reaches only the skid and never the entry state.
  assign walk_load = (|walk_want) & walk_space;

  iotlb_skid #(
    .WIDTH (ENTRY_W + STREAM_W + VPN_W)
  ) u_walk_port (
    .clk       (clk),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (walk_load),
    .in_data   ({walk_pick, walk_stream, walk_vpn}),
    .in_ready  (walk_space),
    .out_valid (walk_req_valid),
    .out_data  ({walk_req_entry, walk_req_stream, walk_req_vpn}),
    .out_ready (walk_req_ready),
    .count     (walk_count)
  );

  // ==========================================================================
  // Fault records
  // ==========================================================================
  always_comb begin
    record_pick = '0;
    for (int i = N - 1; i >= 0; i--) begin
      record_want[i] = live[i] & record[i];
      if (record_want[i]) begin
        record_pick = ENTRY_W'(i);
      end
    end
  end

  // Records are rare, so the port register is loaded only when empty and
  // fault_ready reaches the valid flag alone.
  assign record_load = (|record_want) & ~fault_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_valid <= 1'b0;
    end else if (record_load) begin
      fault_valid <= 1'b1;
    end else if (fault_ready) begin
      fault_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      fault_entry  <= record_pick;
      fault_stream <= record_stream;
      fault_vpn    <= record_vpn;
      fault_cause  <= record_cause;
      fault_write  <= slot_write[record_head];
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      live           <= '0;
      fault          <= '0;
      record         <= '0;
      entry_nonempty <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        fault[i]          <= fault_next[i];
        entry_nonempty[i] <= nonempty_next[i];

        if (release_entry[i]) begin
          live[i] <= 1'b0;
        end else if (append[i] & ~live[i]) begin
          live[i] <= 1'b1;
        end

        if (append[i] & ~live[i]) begin
          record[i] <= 1'b0;
        end else if (fault_set[i]) begin
          record[i] <= 1'b1;
        end else if (record_load & (record_pick == ENTRY_W'(i))) begin
          record[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin

      // Allocation
      if (append[i] & ~live[i]) begin
        state[i]          <= ST_REQUEST;
        walk_stale[i]     <= 1'b0;
        entry_stale[i]    <= 1'b0;
        stream[i]         <= l2_flit[F_STREAM_HI:F_STREAM_LO];
        entry_vpn[i]      <= l2_flit[F_ADDR_HI:12];
      end else begin

        // Walk request sent
        if (walk_load & (walk_pick == ENTRY_W'(i))) begin
          state[i] <= ST_WALK;
        end

        // Walk result
        if (walk_here[i]) begin
          walk_stale[i] <= 1'b0;
          if (stale_now[i]) begin
            state[i] <= ST_REQUEST;
          end else if (w_fault) begin
            state[i] <= ST_FAULT;
            cause[i] <= w_cause;
          end else begin
            state[i]            <= ST_REPLAY;
            entry_ppn[i]        <= w_ppn;
            entry_perm_read[i]  <= w_read;
            entry_perm_write[i] <= w_write;
          end
        end

        // Replayed flit without the permission
        if (perm_fault[i]) begin
          state[i] <= ST_FAULT;
          cause[i] <= CAUSE_PERMISSION;
        end

        // Resume and abort
        if (resume[i]) begin
          state[i] <= ST_REQUEST;
        end
        if (abort[i]) begin
          state[i]          <= ST_ABORT;
          entry_boundary[i] <= entry_tail[i];
        end

        // The last aborted flit has left; later merges walk again
        if (boundary_pop[i]) begin
          state[i] <= ST_REQUEST;
        end

        // Invalidation: a replaying entry stops and walks again, and a walk
        // in flight is marked so that its result is dropped.
        if (inv_hit[i]) begin
          entry_stale[i] <= 1'b1;
          if ((state[i] == ST_WALK) & ~walk_here[i]) begin
            walk_stale[i] <= 1'b1;
          end
          if ((state[i] == ST_REQUEST) & walk_load & (walk_pick == ENTRY_W'(i))) begin
            walk_stale[i] <= 1'b1;
          end
          if (state[i] == ST_REPLAY) begin
            state[i] <= ST_REQUEST;
          end
        end
      end

      // Held-flit list
      if (append[i]) begin
        entry_tail[i] <= alloc_slot;
        if (empty_now[i]) begin
          entry_head[i] <= alloc_slot;
        end else if (pop[i]) begin
          entry_head[i] <= pop_next;
        end
      end else if (pop[i]) begin
        entry_head[i] <= pop_next;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_replay[i] = live[i] & (state[i] == ST_REPLAY);
      entry_abort[i]  = live[i] & (state[i] == ST_ABORT);
    end
  end

  // An entry aborts now or may from the next edge
  assign aborting = (|entry_abort) | (c_valid & (c_op == CMD_ABORT));

  // ==========================================================================
  // Flags, status and command completion
  // ==========================================================================
  always_comb begin
    live_count = '0;
    for (int i = 0; i < N; i++) begin
      live_count = live_count + ENTRY_W'(live[i]);
    end
  end

  // The vector follows the fault bits a cycle late; L3 stalls in that cycle
  always_comb begin
    faulted_next = '0;
    for (int i = 0; i < N; i++) begin
      faulted_next = faulted_next | ({STREAMS{fault[i]}} & (STREAMS'(1) << stream[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full         <= 1'b0;
      fault_change <= 1'b0;
      stat_faulted <= '0;
      stat_entries <= '0;
      cmd_done     <= 1'b0;
      inv_wait     <= 1'b0;
      inv_swept    <= 1'b0;
    end else begin
      full         <= live_count >= ENTRY_W'(N - 1);
      fault_change <= |(fault_next ^ fault);
      stat_entries <= live_count;
      stat_faulted <= faulted_next;

      cmd_done <= 1'b0;
      if (c_valid & ~c_inv) begin
        cmd_done <= 1'b1;
      end
      if (c_inv) begin
        inv_wait  <= 1'b1;
        inv_swept <= 1'b0;
      end else if (inv_wait) begin
        if (inv_done) begin
          inv_swept <= 1'b1;
        end
        if (inv_swept & ~draining) begin
          cmd_done <= 1'b1;
          inv_wait <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Checks start once reset has acted, so that a random power-up state is
  // not judged. The flag feeds only the assertions.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // One live entry per page, hence at most one walk of a page in this slice
  for (genvar a = 0; a < N; a++) begin : g_unique
    for (genvar b = a + 1; b < N; b++) begin : g_pair
      a_one_walk: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
        ~(live[a] & live[b] & (stream[a] == stream[b]) & (entry_vpn[a] == entry_vpn[b])));
    end
  end

  a_walk_expected: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
    w_valid |-> (|walk_here));

  a_room: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
    new_entry |-> (|free_onehot));

  assign idle = ~(|live) & ~w_valid & ~c_valid & ~inv_wait & (walk_count == 2'd0) & ~fault_valid & ~r3_issue & ~r3_hold;

endmodule
