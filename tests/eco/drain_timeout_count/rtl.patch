diff -ru a/rtl/pbu.sv b/rtl/pbu.sv
--- a/rtl/pbu.sv	2026-12-22 05:13:49.111692793 +0000
+++ b/rtl/pbu.sv	2026-12-22 05:27:04.913196868 +0000
@@ -200,6 +200,8 @@
   logic [3:0] seq_state;
   logic       seq_drain_timed_out;
   logic       seq_aborts_dropped;
+  logic [3:0] seq_timeout_count;
+  logic       timeout_count_clear;
 
   // register bus
   logic        bus_valid;
@@ -408,6 +410,8 @@
     .seq_state           (seq_state),
     .seq_drain_timed_out (seq_drain_timed_out),
     .seq_aborts_dropped  (seq_aborts_dropped),
+    .seq_timeout_count   (seq_timeout_count),
+    .timeout_count_clear (timeout_count_clear),
     .port_quiesce        (port_quiesce),
     .port_bound          (port_bound),
     .port_host           (port_host),
@@ -510,6 +514,8 @@
     .seq_state              (seq_state),
     .seq_drain_timed_out    (seq_drain_timed_out),
     .seq_aborts_dropped     (seq_aborts_dropped),
+    .seq_timeout_count      (seq_timeout_count),
+    .timeout_count_clear    (timeout_count_clear),
     .port_late              (port_late),
     .port_bound             (port_bound),
     .port_host              (port_host),
diff -ru a/rtl/pbu_rebind_seq.sv b/rtl/pbu_rebind_seq.sv
--- a/rtl/pbu_rebind_seq.sv	2026-12-22 05:13:49.112070888 +0000
+++ b/rtl/pbu_rebind_seq.sv	2026-12-22 05:27:04.912765139 +0000
@@ -29,6 +29,8 @@
   output logic [3:0]    seq_state,
   output logic          seq_drain_timed_out,
   output logic          seq_aborts_dropped,
+  output logic [3:0]    seq_timeout_count,
+  input  logic          timeout_count_clear,
 
   // binding
   output logic [15:0]   port_quiesce,
@@ -418,6 +420,18 @@
     end
   end
 
+  // Count drain time-outs up to 15
+  // A time-out in the cycle of a clearing write is counted after the clear, as the event counters do.
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      seq_timeout_count <= 4'd0;
+    end else if (timeout_count_clear) begin
+      seq_timeout_count <= {3'd0, drain_timed_out};
+    end else if (drain_timed_out && (seq_timeout_count != 4'd15)) begin
+      seq_timeout_count <= seq_timeout_count + 4'd1;
+    end
+  end
+
   // late-completion wait
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
diff -ru a/rtl/pbu_regs.sv b/rtl/pbu_regs.sv
--- a/rtl/pbu_regs.sv	2026-12-22 05:13:49.112070888 +0000
+++ b/rtl/pbu_regs.sv	2026-12-22 05:27:04.913001216 +0000
@@ -41,6 +41,8 @@
   input  logic [3:0]    seq_state,
   input  logic          seq_drain_timed_out,
   input  logic          seq_aborts_dropped,
+  input  logic [3:0]    seq_timeout_count,
+  output logic          timeout_count_clear,
   input  logic [15:0]   port_late,
   input  logic [15:0]   port_bound,
   input  logic [31:0]   port_host,
@@ -151,8 +153,9 @@
   assign low_write = write_access & region_low;
   assign shadow_start = low_write & (word == WORD_SHADOW_CTRL) & ((bus_wdata == SHADOW_READ) | (bus_wdata == SHADOW_WRITE));
 
-  // status word
-  assign status = {port_late, 4'd0, seq_state, 2'd0, seq_aborts_dropped, seq_drain_timed_out, result, seq_busy};
+  // status word and its clear
+  assign status = {port_late, seq_timeout_count, seq_state, 2'd0, seq_aborts_dropped, seq_drain_timed_out, result, seq_busy};
+  assign timeout_count_clear = low_write & (word == WORD_STATUS);
 
   // read the first 128 bytes
   always_comb begin
