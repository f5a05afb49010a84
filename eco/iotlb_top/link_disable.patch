# ============================================================================
# link_disable.patch : top ECO, link-disable register and hash fold
# ============================================================================

--- a/rtl/top/iotlb_core_regs.sv
+++ b/rtl/top/iotlb_core_regs.sv
@@ -36,6 +36,8 @@
   input  logic                               drain_pending,
   input  logic                               sweeping,
 
+  output logic [LINKS-1:0]                   link_disable,
+
   output logic [STREAMS-1:0]                 stream_enable,
   output logic [STREAMS-1:0][PPN_W-1:0]      stream_base,
 
@@ -58,6 +60,7 @@
   // ==========================================================================
   localparam logic [13:0] A_ID           = 14'h0000;
   localparam logic [13:0] A_STATUS       = 14'h0001;
+  localparam logic [13:0] A_LINK_DISABLE = 14'h0003;
   localparam logic [13:0] A_INV_CMD      = 14'h0004;
   localparam logic [13:0] A_FAULT_INFO   = 14'h0008;
   localparam logic [13:0] A_FAULT_VPN_LO = 14'h0009;
@@ -66,8 +69,6 @@
   localparam logic [13:0] A_ENTRY_CMD    = 14'h000c;
   localparam logic [31:0] ID_VALUE       = 32'h10B7_0001;
 
-  // LINK_DISABLE (word 0x003) is reserved and reads 0 in this revision.
-
   logic                               write_take;
 
   logic [PORTS-1:0]                   hit_event;
@@ -90,6 +91,9 @@
   logic                               inv_busy;
   logic                               entry_busy;
   logic                               bridge_idle;
+  logic                               link_write;
+  logic                               link_pair_off;
+  logic                               link_refused;
 
   // ==========================================================================
   // Slice status, registered at the boundary
@@ -176,6 +180,26 @@
   end
 
   // ==========================================================================
+  // Link disable
+  // ==========================================================================
+  // A value that turns off both links of a pair is refused and the applied
+  // value stays. Software writes the register only while the bridge is idle.
+  assign link_write    = write_take & (write_address == A_LINK_DISABLE);
+  assign link_pair_off = (write_data[0] & write_data[1]) | (write_data[2] & write_data[3]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      link_disable <= '0;
+      link_refused <= 1'b0;
+    end else if (link_write) begin
+      link_refused <= link_pair_off;
+      if (!link_pair_off) begin
+        link_disable <= write_data[3:0];
+      end
+    end
+  end
+
+  // ==========================================================================
   // Command engine
   // ==========================================================================
   iotlb_cmd_engine u_cmd_engine (
@@ -221,7 +245,8 @@
   always_comb begin
     read_data = '0;
     read_data = read_data | (ID_VALUE & {32{read_address == A_ID}});
-    read_data = read_data | ({20'd0, slice_idle, 3'd0, 1'b0, entry_busy, inv_busy, fault_not_empty, bridge_idle} & {32{read_address == A_STATUS}});
+    read_data = read_data | ({20'd0, slice_idle, 3'd0, link_refused, entry_busy, inv_busy, fault_not_empty, bridge_idle} & {32{read_address == A_STATUS}});
+    read_data = read_data | ({28'd0, link_disable} & {32{read_address == A_LINK_DISABLE}});
     read_data = read_data | ({inv_busy, 31'd0} & {32{read_address == A_INV_CMD}});
     read_data = read_data | ({17'd0, fault_write, fault_cause, fault_stream, fault_entry, fault_port, 1'b1} & {32{fault_not_empty && (read_address == A_FAULT_INFO)}});
     read_data = read_data | (fault_vpn[31:0] & {32{fault_not_empty && (read_address == A_FAULT_VPN_LO)}});
--- a/rtl/top/iotlb_link_hash.sv
+++ b/rtl/top/iotlb_link_hash.sv
@@ -4,6 +4,7 @@
 
 module iotlb_link_hash (
   input  logic [39:0] address,
+  input  logic [3:0]  link_disable,
   output logic [1:0]  link
 );
 
@@ -17,6 +18,7 @@
     end
   end
 
-  assign link = hashed;
+  // A disabled link's share goes to its pair (0 with 1, 2 with 3)
+  assign link = hashed ^ {1'b0, link_disable[hashed]};
 
 endmodule
--- a/rtl/top/iotlb_req_queue.sv
+++ b/rtl/top/iotlb_req_queue.sv
@@ -16,6 +16,7 @@
   output logic              in_ready,
 
   input  logic              drain_mark,
+  input  logic [3:0]         link_disable,
 
   output logic              head_valid,
   output logic [FLIT_W-1:0] head_flit,
@@ -46,8 +47,9 @@
   // Hash and header fields
   // ==========================================================================
   iotlb_link_hash u_hash (
-    .address (in_flit[39:0]),
-    .link    (incoming_link)
+    .address      (in_flit[39:0]),
+    .link_disable (link_disable),
+    .link         (incoming_link)
   );
 
   always_comb begin
--- a/rtl/top/iotlb_req_xbar.sv
+++ b/rtl/top/iotlb_req_xbar.sv
@@ -13,6 +13,7 @@
   input  logic [PORTS-1:0][FLIT_W-1:0]   in_flit,
   output logic [PORTS-1:0]               in_ready,
   input  logic [PORTS-1:0]               drain_mark,
+  input  logic [LINKS-1:0]               link_disable,
 
   output logic [LINKS-1:0]               tx_valid,
   output logic [LINKS-1:0][FLIT_W-1:0]   tx_flit,
@@ -53,6 +54,7 @@
       .in_flit     (in_flit[s]),
       .in_ready    (in_ready[s]),
       .drain_mark  (drain_mark[s]),
+      .link_disable (link_disable),
       .head_valid  (head_valid[s]),
       .head_flit   (head_flit[s]),
       .head_link   (head_link[s]),
--- a/rtl/top/iotlb_top.sv
+++ b/rtl/top/iotlb_top.sv
@@ -178,6 +178,7 @@
   logic [15:2]                        read_address;
   logic [31:0]                        core_read_data;
 
+  logic [LINKS-1:0]                   link_disable;
   logic [STREAMS-1:0]                 stream_enable;
   logic [STREAMS-1:0][PPN_W-1:0]      stream_base;
   logic                               walker_inv;
@@ -504,6 +505,7 @@
     .in_flit       (xb_req_flit),
     .in_ready      (xb_req_ready),
     .drain_mark    (drain_mark),
+    .link_disable  (link_disable),
     .tx_valid      (tx_valid),
     .tx_flit       (tx_flit),
     .tx_credit     (tx_credit),
@@ -621,6 +623,7 @@
     .drain_mark      (drain_mark),
     .drain_pending   (drain_pending),
     .sweeping        (sweeping),
+    .link_disable    (link_disable),
     .stream_enable   (stream_enable),
     .stream_base     (stream_base),
     .fault_pop       (fault_pop),
