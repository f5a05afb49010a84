// ============================================================================
// iotlb_slice_sequencer.sv : in-order replay of held flits
// ============================================================================

module iotlb_slice_sequencer
  import iotlb_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                               clk,
  input  logic                               reset,

  // Entry view
  input  logic [MISS_ENTRIES-1:0]            entry_replay,
  input  logic [MISS_ENTRIES-1:0]            entry_abort,
  input  logic [MISS_ENTRIES-1:0]            entry_nonempty,
  input  logic [MISS_ENTRIES-1:0]            entry_stale,
  input  logic [MISS_ENTRIES-1:0][6:0]       entry_head,
  input  logic [MISS_ENTRIES-1:0][6:0]       entry_tail,
  input  logic [MISS_ENTRIES-1:0][6:0]       entry_boundary,
  input  logic [MISS_ENTRIES-1:0][PPN_W-1:0] entry_ppn,
  input  logic [MISS_ENTRIES-1:0][VPN_W-1:0] entry_vpn,
  input  logic [MISS_ENTRIES-1:0]            entry_perm_read,
  input  logic [MISS_ENTRIES-1:0]            entry_perm_write,

  // Buffer
  input  logic [127:0][6:0]                  slot_next,
  input  logic [127:0]                       slot_translated,
  input  logic [127:0]                       slot_write,
  input  logic [FLIT_W-1:0]                  read_data,
  input  logic                               pause,
  input  logic                               write_valid,
  input  logic [6:0]                         write_slot,
  input  logic                               write_link,
  input  logic [6:0]                         write_prev,
  output logic                               read_valid,
  output logic [6:0]                         read_slot,
  output logic                               gave_way,
  output logic                               gave_way_macro,

  // Events for the tracker
  output logic                               pop_valid,
  output logic [ENTRY_W-1:0]                 pop_entry,
  output logic [6:0]                         pop_slot,
  output logic [6:0]                         pop_next,
  output logic                               perm_fault_valid,
  output logic [ENTRY_W-1:0]                 perm_fault_entry,

  // Replayed flits and error responses
  output logic                               replay_valid,
  output logic [FLIT_W-1:0]                  replay_flit,
  input  logic                               replay_go,
  output logic                               error_valid,
  output logic [FLIT_W-1:0]                  error_flit,
  input  logic                               error_go,
  output logic                               idle
);

  localparam int N  = MISS_ENTRIES;
  localparam int IW = $clog2(N);

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic                current_valid;
  logic [IW-1:0]       current;

  logic                s1_valid;
  logic [IW-1:0]       s1_entry;
  logic [6:0]          s1_slot;
  logic                s1_error;
  logic                s1_keep;
  logic [6:0]          s1_next;
  logic                s1_last;
  logic                base_link_pending;

  logic                mine;
  logic                popping;
  logic                link_pending;
  logic [6:0]          base;
  logic                at_boundary;
  logic                more;
  logic                active;
  logic                keep;
  logic                permitted;
  logic                conflict;
  logic                go;
  logic                check_fails;
  logic                leave;

  logic [N-1:0]        candidate;
  logic                pick_valid;
  logic [IW-1:0]       pick;
  logic [N-1:0]        after;

  // ==========================================================================
  // S1: read data at L4 or at the response merge
  // ==========================================================================
  // A flit that loses its turn is not popped; it is read again. An entry
  // leaves the replaying and aborting states only through this stage, by a
  // fault found before the read, or by an invalidation; reads pause in the
  // cycle an invalidation arrives, so a flit read is always still wanted.
  assign replay_valid = s1_valid & ~s1_error;
  assign error_valid  = s1_valid & s1_error;
  assign pop_valid    = (replay_valid & replay_go) | (error_valid & error_go);
  assign pop_entry    = ENTRY_W'(s1_entry);
  assign pop_slot     = s1_slot;

  // The link to a flit whose L4 write is on this edge is not stored yet.
  // The next slot was looked up with the read, unless the flit was then the
  // last of its list.
  assign link_pending = write_valid & write_link & (write_prev == s1_slot);
  assign pop_next     = ~s1_last ? s1_next : (link_pending ? write_slot : slot_next[s1_slot]);

  assign replay_flit = {read_data[FLIT_W-1:F_TAG_LO], 3'b000, read_data[F_WRITE:F_STREAM_LO], s1_keep ? read_data[F_ADDR_HI:12] : {8'd0, entry_ppn[s1_entry]}, read_data[11:0]};
  assign error_flit  = {read_data[FLIT_W-1:F_TAG_LO], 1'b1, read_data[F_PORT_HI:F_STREAM_LO], entry_vpn[s1_entry], read_data[11:0]};

  // ==========================================================================
  // S0: next slot of the current entry
  // ==========================================================================
  assign mine        = s1_valid & (s1_entry == current);
  assign popping     = pop_valid & mine;
  // After the last flit of a list is popped the next read waits a cycle, so
  // that a slot linked in the meantime is found through the head.
  assign base        = popping ? s1_next : entry_head[current];
  assign at_boundary = popping & entry_abort[current] & (s1_slot == entry_boundary[current]);
  assign more        = entry_nonempty[current] & ~(popping & s1_last) & ~at_boundary;
  assign active      = entry_replay[current] | entry_abort[current];
  assign keep        = slot_translated[base] & ~entry_stale[current];
  assign permitted   = slot_write[base] ? entry_perm_write[current] : entry_perm_read[current];

  // The macro written by L4 on this edge is not read; this also keeps the
  // sequencer off a slot on the edge that writes it.
  assign conflict          = write_valid & (write_slot[6] == base[6]);
  assign base_link_pending = write_valid & write_link & (write_prev == base);
  assign go                = current_valid & active & more & ~conflict & ~pause;

  assign check_fails = go & entry_replay[current] & ~keep & ~permitted;
  assign read_valid  = go & ~check_fails;
  assign read_slot        = base;

  assign leave = ~active | ~more | check_fails;

  // ==========================================================================
  // Entry choice, round robin a flit at a time
  // ==========================================================================
  // Entries above the current one first, then from entry 0
  always_comb begin
    for (int i = 0; i < N; i++) begin
      after[i] = candidate[i] & (IW'(i) > current);
    end
    pick_valid = |candidate;
    pick       = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        pick = IW'(i);
      end
    end
    for (int i = N - 1; i >= 0; i--) begin
      if (after[i]) begin
        pick = IW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid    <= 1'b0;
      current          <= '0;
      s1_valid         <= 1'b0;
      perm_fault_valid <= 1'b0;
      gave_way         <= 1'b0;
    end else begin
      if (~current_valid | read_valid | leave) begin
        current_valid <= pick_valid;
        if (pick_valid) begin
          current <= pick;
        end
      end
      s1_valid         <= read_valid;
      perm_fault_valid <= check_fails;
      gave_way         <= current_valid & active & more & conflict & ~pause;
    end
  end

  // The buffer writes the other macro after the sequencer has given way, so
  // that a stream of held flits cannot keep the replay waiting.
  always_ff @(posedge clk) begin
    gave_way_macro <= base[6];
  end

  // The fault takes effect a cycle later. The entry keeps the failing flit at
  // its head meanwhile, so a second check of it fails the same way, and the
  // tracker takes the fault only from a replaying entry.
  always_ff @(posedge clk) begin
    perm_fault_entry <= ENTRY_W'(current);
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      s1_entry <= current;
      s1_slot  <= base;
      s1_error <= entry_abort[current] & ~keep;
      s1_keep  <= keep;
      s1_next  <= base_link_pending ? write_slot : slot_next[base];
      s1_last  <= base == entry_tail[current];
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

  a_read_wanted: assert property (@(posedge clk) disable iff (~checks_armed | (reset !== 1'b0))
    s1_valid |-> (entry_replay[s1_entry] | entry_abort[s1_entry]));

  assign candidate = (entry_replay | entry_abort) & entry_nonempty;
  assign idle      = ~current_valid & ~s1_valid & ~perm_fault_valid;

endmodule
