diff -ru a/rtl/pbu.sv b/rtl/pbu.sv
--- a/rtl/pbu.sv	2026-12-22 05:13:49.111692793 +0000
+++ b/rtl/pbu.sv	2026-12-22 05:27:10.497081698 +0000
@@ -200,6 +200,7 @@
   logic [3:0] seq_state;
   logic       seq_drain_timed_out;
   logic       seq_aborts_dropped;
+  logic       seq_wait_link_down;
 
   // register bus
   logic        bus_valid;
@@ -408,6 +409,7 @@
     .seq_state           (seq_state),
     .seq_drain_timed_out (seq_drain_timed_out),
     .seq_aborts_dropped  (seq_aborts_dropped),
+    .seq_wait_link_down  (seq_wait_link_down),
     .port_quiesce        (port_quiesce),
     .port_bound          (port_bound),
     .port_host           (port_host),
@@ -510,6 +512,7 @@
     .seq_state              (seq_state),
     .seq_drain_timed_out    (seq_drain_timed_out),
     .seq_aborts_dropped     (seq_aborts_dropped),
+    .seq_wait_link_down     (seq_wait_link_down),
     .port_late              (port_late),
     .port_bound             (port_bound),
     .port_host              (port_host),
diff -ru a/rtl/pbu_rebind_seq.sv b/rtl/pbu_rebind_seq.sv
--- a/rtl/pbu_rebind_seq.sv	2026-12-22 05:13:49.112070888 +0000
+++ b/rtl/pbu_rebind_seq.sv	2026-12-22 05:27:10.496570060 +0000
@@ -29,6 +29,7 @@
   output logic [3:0]    seq_state,
   output logic          seq_drain_timed_out,
   output logic          seq_aborts_dropped,
+  output logic          seq_wait_link_down,
 
   // binding
   output logic [15:0]   port_quiesce,
@@ -418,6 +419,18 @@
     end
   end
 
+  // Record a late-completion wait ended by the link
+  // The flag is cleared by the reset synchroniser's output directly, without waiting for a clock edge.
+  always_ff @(posedge clk or negedge rst_sync_n) begin
+    if (!rst_sync_n) begin
+      seq_wait_link_down <= 1'b0;
+    end else if (start_sequence) begin
+      seq_wait_link_down <= 1'b0;
+    end else if ((state == LATE_WAIT) && port_late[seq_port] && !port_link_up[seq_port]) begin
+      seq_wait_link_down <= 1'b1;
+    end
+  end
+
   // late-completion wait
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
diff -ru a/rtl/pbu_regs.sv b/rtl/pbu_regs.sv
--- a/rtl/pbu_regs.sv	2026-12-22 05:13:49.112070888 +0000
+++ b/rtl/pbu_regs.sv	2026-12-22 05:27:10.496847089 +0000
@@ -41,6 +41,7 @@
   input  logic [3:0]    seq_state,
   input  logic          seq_drain_timed_out,
   input  logic          seq_aborts_dropped,
+  input  logic          seq_wait_link_down,
   input  logic [15:0]   port_late,
   input  logic [15:0]   port_bound,
   input  logic [31:0]   port_host,
@@ -152,7 +153,7 @@
   assign shadow_start = low_write & (word == WORD_SHADOW_CTRL) & ((bus_wdata == SHADOW_READ) | (bus_wdata == SHADOW_WRITE));
 
   // status word
-  assign status = {port_late, 4'd0, seq_state, 2'd0, seq_aborts_dropped, seq_drain_timed_out, result, seq_busy};
+  assign status = {port_late, 4'd0, seq_state, 1'b0, seq_wait_link_down, seq_aborts_dropped, seq_drain_timed_out, result, seq_busy};
 
   // read the first 128 bytes
   always_comb begin
