diff -ru a/rtl/pbu.sv b/rtl/pbu.sv
--- a/rtl/pbu.sv	2026-12-22 22:11:46.857965379 +0000
+++ b/rtl/pbu.sv	2026-12-22 22:11:47.013062422 +0000
@@ -129,6 +129,7 @@
   logic cnt_unsupported;
   logic cnt_parity_req;
   logic cnt_unexpected;
+  logic [3:0] cnt_unexpected_port;
   logic cnt_requester_mismatch;
   logic cnt_port_mismatch;
   logic cnt_late;
@@ -361,6 +362,7 @@
     .ins_sb                 (ins_sb),
     .ins_take               (ins_take),
     .cnt_unexpected         (cnt_unexpected),
+    .cnt_unexpected_port    (cnt_unexpected_port),
     .cnt_requester_mismatch (cnt_requester_mismatch),
     .cnt_port_mismatch      (cnt_port_mismatch),
     .cnt_late               (cnt_late),
@@ -529,6 +531,7 @@
     .fm_resp_valid          (fm_resp_valid),
     .fm_resp_data           (fm_resp_data),
     .cnt_unexpected         (cnt_unexpected),
+    .cnt_unexpected_port    (cnt_unexpected_port),
     .cnt_requester_mismatch (cnt_requester_mismatch),
     .cnt_port_mismatch      (cnt_port_mismatch),
     .cnt_late               (cnt_late),
diff -ru a/rtl/pbu_cpl_lane.sv b/rtl/pbu_cpl_lane.sv
--- a/rtl/pbu_cpl_lane.sv	2026-12-22 22:11:46.858263246 +0000
+++ b/rtl/pbu_cpl_lane.sv	2026-12-22 22:11:47.012446739 +0000
@@ -32,6 +32,7 @@
 
   // counter pulses
   output logic         cnt_unexpected,
+  output logic [3:0]   cnt_unexpected_port,
   output logic         cnt_requester_mismatch,
   output logic         cnt_port_mismatch,
   output logic         cnt_late,
@@ -330,6 +331,11 @@
     end
   end
 
+  // source port beside the unexpected count
+  always_ff @(posedge clk) begin
+    cnt_unexpected_port <= source_port;
+  end
+
   // Take the age of a final completion one cycle later, from registered copies of the times
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
diff -ru a/rtl/pbu_rebind_seq.sv b/rtl/pbu_rebind_seq.sv
--- a/rtl/pbu_rebind_seq.sv	2026-12-22 22:11:46.858487737 +0000
+++ b/rtl/pbu_rebind_seq.sv	2026-12-22 22:11:47.011774420 +0000
@@ -95,6 +95,8 @@
   localparam logic [63:0] EVENT_BITS = 64'h0000_0000_0108_0000;
   localparam logic [63:0] BINDING_BITS = 64'h800F_0000_0000_0000;
   localparam int HPIE_BIT = 5;
+  localparam int PDCE_BIT = 3;
+  localparam int DLLSCE_BIT = 12;
 
   // sequence registers
   state_t                    state;
@@ -186,7 +188,8 @@
 
   // track the shadow operation
   assign op_done = seq_resp_valid & (op_waiting | (seq_op_valid & seq_op_ready));
-  assign event_hpie = seq_resp_data[HPIE_BIT];
+  // Send the MSI write only when the bridge enables an interrupt for one of the events that the step sets.
+  assign event_hpie = seq_resp_data[HPIE_BIT] & (seq_resp_data[PDCE_BIT] | seq_resp_data[DLLSCE_BIT]);
   assign event_done = (op_done & ~event_hpie) | msi_take;
 
   // name the steps that change the binding
diff -ru a/rtl/pbu_regs.sv b/rtl/pbu_regs.sv
--- a/rtl/pbu_regs.sv	2026-12-22 22:11:46.858548951 +0000
+++ b/rtl/pbu_regs.sv	2026-12-22 23:25:31.928327383 +0000
@@ -64,6 +64,7 @@
 
   // counter events
   input  logic          cnt_unexpected,
+  input  logic [3:0]    cnt_unexpected_port,
   input  logic          cnt_requester_mismatch,
   input  logic          cnt_port_mismatch,
   input  logic          cnt_late,
@@ -81,7 +82,7 @@
 );
 
   localparam int COUNTERS = 10;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
   // word offsets in the first 128 bytes
   localparam logic [4:0] WORD_ID = 5'd0;
@@ -96,6 +97,9 @@
   localparam logic [4:0] WORD_SHADOW_HI = 5'd22;
   localparam logic [4:0] WORD_SHADOW_CTRL = 5'd23;
 
+  // word offset in the counter region
+  localparam logic [4:0] WORD_UNEXPECTED_SOURCE = 5'd10;
+
   // SHADOW_CTRL codes
   localparam logic [31:0] SHADOW_READ = 32'd1;
   localparam logic [31:0] SHADOW_WRITE = 32'd2;
@@ -114,6 +118,8 @@
   logic [15:0] port_age [PORTS];
   logic [15:0] counter [COUNTERS];
   logic [9:0]  prescale;
+  logic        source_held;
+  logic [3:0]  source_port;
 
   // decode
   logic [4:0]  word;
@@ -135,6 +141,8 @@
   logic [31:0] status;
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
+  logic        source_clear;
+  logic        source_load;
   logic [15:0] age_current;
   logic        age_raise;
 
@@ -145,7 +153,7 @@
   assign region_low = aligned & (bus_addr[11:7] == 5'd0);
   assign region_port = aligned & (bus_addr[11:7] == 5'd1);
   assign region_counter = aligned & (bus_addr[11:7] == 5'd2);
-  assign counter_mapped = (word < 5'(COUNTERS));
+  assign counter_mapped = (word <= WORD_UNEXPECTED_SOURCE);
   assign mapped = (region_low & low_mapped) | region_port | (region_counter & counter_mapped);
   assign write_access = bus_valid & bus_write & mapped;
   assign low_write = write_access & region_low;
@@ -194,6 +202,9 @@
         counter_data = {16'd0, counter[i]};
       end
     end
+    if (word == WORD_UNEXPECTED_SOURCE) begin
+      counter_data = {source_held, 27'd0, source_port};
+    end
   end
 
   // choose the region
@@ -371,6 +382,30 @@
       end
     end
   end
+
+  // source port of the first unexpected completion
+  // The clear is decoded from the bus alone, because a write to this word is always mapped, and registered, so that
+  // it acts one edge after the write is decoded. No port shows that edge, since the write crosses from pclk. A
+  // completion counted at the edge where the clear acts is kept after it, as the counters do.
+  always_ff @(posedge clk) begin
+    source_clear <= bus_valid & bus_write & region_counter & (word == WORD_UNEXPECTED_SOURCE);
+  end
+
+  assign source_load = cnt_unexpected & (source_clear | ~source_held);
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      source_held <= 1'b0;
+      source_port <= 4'd0;
+    end else begin
+      source_held <= cnt_unexpected | (source_held & ~source_clear);
+      if (source_load) begin
+        source_port <= cnt_unexpected_port;
+      end else if (source_clear) begin
+        source_port <= 4'd0;
+      end
+    end
+  end
 
   // tick, one advance every 1,024 cycles
   always_ff @(posedge clk) begin
diff -ru a/rtl/pbu_req_lane.sv b/rtl/pbu_req_lane.sv
--- a/rtl/pbu_req_lane.sv	2026-12-22 22:11:46.858623801 +0000
+++ b/rtl/pbu_req_lane.sv	2026-12-22 22:11:47.010903089 +0000
@@ -444,7 +444,7 @@
                      | ({32{s1_dword.d0c}} & 32'h0001_0000)
                      | ({32{s1_dword.d34}} & 32'h0000_0040)
                      | ({32{s1_dword.d40}} & 32'h0162_0010)
-                     | ({32{s1_dword.d54}} & {9'd0, s1_word[5:2], 19'h00040});
+                     | ({32{s1_dword.d54}} & {9'd0, s1_word[5:2], 19'h40040});
 
   // form completer identity
   logic [7:0]  s1_bus;
