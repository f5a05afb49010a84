# ============================================================================
# link_disable.patch : top ECO, link-disable register and hash fold
# ============================================================================

--- a/rtl/top/iotlb_core_regs.sv
+++ b/rtl/top/iotlb_core_regs.sv
@@ -7,6 +7,8 @@
 (
   input  logic                               clk,
   input  logic                               rst_n,
+  input  logic                               rst_pin_n,
+  input  logic                               ctl_rst_pin_n,
 
   input  logic                               ctl_phase,
   input  logic                               write_strobe,
@@ -36,6 +38,8 @@
   input  logic                               drain_pending,
   input  logic                               sweeping,
 
+  output logic [LINKS-1:0]                   link_disable,
+
   output logic [STREAMS-1:0]                 stream_enable,
   output logic [STREAMS-1:0][PPN_W-1:0]      stream_base,
 
@@ -50,7 +54,8 @@
 
   input  logic                               walker_idle,
   input  logic                               request_idle,
-  input  logic                               response_idle
+  input  logic                               response_idle,
+  input  logic                               links_drained
 );
 
   // ==========================================================================
@@ -58,6 +63,7 @@
   // ==========================================================================
   localparam logic [13:0] A_ID           = 14'h0000;
   localparam logic [13:0] A_STATUS       = 14'h0001;
+  localparam logic [13:0] A_LINK_DISABLE = 14'h0003;
   localparam logic [13:0] A_INV_CMD      = 14'h0004;
   localparam logic [13:0] A_FAULT_INFO   = 14'h0008;
   localparam logic [13:0] A_FAULT_VPN_LO = 14'h0009;
@@ -66,8 +72,6 @@
   localparam logic [13:0] A_ENTRY_CMD    = 14'h000c;
   localparam logic [31:0] ID_VALUE       = 32'h10B7_0001;
 
-  // LINK_DISABLE (word 0x003) is reserved and reads 0 in this revision.
-
   logic                               write_take;
 
   logic [PORTS-1:0]                   hit_event;
@@ -90,6 +94,13 @@
   logic                               inv_busy;
   logic                               entry_busy;
   logic                               bridge_idle;
+  logic                               link_write;
+  logic                               link_pair_off;
+  logic                               link_refused;
+  logic                               link_pending;
+  logic [1:0]                         reset_pins_meta;
+  logic [1:0]                         reset_pins;
+  logic                               links_home;
 
   // ==========================================================================
   // Slice status, registered at the boundary
@@ -176,6 +187,47 @@
   end
 
   // ==========================================================================
+  // Link disable
+  // ==========================================================================
+  // A value that turns off both links of a pair is refused and the applied
+  // value stays. Software writes the register only while the bridge is idle
+  // and every link has its credits back.
+  assign link_write    = write_take & (write_address == A_LINK_DISABLE);
+  assign link_pair_off = (write_data[0] & write_data[1]) | (write_data[2] & write_data[3]);
+
+  // The register is cleared on a clk edge at which both reset pins are
+  // asserted, so that either reset alone, taken to recover a failed link,
+  // keeps that link off. Each pin is sampled as data by a synchroniser of its
+  // own, and the clear follows two edges later.
+  always_ff @(posedge clk) begin
+    reset_pins_meta <= {rst_pin_n, ctl_rst_pin_n};
+    reset_pins      <= reset_pins_meta;
+  end
+
+  // A write is applied on the next edge from a flag that the core reset
+  // clears, so that the register sees that reset only through a flip-flop.
+  // Writes during a core reset have no effect, as for every core register.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      link_pending <= 1'b0;
+    end else begin
+      link_pending <= link_write;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_pins == 2'b00) begin
+      link_disable <= '0;
+      link_refused <= 1'b0;
+    end else if (link_pending) begin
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
@@ -209,8 +261,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bridge_idle <= 1'b0;
+      links_home  <= 1'b0;
     end else begin
       bridge_idle <= (slice_idle == '1) & walker_idle & request_idle & response_idle & !inv_busy & !entry_busy;
+      links_home  <= links_drained;
     end
   end
 
@@ -221,7 +275,8 @@
   always_comb begin
     read_data = '0;
     read_data = read_data | (ID_VALUE & {32{read_address == A_ID}});
-    read_data = read_data | ({20'd0, slice_idle, 3'd0, 1'b0, entry_busy, inv_busy, fault_not_empty, bridge_idle} & {32{read_address == A_STATUS}});
+    read_data = read_data | ({20'd0, slice_idle, 2'd0, links_home, link_refused, entry_busy, inv_busy, fault_not_empty, bridge_idle} & {32{read_address == A_STATUS}});
+    read_data = read_data | ({28'd0, link_disable} & {32{read_address == A_LINK_DISABLE}});
     read_data = read_data | ({inv_busy, 31'd0} & {32{read_address == A_INV_CMD}});
     read_data = read_data | ({17'd0, fault_write, fault_cause, fault_stream, fault_entry, fault_port, 1'b1} & {32{fault_not_empty && (read_address == A_FAULT_INFO)}});
     read_data = read_data | (fault_vpn[31:0] & {32{fault_not_empty && (read_address == A_FAULT_VPN_LO)}});
--- a/rtl/top/iotlb_link_hash.sv
+++ b/rtl/top/iotlb_link_hash.sv
@@ -4,10 +4,12 @@
 
 module iotlb_link_hash (
   input  logic [39:0] address,
+  input  logic [3:0]  link_disable,
   output logic [1:0]  link
 );
 
-  logic [1:0] hashed;
+  // Kept apart, so that the fold is logic behind the base's hash
+  (* keep *) logic [1:0] hashed;
 
   // Fold PA[39:8] two bits at a time
   always_comb begin
@@ -17,6 +19,15 @@
     end
   end
 
-  assign link = hashed;
+  // A disabled link's share goes to its pair (0 with 1, 2 with 3):
+  // link = hashed ^ {1'b0, link_disable[hashed]}. The hash's bits come
+  // late, hashed[1] the latest, so the choice by hashed[1] is written
+  // last, on values that hashed[0] and the register give. These are kept
+  // apart so that hashed[1] drives that choice alone.
+  (* keep *) logic fold_low;
+  (* keep *) logic fold_high;
+  assign fold_low  = hashed[0] ? ~link_disable[1] : link_disable[0];
+  assign fold_high = hashed[0] ? ~link_disable[3] : link_disable[2];
+  assign link      = {hashed[1], hashed[1] ? fold_high : fold_low};
 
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
@@ -13,13 +13,15 @@
   input  logic [PORTS-1:0][FLIT_W-1:0]   in_flit,
   output logic [PORTS-1:0]               in_ready,
   input  logic [PORTS-1:0]               drain_mark,
+  input  logic [LINKS-1:0]               link_disable,
 
   output logic [LINKS-1:0]               tx_valid,
   output logic [LINKS-1:0][FLIT_W-1:0]   tx_flit,
   input  logic [LINKS-1:0]               tx_credit,
 
   output logic                           drain_pending,
-  output logic                           idle
+  output logic                           idle,
+  output logic                           drained
 );
 
   logic [PORTS-1:0]                    head_valid;
@@ -34,6 +36,8 @@
   logic [LINKS-1:0][PORTS-1:0]         choice;
   logic [LINKS-1:0][PORTS-1:0]         grant;
   logic [LINKS-1:0][LINK_CREDIT_W-1:0] credits;
+  logic [LINKS-1:0][LINK_CREDIT_W-1:0] credit_peak;
+  logic [LINKS-1:0]                    credits_home;
   logic [LINKS-1:0]                    can_send;
   logic [LINKS-1:0]                    send;
   logic [LINKS-1:0]                    tx_mark;
@@ -53,6 +57,7 @@
       .in_flit     (in_flit[s]),
       .in_ready    (in_ready[s]),
       .drain_mark  (drain_mark[s]),
+      .link_disable (link_disable),
       .head_valid  (head_valid[s]),
       .head_flit   (head_flit[s]),
       .head_link   (head_link[s]),
@@ -132,6 +137,32 @@
   assign idle          = (occupied == '0) & (tx_valid == '0);
 
   // ==========================================================================
+  // Credits returned
+  // ==========================================================================
+  // Each counter's highest value since the core reset is the link layer's
+  // depth, because no flit is sent before the TLB clear ends. A link whose
+  // counter is back at that mark holds no flit of the bridge.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_peak <= '0;
+    end else begin
+      for (int j = 0; j < LINKS; j++) begin
+        if (credits[j] > credit_peak[j]) begin
+          credit_peak[j] <= credits[j];
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int j = 0; j < LINKS; j++) begin
+      credits_home[j] = credits[j] == credit_peak[j];
+    end
+  end
+
+  assign drained = credits_home == '1;
+
+  // ==========================================================================
   // Checks
   // ==========================================================================
   logic checks_armed;
--- a/rtl/top/iotlb_top.sv
+++ b/rtl/top/iotlb_top.sv
@@ -179,6 +179,8 @@
   logic [15:2]                        read_address;
   logic [31:0]                        core_read_data;
 
+  logic [LINKS-1:0]                   link_disable;
+  logic                               links_drained;
   logic [STREAMS-1:0]                 stream_enable;
   logic [STREAMS-1:0][PPN_W-1:0]      stream_base;
   logic                               walker_inv;
@@ -515,6 +517,8 @@
     .in_flit       (xb_req_flit),
     .in_ready      (xb_req_ready),
     .drain_mark    (drain_mark),
+    .link_disable  (link_disable),
+    .drained       (links_drained),
     .tx_valid      (tx_valid),
     .tx_flit       (tx_flit),
     .tx_credit     (tx_credit),
@@ -609,6 +613,8 @@
   iotlb_core_regs u_core_regs (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .rst_pin_n       (rst_n),
+    .ctl_rst_pin_n   (ctl_rst_n),
     .ctl_phase       (ctl_phase),
     .write_strobe    (write_strobe),
     .write_address   (write_address),
@@ -632,6 +638,7 @@
     .drain_mark      (drain_mark),
     .drain_pending   (drain_pending),
     .sweeping        (sweeping),
+    .link_disable    (link_disable),
     .stream_enable   (stream_enable),
     .stream_base     (stream_base),
     .fault_pop       (fault_pop),
@@ -644,7 +651,8 @@
     .fault_write     (head_write),
     .walker_idle     (walker_idle),
     .request_idle    (request_idle),
-    .response_idle   (response_idle)
+    .response_idle   (response_idle),
+    .links_drained   (links_drained)
   );
 
   // ==========================================================================
