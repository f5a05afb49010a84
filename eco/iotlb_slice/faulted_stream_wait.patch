# ============================================================================
# faulted_stream_wait.patch : slice ECO, faulted-stream hits wait in L3
# ============================================================================

--- a/rtl/slice/iotlb_slice.sv
+++ b/rtl/slice/iotlb_slice.sv
@@ -87,6 +87,8 @@
   logic [3:0]                  l2_ways;
   logic                        l2_held;
   logic [1:0]                  l2_way;
+  logic                        l1_move;
+  logic [STREAM_W-1:0]         l1_stream;
   logic [3:0]                  port_ways;
   logic [7:0]                  port_set;
   logic                        port_fill;
@@ -214,6 +216,8 @@
     .l2_ways         (l2_ways),
     .l2_held         (l2_held),
     .l2_way          (l2_way),
+    .l1_move         (l1_move),
+    .l1_stream       (l1_stream),
     .port_ways       (port_ways),
     .port_set        (port_set),
     .port_fill       (port_fill),
@@ -248,6 +252,8 @@
     .l2_ways          (l2_ways),
     .l2_held          (l2_held),
     .l2_way           (l2_way),
+    .l1_move          (l1_move),
+    .l1_stream        (l1_stream),
     .l3_stall         (l3_stall),
     .l3_go            (l3_go),
     .r3_issue         (r3_issue),
--- a/rtl/slice/iotlb_slice_tlb.sv
+++ b/rtl/slice/iotlb_slice_tlb.sv
@@ -24,6 +24,8 @@
   output logic [3:0]          l2_ways,
   output logic                l2_held,
   output logic [1:0]          l2_way,
+  output logic                l1_move,
+  output logic [STREAM_W-1:0] l1_stream,
 
   // Macro write of this cycle
   output logic [3:0]          port_ways,
@@ -371,6 +373,10 @@
 
   assign l2_hit = r2_hit & ~r2_force;
 
+  // Lookup moving into L2, for the faulted-stream wait in L3
+  assign l1_move   = r1_move;
+  assign l1_stream = r1_flit[F_STREAM_HI:F_STREAM_LO];
+
   // ==========================================================================
   // Clear after reset and invalidation sweeps
   // ==========================================================================
--- a/rtl/slice/iotlb_slice_tracker.sv
+++ b/rtl/slice/iotlb_slice_tracker.sv
@@ -18,6 +18,8 @@
   input  logic [3:0]                    l2_ways,
   input  logic                          l2_held,
   input  logic [1:0]                    l2_way,
+  input  logic                          l1_move,
+  input  logic [STREAM_W-1:0]           l1_stream,
   output logic                          l3_stall,
   output logic                          l3_go,
 
@@ -175,6 +177,11 @@
   logic                        inv_swept;
 
   logic                        full;
+  logic                        faulted_lookup;
+  logic                        base_stall;
+  logic                        hit_waits;
+  (* keep *) logic [STREAMS-1:0] faulted_held;
+  logic [STREAM_W-1:0]         lookup_stream;
   logic                        fault_change;
   logic [STREAM_W-1:0]         key_stream;
   logic [VPN_W-1:0]            key_vpn;
@@ -279,9 +286,35 @@
   // ==========================================================================
   // The stall comes only from registered flags. Full and low-slot flags lag
   // by a cycle, so one entry and one slot stay in reserve.
-  assign l3_stall  = full | slots_low | fault_change | c_inv | (r3_issue & ~r3_go);
-  assign l3_go     = l2_valid & ~l3_stall;
+  assign base_stall = full | slots_low | fault_change | c_inv | (r3_issue & ~r3_go);
+  assign l3_stall   = base_stall | faulted_lookup;
+  assign l3_go      = l2_valid & ~base_stall & ~hit_waits;
   assign issue     = ~any_match & l2_hit;
+
+  // A hit of a faulted stream waits in L3 until the stream's faulted flits
+  // have left, whatever entry it matches, because a merge behind another
+  // entry of the stream would leave with that entry's replay. Misses go on.
+  // The flag is the vector's next bit for the lookup that L2 will hold, so
+  // the wait comes from flip-flops alone. It is built from L1 and L2 apart,
+  // not from L2's next flit, so that synthesis keeps L2's registers as in
+  // the base. The flag holds L1 and the macros even for a miss.
+  // The vector is read as the stat_faulted register loads it, cleared in a
+  // reset, which the flag's own reset makes void: the base netlist holds
+  // that vector, so that the layout patch needs only the read. The read is
+  // kept apart (keep) so that synthesis does not fold it into the vector's
+  // own logic, and one read serves both stages through the stream's choice.
+  assign faulted_held  = reset ? '0 : faulted_next;
+  assign lookup_stream = l1_move ? l1_stream : l2_flit[F_STREAM_HI:F_STREAM_LO];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      faulted_lookup <= 1'b0;
+    end else begin
+      faulted_lookup <= faulted_held[lookup_stream] & (l1_move | (l2_valid & ~l3_go));
+    end
+  end
+
+  assign hit_waits = faulted_lookup & l2_hit;
   assign new_entry = l3_go & ~any_match & ~l2_hit;
   assign alloc     = l3_go & ~issue;
 
