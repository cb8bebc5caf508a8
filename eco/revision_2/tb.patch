diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 22:23:08.418267126 +0000
+++ b/tb/README.rst	2026-12-22 23:00:59.067864964 +0000
@@ -270,6 +270,8 @@
 the test enable of one write-buffer slot's clock gate stuck    ``test=capture``, a new request's completion
 at 0                                                           forwarded although its macro row holds another
                                                                requester
+bank 6 taking a completion of any other bank in stage 1 for    ``test=contention``, the scan beside completions
+one of its own (revision 2, ``--seed 2``)                      of banks 4 to 7 in every cycle
 =============================================================  =================================================
 
 The stuck test enable was drawn on slot 4 of bank 2, and only ``test=capture`` raises ``scan_mode``. The run was
@@ -329,3 +331,101 @@
 line coverage over all runs                                   99.74 %, 1,159 of 1,162 lines
 branch coverage over all runs                                 99.60 %, 502 of 504 branches
 ============================================================  ==========================================
+
+
+Revision 2
+----------
+
+The testbench of revision 2 keeps every check above and follows the interface as section "Revisions" of the
+*Port-binding unit interface* gives revision 2. The model reads ``ID[31:24]`` as 8'h02 and Slot Capabilities as
+``{vb, 19'h40040}``, expects an MSI write only where Slot Control has Hot-Plug Interrupt Enable and one of the two
+event enables, and maps ``UNEXPECTED_SOURCE``. For that register the model keeps every value that it may hold, in
+lane order. A completion that may or may not be unexpected keeps both, and a clearing write may land before or
+after each completion that arrives while it crosses. Every read of the port states and counters reads
+``UNEXPECTED_SOURCE`` too, and a clear of the counters clears it.
+
+=====================  ==================================================================================
+Run                    Added for revision 2
+=====================  ==================================================================================
+``test=config``        Slot Capabilities of all 64 bridges before and after writes with every byte enable,
+                       and of a bound bridge
+``test=rebind``        moves and unbinds across bridges with HPIE alone, HPIE with one event enable and one
+                       event enable without HPIE, binds with interrupts disabled whose bridges get their
+                       enables later without a clear of the status bits and then see a move off and a move
+                       onto them, and enables written while a move drains
+``test=reset_core``    a read of ``UNEXPECTED_SOURCE`` that waits across ``rst_n`` while it holds a port, and
+                       a Slot Capabilities read and an unexpected completion offered from E1 beside the read
+                       of ``ID``
+``test=reset_apb``     the first access after ``presetn`` reads ``UNEXPECTED_SOURCE``, which ``presetn``
+                       leaves, and the first access after a second ``presetn`` clears it
+``test=errors``        clears with no event and any data, discards under rules 1, 4, 6 and 7 that leave it at
+                       0, each of rules 2, 3 and 5, later completions and a clear of ``UNEXPECTED`` that keep
+                       the first, two completions on consecutive edges for each order of the rules, clearing
+                       writes that meet a completion at their edge, and 0x12C and 0x12A as unmapped addresses
+``test=contention``    the scan of a timed-out port with an entry in every bank while banks 0 to 3, then 4 to
+                       7, take a completion in every cycle
+=====================  ==================================================================================
+
+These readings decide what the bench accepts.
+
+* The model reads the Slot Control enables when a command is accepted. The one run that writes them while a
+  sequence drains waits until the write has passed and then has the model read them again, since the event's
+  read-modify-write comes later.
+* The core edge where a clearing write lands does not show at the pins. It is the same for every transfer that
+  starts at one phase of ``pclk`` against ``clk``, with no rise of ``pclk`` within 40 ps of a rise of ``clk``, so
+  ``test=errors`` starts each clearing trial at such a phase and checks that every trial sees the rises of ``pclk``
+  at the same edges. A completion in every cycle, from ports that count the edges, shows which completion met the
+  clear. One completion an edge earlier must then be lost, and one at that edge must be kept, with the register
+  empty and with it holding another port. A unit whose clear also drops the completion of its own edge looks at
+  the pins like a correct one whose clear lands an edge later, so no run can tell the two apart.
+* The chapter "Pipeline" of the specification, section "Write buffer and forwarding", gives a full scan 128 idle
+  cycles of each bank. ``test=contention`` therefore requires every abort of the timed-out port within 1,000
+  cycles of its drain time-out while the completions of other banks go on. The unit takes 231.
+
+On the revision 1 unit every run of this bench fails. These are the checks that fail there.
+
+==================================================  ==============================================================
+Check                                               Failure on the revision 1 unit
+==================================================  ==============================================================
+``ID`` (every run, and after ``presetn``)           ``ID`` reads 8'h01 in [31:24]
+Slot Capabilities (``test=config`` and others)      the local completion carries ``{vb, 19'h00040}``, 108 times
+                                                    in ``test=config``
+MSI writes (``test=rebind``, ``test=config``)       MSI writes leave for bridges with HPIE and both event enables
+                                                    clear
+``UNEXPECTED_SOURCE`` (every run)                   reads and writes complete with ``pslverr`` high and read 0,
+                                                    also as the first access after ``presetn``
+==================================================  ==============================================================
+
+A copy of the revision 2 unit whose clear kept the completion of its own edge only while the register was empty
+failed ``test=errors``: the register read 8000000D after a clear one edge behind that completion.
+
+On the revision 2 unit every run passes in Verilator. The sign-off bench check measured 7.2 s of simulation for the
+twelve runs together, and the coverage and mutant checks gave these figures.
+
+=====================  ===========================
+Run                    Verilator CPU time, one run
+=====================  ===========================
+``test=workload``      0.4 s
+``test=config``        0.4 s
+``test=rebind``        1.1 s
+``test=timeout``       1.1 s
+``test=reset_core``    0.4 s
+``test=reset_apb``     0.3 s
+``test=errors``        0.8 s
+``test=contention``    0.8 s
+``test=backpressure``  0.5 s
+``test=random`` 1      0.5 s
+``test=random`` 2      0.6 s
+``test=capture``       0.3 s
+=====================  ===========================
+
+============================================================  ==========================================
+Check                                                         Result
+============================================================  ==========================================
+mutants, all modules                                          30 of 30 caught, 2 more proved equivalent
+mutants, control logic                                        20 of 20 caught, 2 more proved equivalent
+mutants of a second draw (``--seed 2``), all modules          30 of 30 caught, 2 more proved equivalent
+mutants of a second draw (``--seed 2``), control logic        20 of 20 caught
+line coverage over all runs                                   99.74 %, 1,173 of 1,176 lines
+branch coverage over all runs                                 99.61 %, 510 of 512 branches
+============================================================  ==========================================
diff -ruN a/tb/pbu_bench.sv b/tb/pbu_bench.sv
--- a/tb/pbu_bench.sv	2026-12-22 22:23:08.418376361 +0000
+++ b/tb/pbu_bench.sv	2026-12-22 22:49:16.741296360 +0000
@@ -131,6 +131,13 @@
     bit [15:0] random_ports;
     bit random_unroutable;
 
+    // clearing trials at one phase of pclk against clk
+    realtime clk_rise_time;
+    int clk_period_ps;
+    int trial_phase;
+    int trial_rises [6];
+    bit trial_rises_known;
+
     // messages ------------------------------------------------------------------
 
     function void fail(string text);
@@ -443,6 +450,8 @@
     // called by the top at every edge of clk and pclk
     function void clock_edge();
       edge_count++;
+      if (clk_rise_time > 0) clk_period_ps = int'(($realtime - clk_rise_time) * 1000.0);
+      clk_rise_time = $realtime;
     endfunction
 
     function void clock_fall();
@@ -839,6 +848,7 @@
       bit error;
       if (lane_register(address)) model.lane_write_begin(address, data);
       if (address >= REG_PORT_AGE && address < REG_PORT_AGE + 64) model.age_clear_begin((address - REG_PORT_AGE) / 4);
+      if (address == REG_UNEXPECTED_SOURCE) model.source_clear_begin();
       if (address == REG_SHADOW_CTRL && data == 2) model.shadow_write_begin();
       if (address == REG_SHADOW_CTRL && (data == 1 || data == 2)) fm_shadow_busy = 1;
       apb_transfer(1, address, data, unused, error);
@@ -878,6 +888,17 @@
       if (low >= 0 && (int'(data[15:0]) < low || int'(data[15:0]) > high)) begin
         fail($sformatf("register %h reads %0d, expected %0d to %0d", address, data[15:0], low, high));
       end
+      if (address == REG_UNEXPECTED_SOURCE && !model.source_accepts(data)) begin
+        fail($sformatf("UNEXPECTED_SOURCE reads %h, expected %s", data, model.source_text()));
+      end
+    endtask
+
+    // read UNEXPECTED_SOURCE, compare it with the model and return it
+    task source_read(output bit [31:0] data);
+      bit error;
+      apb_transfer(0, REG_UNEXPECTED_SOURCE, 0, data, error);
+      if (error) fail("pslverr on a read of UNEXPECTED_SOURCE");
+      if (!model.source_accepts(data)) fail($sformatf("UNEXPECTED_SOURCE reads %h, expected %s", data, model.source_text()));
     endtask
 
     // shadow words through the registers
@@ -1012,25 +1033,32 @@
       config_write(host, vb, 'h04, 32'h0000_0006);
     endtask
 
-    // read the status of every port and every counter
+    // read the status of every port, every counter and the source of the first unexpected completion
     task check_ports_and_counters();
       for (int p = 0; p < PORTS; p++) apb_check(REG_PORT_STATUS + 4 * p);
       for (int i = 0; i < COUNTERS; i++) apb_check(REG_COUNTER + 4 * i);
+      apb_check(REG_UNEXPECTED_SOURCE);
     endtask
 
     task check_ages();
       for (int p = 0; p < PORTS; p++) apb_check(REG_PORT_AGE + 4 * p);
     endtask
 
-    // a write clears the counter or age that it addresses and no other
+    // a write clears the counter, age or source register that it addresses and no other
     task check_single_clears();
       int ages [$];
-      note("a write clears only the counter or the age that it addresses");
+      note("a write clears only the counter, the age or UNEXPECTED_SOURCE that it addresses");
       for (int i = 0; i < COUNTERS; i++) apb_check(REG_COUNTER + 4 * i);
+      apb_check(REG_UNEXPECTED_SOURCE);
       apb_write(REG_COUNTER + 4 * CNT_LATE, 0);
       for (int i = 0; i < COUNTERS; i++) apb_check(REG_COUNTER + 4 * i);
       apb_write(REG_COUNTER + 4 * CNT_ABORT_SENT, 0);
       for (int i = 0; i < COUNTERS; i++) apb_check(REG_COUNTER + 4 * i);
+      apb_write(REG_COUNTER + 4 * CNT_UNEXPECTED, 0);
+      apb_check(REG_UNEXPECTED_SOURCE);
+      apb_write(REG_UNEXPECTED_SOURCE, 0);
+      for (int i = 0; i < COUNTERS; i++) apb_check(REG_COUNTER + 4 * i);
+      apb_check(REG_UNEXPECTED_SOURCE);
       for (int p = 0; p < PORTS; p++) if (model.age_high[p] > 0) ages.push_back(p);
       check_ages();
       for (int i = 0; i < 2 && i < ages.size(); i++) begin
@@ -1041,6 +1069,7 @@
 
     task clear_counters();
       for (int i = 0; i < COUNTERS; i++) apb_write(REG_COUNTER + 4 * i, 0);
+      apb_write(REG_UNEXPECTED_SOURCE, 0);
     endtask
 
     // resets --------------------------------------------------------------------------------
@@ -1121,7 +1150,7 @@
       begin
         bit [31:0] id;
         apb_read(REG_ID, id);
-        if (id[31:8] != 24'h01_10_04 || id[7:0] < 12 || id[7:0] > 20) fail($sformatf("ID reads %h", id));
+        if (id[31:8] != {ID_VERSION, 8'd16, 8'd4} || id[7:0] < 12 || id[7:0] > 20) fail($sformatf("ID reads %h", id));
         window_entries = int'(id[7:0]);
         model.window_entries = window_entries;
       end
@@ -1402,6 +1431,14 @@
       wait_requests();
       for (int w = 0; w < 4; w++) shadow_check(63, w);
 
+      // revision 2: Slot Capabilities sets No Command Completed Support, and writes leave it
+      note("slot capabilities of every bridge, before and after writes to them");
+      for (int b = 0; b < BRIDGES; b++) config_read(b / 16, b % 16, 'h54);
+      wait_requests();
+      for (int b = 0; b < BRIDGES; b += 3) config_write(b / 16, b % 16, 'h54, 32'hFFFF_FFFF, 4'(b));
+      for (int b = 0; b < BRIDGES; b += 3) config_read(b / 16, b % 16, 'h54);
+      wait_requests();
+
       // random writes with byte enables, then read back
       note("configuration writes with byte enables and masks");
       offsets = '{'h00, 'h04, 'h08, 'h0C, 'h10, 'h18, 'h1C, 'h20, 'h24, 'h28, 'h2C, 'h30, 'h34, 'h3C, 'h40, 'h50,
@@ -1558,6 +1595,7 @@
       apb_write(REG_VS_BUS + 8, 32'hFFFF_FF77);
       for (int h = 0; h < HOSTS; h++) config_read(h, 7, 'h00);
       config_read(2, 15, 'h54);
+      config_read(0, 3, 'h54);
       wait_requests();
       shadow_check(0 * 16 + 3, 0);
       shadow_check(0 * 16 + 3, 1);
@@ -1603,6 +1641,7 @@
 
     task test_rebind();
       int bound_count;
+      int msi_before;
       start_unit();
       program_registers();
       for (int h = 0; h < HOSTS; h++) begin
@@ -1798,6 +1837,83 @@
       wait_command();
       check_generated();
 
+      // revision 2: an event sends its MSI write only while Slot Control has HPIE and at least one event enable
+      note("MSI writes need Hot-Plug Interrupt Enable and one of the two event enables");
+      msi_before = msi_seen;
+      config_write(0, 4, 'h58, 32'h0000_0020);
+      config_write(1, 4, 'h58, 32'h0000_0020);
+      config_write(2, 4, 'h58, 32'h0000_0028);
+      config_write(3, 4, 'h58, 32'h0000_1020);
+      config_write(0, 5, 'h58, 32'h0000_0008);
+      config_write(1, 5, 'h58, 32'h0000_1000);
+      wait_requests();
+      bind_port(9, 0, 4);
+      bind_port(9, 1, 4);
+      if (msi_seen != msi_before) fail("an MSI write left for a bridge with HPIE set and both event enables clear");
+      bind_port(9, 2, 4);
+      bind_port(9, 3, 4);
+      command(OP_UNBIND, 9, 0, 0, RESULT_ACCEPTED);
+      wait_command();
+      check_generated();
+      if (msi_seen != msi_before + 4) begin
+        fail($sformatf("%0d MSI writes left for bridges with HPIE and one event enable, expected 4", msi_seen - msi_before));
+      end
+      bind_port(10, 0, 5);
+      bind_port(10, 1, 5);
+      command(OP_UNBIND, 10, 0, 0, RESULT_ACCEPTED);
+      wait_command();
+      check_generated();
+      if (msi_seen != msi_before + 4) fail("an MSI write left for a bridge with an event enable but HPIE clear");
+      for (int h = 0; h < HOSTS; h++) config_read(h, 4, 'h58);
+      config_read(0, 5, 'h58);
+      config_read(1, 5, 'h58);
+      wait_requests();
+
+      // An earlier event leaves the status bits set, and a later write sets the enables without clearing them.
+      // The next event on that bridge still sends its MSI write, and the enabling write sends none.
+      note("enables written after an event that left the status bits set, then moves off and onto the bridge");
+      program_bridge(2, 5, 0);
+      program_bridge(0, 6, 0);
+      wait_requests();
+      msi_before = msi_seen;
+      bind_port(11, 2, 5);
+      bind_port(10, 0, 6);
+      command(OP_UNBIND, 10, 0, 0, RESULT_ACCEPTED);
+      wait_command();
+      check_generated();
+      config_write(2, 5, 'h58, 32'h0000_1028);
+      config_write(0, 6, 'h58, 32'h0108_0028, 4'b0011);
+      config_read(2, 5, 'h58);
+      config_read(0, 6, 'h58);
+      wait_requests();
+      cycles(200);
+      if (msi_seen != msi_before) fail("an MSI write left for a configuration write or a bind with HPIE clear");
+      bind_port(11, 3, 5);
+      if (msi_seen != msi_before + 1) fail("the move off a bridge whose enables were set after its last event sent no MSI write");
+      bind_port(11, 0, 6);
+      if (msi_seen != msi_before + 2) fail("the move onto a bridge whose enables were set after its last event sent no MSI write");
+
+      // Slot Control written while the move drains reaches the event, which reads the word it writes
+      note("Slot Control enables written while a move drains, before its events");
+      silence(11);
+      host_read(0, 6, 8, 0);
+      wait_requests();
+      command(OP_BIND, 11, 1, 6, RESULT_ACCEPTED);
+      while (!vif.port_quiesce[11]) cycles(1);
+      config_write(1, 6, 'h58, 32'h0000_1020);
+      wait_requests();
+      cycles(20);
+      model.slot_control_before_events();
+      device_silent[11] = 0;
+      release_held(11, 0);
+      wait_command();
+      check_generated();
+      wait_lanes();
+      if (msi_seen != msi_before + 4) fail("the move whose new bridge got its enables during the drain sent no MSI write for it");
+      config_read(0, 6, 'h58);
+      config_read(1, 6, 'h58);
+      wait_requests();
+
       // DR-12 and R2-02: a full route table
       note("bind until the route table is full (DR-12), then move a port (R2-02)");
       bound_count = 0;
@@ -2397,12 +2513,14 @@
       check_ports_and_counters();
 
       // transfers that wait across a core reset, with addresses and data of all zeros and of many ones
+      // The read of ID comes with a read of Slot Capabilities and an unexpected completion offered from E1, and the
+      // read of UNEXPECTED_SOURCE finds that completion's port cleared by the next reset.
       note("APB transfers that wait across rst_n at addresses and data of all zeros and many ones");
       begin
-        int addresses [3];
-        bit [31:0] values [3];
-        addresses = '{REG_MSI_DATA + 24, REG_ID, REG_PORT_AGE + 60};
-        values = '{32'hFFFF_FFFF, 32'h0, 32'h0};
+        int addresses [4];
+        bit [31:0] values [4];
+        addresses = '{REG_MSI_DATA + 24, REG_ID, REG_UNEXPECTED_SOURCE, REG_PORT_AGE + 60};
+        values = '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0};
         foreach (addresses[i]) begin
           core_reset_assert(0.4);
           fork
@@ -2411,10 +2529,27 @@
               else apb_check(addresses[i]);
             end
             begin
-              cycles(150);
+              cycles(140);
+              if (addresses[i] == REG_ID) begin
+                int tag;
+                tag = take_tag(2);
+                req_offer.header = make_config_request(0, 0, 0, 7, 0, 'h54, 4'hF, requester_of(2), 8'(tag), 0, 0, 0);
+                req_offer.sideband = request_sideband(req_offer.header, 10'h2A5, 2);
+                req_offer_valid = 1;
+                cpl_offer.header = make_completion(1, 16'h8900, STATUS_SC, 4, 16'h0200, 8'h21, 0, 1, 0, 0, 0);
+                cpl_offer.sideband = completion_sideband(cpl_offer.header, 8'h5A, 9);
+                cpl_offer.race = 0;
+                cpl_offer.start = 0;
+                cpl_offer_valid = 1;
+              end
+              cycles(10);
               core_reset_release();
             end
           join
+          if (addresses[i] == REG_ID) begin
+            wait_lanes();
+            apb_check(REG_UNEXPECTED_SOURCE);
+          end
         end
         apb_check(REG_MSI_DATA + 24);
         apb_write(REG_MSI_DATA + 24, 32'h0);
@@ -2576,7 +2711,7 @@
         #(20.0);
         apb_reset_end();
         apb_first_access(0, REG_ID, 0, data);
-        if (data[31:8] != 24'h01_10_04) fail($sformatf("ID reads %h after presetn", data));
+        if (data[31:8] != {ID_VERSION, 8'd16, 8'd4}) fail($sformatf("ID reads %h after presetn", data));
         wait_command();
         check_generated();
         apb_check(REG_PORT_STATUS + 44);
@@ -2616,6 +2751,28 @@
       apb_check(REG_VS_BUS + 12);
       config_read(3, 12, 'h20);
       config_read(3, 12, 'h24);
+
+      // revision 2: UNEXPECTED_SOURCE lives in the clk domain, so presetn leaves it
+      note("the first accesses after presetn read UNEXPECTED_SOURCE and then clear it");
+      apb_write(REG_UNEXPECTED_SOURCE, 0);
+      offer_completion(make_completion(1, 16'h8E00, STATUS_SC, 4, 16'h0E00, 8'h11, 0, 1, 0, 0, 0), 14, 0, 0);
+      cpl_queue.push_front(cpl_queue.pop_back());
+      for (int waited = 0; waited < 2000 && !model.source_accepts({1'b1, 27'h0, 4'd14}); waited++) cycles(1);
+      cycles(20);
+      apb_reset_begin();
+      #(30.0);
+      apb_reset_end();
+      apb_first_access(0, REG_UNEXPECTED_SOURCE, 0, data);
+      if (data != {1'b1, 27'h0, 4'd14} || !model.source_accepts(data)) begin
+        fail($sformatf("UNEXPECTED_SOURCE reads %h after presetn, expected %h", data, {1'b1, 27'h0, 4'd14}));
+      end
+      apb_reset_begin();
+      #(30.0);
+      apb_reset_end();
+      model.source_clear_begin();
+      apb_first_access(1, REG_UNEXPECTED_SOURCE, 32'hFFFF_FFFF, data);
+      model.register_write(REG_UNEXPECTED_SOURCE, 32'hFFFF_FFFF);
+      apb_check(REG_UNEXPECTED_SOURCE);
       req_generator = GEN_OFF;
       wait_lanes();
       check_ports_and_counters();
@@ -2623,6 +2780,251 @@
 
     // errors -------------------------------------------------------------------------------------
 
+    // UNEXPECTED_SOURCE ---------------------------------------------------------------------------
+
+    // a header that is no completion, which rule 2 discards from any port
+    function bit [127:0] stray_header();
+      return memory_request(0, 0, 1, 0, 1, 0);
+    endfunction
+
+    // a completion for a tag that host has idle, which rule 3 discards from an unbound port and rule 5 from a
+    // port bound to that host
+    function bit [127:0] idle_tag_completion(int host);
+      int tag;
+      tag = take_tag(host);
+      release_tag(host, tag);
+      if (model.entry_valid[host * 256 + tag]) fail($sformatf("bench: tag %0d of host %0d has a valid entry", tag, host));
+      return make_completion(1, 16'h8F00, STATUS_SC, 4, 16'(random.next()), 8'(tag), 0, 1, 0, 0, random.next());
+    endfunction
+
+    // the value of UNEXPECTED_SOURCE that holds a port
+    function bit [31:0] source_of(int port);
+      return {1'b1, 27'h0, 4'(port)};
+    endfunction
+
+    // stop a directed case whose model expects other than the one value that the case was written for
+    function void source_expect(bit [31:0] value, string what);
+      if (model.source_values.size() != 1 || model.source_values[0] != value) begin
+        fail($sformatf("bench: for %s the model expects UNEXPECTED_SOURCE %s, the test %h", what, model.source_text(),
+                       value));
+      end
+    endfunction
+
+    // clear the register, then offer two completions for consecutive edges
+    task source_pair(bit [127:0] first, int first_port, bit [127:0] second, int second_port, string what);
+      int start;
+      apb_write(REG_UNEXPECTED_SOURCE, 0);
+      start = edge_count + 12;
+      offer_completion(first, first_port, 0, 0);
+      cpl_queue[cpl_queue.size() - 1].start = 32'(start);
+      offer_completion(second, second_port, 0, 0);
+      cpl_queue[cpl_queue.size() - 1].start = 32'(start + 1);
+      wait_lanes();
+      if (cpl_in_low[start % 256] || cpl_in_low[(start + 1) % 256]) begin
+        fail($sformatf("bench: cpl_in_ready was low at edge %0d or %0d, so %s did not meet on consecutive edges", start,
+                       start + 1, what));
+      end
+      source_expect(source_of(first_port), what);
+      apb_check(REG_UNEXPECTED_SOURCE);
+    endtask
+
+    task source_rules();
+      held_t old;
+      offer_t offer;
+      int tag;
+
+      // a clearing write with no event, whatever its data
+      note("UNEXPECTED_SOURCE reads 0 after a clearing write with no event");
+      offer_completion(stray_header(), 9, 0, 0);
+      wait_lanes();
+      apb_check(REG_UNEXPECTED_SOURCE);
+      apb_write(REG_UNEXPECTED_SOURCE, 32'h8000_0009);
+      source_expect(0, "a clear");
+      apb_check(REG_UNEXPECTED_SOURCE);
+      apb_write(REG_UNEXPECTED_SOURCE, 32'h0);
+      apb_check(REG_UNEXPECTED_SOURCE);
+
+      // discards under rules 1, 6 and 7 and forwarded completions are not taken
+      note("parity, requester and port discards and forwarded completions leave UNEXPECTED_SOURCE at 0");
+      offer_completion(idle_tag_completion(0), 12, 0, 0);
+      offer = cpl_queue.pop_back();
+      offer.sideband[14] ^= 1'b1;
+      cpl_queue.push_back(offer);
+      silence(3);
+      tag = take_tag(3);
+      offer_request(memory_request(3, 0, 0, tag, 8, 0), 3, 0);
+      wait_requests();
+      old = take_held(3, tag);
+      answer(3, old.request, old.entry, 0);
+      offer = cpl_queue.pop_back();
+      offer.header[63:48] = ~offer.header[63:48];
+      offer.sideband = completion_sideband(offer.header, offer.sideband[11:4], 3);
+      cpl_queue.push_back(offer);
+      answer(7, old.request, old.entry, 0);
+      answer(3, old.request, old.entry, 0);
+      wait_lanes();
+      device_silent[3] = 0;
+      source_expect(0, "discards of other rules");
+      apb_check(REG_UNEXPECTED_SOURCE);
+
+      // each of rules 2, 3 and 5 alone
+      note("UNEXPECTED_SOURCE takes a completion of each of rules 2, 3 and 5");
+      offer_completion(stray_header(), 15, 0, 0);
+      wait_lanes();
+      source_expect(source_of(15), "rule 2 from port 15");
+      apb_check(REG_UNEXPECTED_SOURCE);
+      apb_write(REG_UNEXPECTED_SOURCE, 0);
+      offer_completion(idle_tag_completion(2), 10, 0, 0);
+      wait_lanes();
+      source_expect(source_of(10), "rule 3 from port 10");
+      apb_check(REG_UNEXPECTED_SOURCE);
+      apb_write(REG_UNEXPECTED_SOURCE, 0);
+      offer_completion(idle_tag_completion(1), 5, 0, 0);
+      wait_lanes();
+      source_expect(source_of(5), "rule 5 from port 5");
+      apb_check(REG_UNEXPECTED_SOURCE);
+
+      // later ones keep the first, and a counter's clear leaves it
+      offer_completion(stray_header(), 0, 0, 0);
+      offer_completion(idle_tag_completion(3), 11, 0, 0);
+      wait_lanes();
+      apb_write(REG_COUNTER + 4 * CNT_UNEXPECTED, 0);
+      source_expect(source_of(5), "completions after the first");
+      apb_check(REG_UNEXPECTED_SOURCE);
+      apb_check(REG_COUNTER + 4 * CNT_UNEXPECTED);
+
+      // two from different ports on consecutive edges, for each order of the three rules
+      note("two unexpected completions from different ports on consecutive edges");
+      source_pair(idle_tag_completion(0), 12, stray_header(), 3, "rule 3 then rule 2");
+      source_pair(stray_header(), 3, idle_tag_completion(0), 12, "rule 2 then rule 3");
+      source_pair(idle_tag_completion(2), 6, idle_tag_completion(1), 15, "rule 5 then rule 3");
+      source_pair(idle_tag_completion(1), 15, idle_tag_completion(2), 6, "rule 3 then rule 5");
+      source_pair(stray_header(), 10, idle_tag_completion(1), 5, "rule 2 then rule 5");
+      source_pair(idle_tag_completion(1), 5, stray_header(), 10, "rule 5 then rule 2");
+      source_pair(idle_tag_completion(0), 9, idle_tag_completion(0), 14, "rule 3 twice");
+      source_pair(stray_header(), 1, stray_header(), 0, "rule 2 twice");
+    endtask
+
+    // The clear of a write lands at a core edge that the pins do not show. It lies at the same distance from the
+    // start of the transfer in every trial that starts at the same phase of pclk against clk, as long as no rise of
+    // pclk comes within a few tens of picoseconds of a rise of clk, so trials that differ only in their completions
+    // can be compared.
+    function bit phase_is_clear(int phase, int margin);
+      for (int j = 0; j < 6; j++) begin
+        int offset;
+        offset = (phase + 5000 + 10000 * j) % clk_period_ps;
+        if (offset < margin || offset > clk_period_ps - margin) return 0;
+      end
+      return 1;
+    endfunction
+
+    // wait for a fall of pclk at the trials' phase, the first clear one setting it
+    task align_trial(output int base);
+      int tries;
+      for (tries = 0; tries < 2000; tries++) begin
+        int phase;
+        @(negedge vif.pclk);
+        phase = int'(($realtime - clk_rise_time) * 1000.0);
+        if (trial_phase < 0 && phase_is_clear(phase, 80)) trial_phase = phase;
+        if (trial_phase >= 0 && phase >= trial_phase - 40 && phase <= trial_phase + 40) break;
+      end
+      if (tries >= 2000) fail("bench: pclk never fell at the phase of the clearing trials");
+      base = edge_count;
+    endtask
+
+    // Offer rule 2 headers from the listed ports at edges base + 1 on, a negative port leaving its edge empty, and
+    // clear UNEXPECTED_SOURCE with a transfer that starts at the next fall of pclk. The value read afterwards is
+    // returned.
+    task clear_trial(int ports [$], output bit [31:0] value);
+      int base;
+      int rises [6];
+      wait_lanes();
+      cycles(60);
+      align_trial(base);
+      foreach (ports[k]) begin
+        if (ports[k] < 0) continue;
+        offer_completion(stray_header(), ports[k], 0, 0);
+        cpl_queue[cpl_queue.size() - 1].start = 32'(base + 1 + k);
+      end
+      fork
+        apb_write(REG_UNEXPECTED_SOURCE, random.next());
+        for (int j = 0; j < 6; j++) begin
+          @(posedge vif.pclk);
+          rises[j] = edge_count - base;
+        end
+      join
+      wait_lanes();
+      if (edge_count - base > 250) fail("bench: a clearing trial ran too long to check its edges");
+      foreach (ports[k]) begin
+        if (ports[k] >= 0 && cpl_in_low[(base + 1 + k) % 256]) begin
+          fail($sformatf("bench: cpl_in_ready was low at edge %0d of a clearing trial", base + 1 + k));
+        end
+      end
+
+      // every trial must see the rises of pclk at the same edges of clk
+      if (!trial_rises_known) begin
+        trial_rises = rises;
+        trial_rises_known = 1;
+      end
+      for (int j = 0; j < 6; j++) begin
+        if (rises[j] != trial_rises[j]) begin
+          fail($sformatf("bench: rise %0d of pclk came %0d edges after the trial's start, %0d in the first trial", j,
+                         rises[j], trial_rises[j]));
+        end
+      end
+      source_read(value);
+    endtask
+
+    // A completion in every cycle while the write crosses meets the clear at one edge, and its port, which each
+    // trial reads back, tells which one. Single completions one edge before and at that one then show that the clear
+    // lands at its edge, so the completion that met the clear was taken although the register held another.
+    task source_same_cycle();
+      int stream [$];
+      bit [31:0] value;
+      int low_digit;
+      int met;
+      trial_phase = -1;
+      trial_rises_known = 0;
+      note("clearing writes to UNEXPECTED_SOURCE against a completion in every cycle");
+      for (int k = 0; k < 128; k++) stream.push_back(k % 16);
+      clear_trial(stream, value);
+      low_digit = int'(value[3:0]);
+      if (!value[31]) fail($sformatf("UNEXPECTED_SOURCE reads %h after a clear among completions in every cycle", value));
+      stream.delete();
+      for (int k = 0; k < 128; k++) stream.push_back(k / 16);
+      clear_trial(stream, value);
+      if (!value[31]) fail($sformatf("UNEXPECTED_SOURCE reads %h after a clear among completions in every cycle", value));
+      met = 16 * int'(value[3:0]) + low_digit;
+      note($sformatf("the clear met the completion offered at edge %0d of the trial", met + 1));
+      if (met < 8 || met > 120) begin
+        fail($sformatf("bench: the clear met completion %0d, too near the ends of the stream", met));
+        return;
+      end
+
+      // one completion one edge before the clear is lost, and one at the clear is taken
+      note("a single completion one edge before the clear, at the clear, and at the clear with the register held");
+      apb_write(REG_UNEXPECTED_SOURCE, 0);
+      stream.delete();
+      for (int k = 0; k < met - 1; k++) stream.push_back(-1);
+      stream.push_back(13);
+      clear_trial(stream, value);
+      if (value != 0) fail($sformatf("UNEXPECTED_SOURCE reads %h after a clear one edge behind its completion", value));
+      stream.push_back(13);
+      stream[met - 1] = -1;
+      clear_trial(stream, value);
+      if (value != source_of(13)) begin
+        fail($sformatf("UNEXPECTED_SOURCE reads %h after a clear at its completion's edge, expected %h", value,
+                       source_of(13)));
+      end
+      stream[0] = 9;
+      clear_trial(stream, value);
+      if (value != source_of(13)) begin
+        fail($sformatf("UNEXPECTED_SOURCE reads %h after a clear at a completion's edge while it held port 9, expected %h",
+                       value, source_of(13)));
+      end
+      apb_check(REG_COUNTER + 4 * CNT_UNEXPECTED);
+    endtask
+
     task test_errors();
       bit [127:0] header;
       bit [15:0] sideband;
@@ -2903,8 +3305,9 @@
       device_silent[5] = 0;
       check_ports_and_counters();
 
-      // a late completion after a drain time-out
+      // a late completion after a drain time-out, which UNEXPECTED_SOURCE does not take
       note("late completion after a drain time-out");
+      apb_write(REG_UNEXPECTED_SOURCE, 0);
       program_bridge(2, 5);
       wait_requests();
       apb_write(REG_DRAIN_TIMEOUT, 1);
@@ -2948,11 +3351,16 @@
       wait_lanes();
       check_ages();
 
+      // revision 2: UNEXPECTED_SOURCE
+      source_rules();
+      source_same_cycle();
+      check_ports_and_counters();
+
       // registers
       note("register access rules");
       begin
-        int unmapped [7];
-        unmapped = '{'h01C, 'h060, 'h07C, 'h128, 'h200, 'hFFC, 'h006};
+        int unmapped [8];
+        unmapped = '{'h01C, 'h060, 'h07C, 'h12C, 'h12A, 'h200, 'hFFC, 'h006};
         foreach (unmapped[i]) begin
           bit [31:0] data;
           apb_read(unmapped[i], data);
@@ -3243,6 +3651,79 @@
       end
       device_silent[10] = 0;
       check_ports_and_counters();
+
+      // A scan read waits only for completions of its own bank, so the scan of a bank that no completion reads
+      // runs while the other banks take a completion in every cycle.
+      note("scan of a timed-out port while completions of banks 0 to 3, then 4 to 7, arrive in every cycle");
+      program_bridge(1, 10);
+      wait_requests();
+      apb_write(REG_DRAIN_TIMEOUT, 2);
+      scan_beside_traffic(0, 1, 10);
+      scan_beside_traffic(4, 1, 2);
+      check_ports_and_counters();
+    endtask
+
+    // Port 9 holds one read in every bank when its drain times out. Ports 0, 2 and 3 hold 512-byte reads in four
+    // banks, whose 64-byte completions arrive interleaved in every cycle from before the scan until long after it.
+    // A full scan takes 128 idle cycles of each bank, so every abort of port 9 must leave well before they stop.
+    task scan_beside_traffic(int first_bank, int host, int vb);
+      int stream_hosts [3];
+      int ports [$];
+      int time_out;
+      int aborts_before;
+      int first;
+      stream_hosts = '{0, 2, 3};
+      silence(9);
+      for (int b = 0; b < 8; b++) begin
+        int tag;
+        tag = -1;
+        for (int k = 31; k >= 0 && tag < 0; k--) begin
+          if (take_this_tag(1, 8 * k + b)) tag = 8 * k + b;
+        end
+        offer_request(block_read(1, int'(model.current().port_vb[9]), tag, 8), 1, 0);
+      end
+      foreach (stream_hosts[h]) silence(stream_hosts[h]);
+      for (int i = 0; i < 150; i++) begin
+        int h;
+        int tag;
+        h = stream_hosts[i % 3];
+        tag = -1;
+        for (int k = 31; k >= 0 && tag < 0; k--) begin
+          if (take_this_tag(h, 8 * k + first_bank + i % 4)) tag = 8 * k + first_bank + i % 4;
+        end
+        if (tag < 0) fail($sformatf("bench: host %0d has no free tag in bank %0d", h, first_bank + i % 4));
+        else offer_request(block_read(h, 0, tag, 128), h, 0);
+      end
+      wait_requests();
+      quiesce_rise_edge[9] = -1;
+      command(OP_BIND, 9, host, vb, RESULT_ACCEPTED, 1);
+      while (quiesce_rise_edge[9] < 0) cycles(1);
+      time_out = core_e1 + 1025;
+      while (time_out <= quiesce_rise_edge[9] + 3) time_out += TICK_CYCLES;
+      time_out += TICK_CYCLES;
+      first = cpl_queue.size();
+      ports = '{0, 2, 3};
+      interleave_held(ports, 0);
+      if (first < cpl_queue.size()) cpl_queue[first].start = 32'(time_out - 40);
+      foreach (stream_hosts[h]) device_silent[stream_hosts[h]] = 0;
+      aborts_before = abort_seen;
+      while (abort_seen < aborts_before + 8 && edge_count < time_out + 1000) cycles(1);
+      note($sformatf("%0d aborts left by %0d cycles after the drain time-out", abort_seen - aborts_before,
+                     edge_count - time_out));
+      if (abort_seen < aborts_before + 8) begin
+        fail($sformatf("%0d of 8 aborts left within 1000 cycles of the drain time-out while banks %0d to %0d took completions",
+                       abort_seen - aborts_before, first_bank, first_bank + 3));
+      end
+      if (cpl_queue.size() == 0) fail("bench: the completions ran out before the aborts were counted");
+      wait_late(9);
+      wait_lanes();
+      command(OP_END_WAIT, 9, 0, 0, RESULT_ACCEPTED);
+      wait_command(1);
+      check_generated();
+      for (int i = held.size() - 1; i >= 0; i--) begin
+        if (int'(held[i].port) == 9) held.delete(i);
+      end
+      device_silent[9] = 0;
     endtask
 
     // back-pressure --------------------------------------------------------------------------------
diff -ruN a/tb/pbu_ref_model.sv b/tb/pbu_ref_model.sv
--- a/tb/pbu_ref_model.sv	2026-12-22 22:23:08.418479494 +0000
+++ b/tb/pbu_ref_model.sv	2026-12-22 22:49:11.643216024 +0000
@@ -41,6 +41,10 @@
   localparam int REG_PORT_STATUS = 'h080;
   localparam int REG_PORT_AGE = 'h0C0;
   localparam int REG_COUNTER = 'h100;
+  localparam int REG_UNEXPECTED_SOURCE = 'h128;
+
+  // revision in ID[31:24]
+  localparam bit [7:0] ID_VERSION = 8'h02;
 
   // command codes
   localparam int OP_BIND = 0;
@@ -67,10 +71,12 @@
   localparam bit [2:0] STATUS_UR = 3'b001;
   localparam bit [2:0] STATUS_CA = 3'b100;
 
-  // slot status bits in word 3
+  // slot status and control bits in word 3
   localparam int W3_PDC = 19;
   localparam int W3_DLLSC = 24;
   localparam int W3_HPIE = 5;
+  localparam int W3_PDCE = 3;
+  localparam int W3_DLLSCE = 12;
 
   typedef enum int {
     KIND_MRD32, KIND_MRD64, KIND_MWR32, KIND_MWR64, KIND_IORD, KIND_IOWR,
@@ -78,6 +84,8 @@
     KIND_CPL, KIND_CPLD, KIND_OTHER
   } tlp_kind_e;
 
+  typedef bit [31:0] word_queue_t [$];
+
   // header fields
   function automatic bit [31:0] dword_of(bit [127:0] header, int index);
     return header[127 - 32 * index -: 32];
@@ -395,7 +403,7 @@
           value = {16'h0000, w3[47:32]};
           value[29] = (port >= 0) ? link_up[port] : 1'b0;
         end
-        'h54: value = (32'(vb) << 19) | 32'h00000040;
+        'h54: value = (32'(vb) << 19) | 32'h00040040;
         'h58: begin
           value = w3[31:0];
           value[22] = (port >= 0) ? present[port] : 1'b0;
@@ -640,6 +648,9 @@
     bit age_clearing [PORTS];
     int age_clear_high [PORTS];
     int result_code;
+    bit [31:0] source_values [$];
+    bit source_clearing;
+    bit [31:0] source_cleared [$];
     bit drain_timed_out;
     bit aborts_dropped;
     int reset_edge;
@@ -720,6 +731,10 @@
         age_clearing[p] = 0;
       end
       result_code = 0;
+      source_values.delete();
+      source_values.push_back(0);
+      source_clearing = 0;
+      source_cleared.delete();
       drain_timed_out = 0;
       aborts_dropped = 0;
       seq_active = 0;
@@ -1210,6 +1225,14 @@
         item.add(completion_outcome(current(), header, sideband));
       end
       if (race == 1) item.add(completion_outcome(current(), header, sideband, 1));
+
+      // UNEXPECTED_SOURCE sees completions in lane order, and surely when every outcome is unexpected
+      begin
+        int unexpected;
+        unexpected = 0;
+        foreach (item.outcomes[i]) if (item.outcomes[i].counter == CNT_UNEXPECTED) unexpected++;
+        if (unexpected > 0) source_event(int'(sideband[3:0]), unexpected == item.outcomes.size());
+      end
       if (item.outcomes.size() == 1) begin
         if (item.outcomes[0].counter != NO_COUNTER) count(item.outcomes[0].counter, 1, 1);
         apply_completion(item.outcomes[0], accept_edge);
@@ -1305,6 +1328,49 @@
       end
     endfunction
 
+    // UNEXPECTED_SOURCE ------------------------------------------------------
+
+    // The model keeps every value that the register may hold. A completion that may have been unexpected keeps the
+    // value before it as well, and while a clearing write crosses, the values after a clear are kept apart.
+    function word_queue_t with_value(word_queue_t values, bit [31:0] value);
+      foreach (values[i]) if (values[i] == value) return values;
+      values.push_back(value);
+      return values;
+    endfunction
+
+    function word_queue_t source_step(word_queue_t values, int port, bit certain);
+      word_queue_t result;
+      foreach (values[i]) begin
+        result = with_value(result, values[i][31] ? values[i] : {1'b1, 27'h0, 4'(port)});
+        if (!certain) result = with_value(result, values[i]);
+      end
+      return result;
+    endfunction
+
+    // The clear may land before or after each completion that arrives while the write crosses.
+    function void source_event(int port, bit certain);
+      source_values = source_step(source_values, port, certain);
+      if (source_clearing) source_cleared = with_value(source_step(source_cleared, port, certain), 0);
+    endfunction
+
+    function void source_clear_begin();
+      source_clearing = 1;
+      source_cleared.delete();
+      source_cleared.push_back(0);
+    endfunction
+
+    function bit source_accepts(bit [31:0] value);
+      foreach (source_values[i]) if (source_values[i] == value) return 1;
+      return 0;
+    endfunction
+
+    function string source_text();
+      string text;
+      text = "";
+      foreach (source_values[i]) text = {text, (i > 0) ? " or " : "", $sformatf("%h", source_values[i])};
+      return text;
+    endfunction
+
     // a header of the completion lane left cpl_out
     function ref_outcome completion_egress(bit [127:0] header, bit [15:0] sideband);
       ref_item item;
@@ -1554,17 +1620,7 @@
       end
 
       // expect the MSI writes
-      if (seq_was_bound && state.word(seq_old_host * 16 + seq_old_vb, 3)[W3_HPIE]) begin
-        msi_expected_host.push_back(seq_old_host);
-        msi_expected_vb.push_back(seq_old_vb);
-        msi_expected_port.push_back(port);
-      end
-      if (op == OP_BIND && state.word(host * 16 + vb, 3)[W3_HPIE] &&
-          !(seq_was_bound && seq_old_host == host && seq_old_vb == vb)) begin
-        msi_expected_host.push_back(host);
-        msi_expected_vb.push_back(vb);
-        msi_expected_port.push_back(port);
-      end
+      expect_msi_writes(state);
 
       // an unbound port changes without a quiesce
       if (!seq_was_bound) begin
@@ -1581,6 +1637,36 @@
       return set_result(RESULT_ACCEPTED);
     endfunction
 
+    // An event sends an MSI write when its bridge's Slot Control has Hot-Plug Interrupt Enable and at least one
+    // of the two event enables.
+    static function bit interrupt_enabled(bit [63:0] w3);
+      return w3[W3_HPIE] && (w3[W3_PDCE] || w3[W3_DLLSCE]);
+    endfunction
+
+    // the MSI writes that the running sequence owes, from the Slot Control words of a state
+    function void expect_msi_writes(ref_state state);
+      if (seq_was_bound && interrupt_enabled(state.word(seq_old_host * 16 + seq_old_vb, 3))) begin
+        msi_expected_host.push_back(seq_old_host);
+        msi_expected_vb.push_back(seq_old_vb);
+        msi_expected_port.push_back(seq_port);
+      end
+      if (seq_op == OP_BIND && interrupt_enabled(state.word(seq_new_host * 16 + seq_new_vb, 3)) &&
+          !(seq_was_bound && seq_old_host == seq_new_host && seq_old_vb == seq_new_vb)) begin
+        msi_expected_host.push_back(seq_new_host);
+        msi_expected_vb.push_back(seq_new_vb);
+        msi_expected_port.push_back(seq_port);
+      end
+    endfunction
+
+    // Slot Control changed while the running sequence drains, before its events, so the enables are read again
+    // (earlier sequences must have sent their MSI writes)
+    function void slot_control_before_events();
+      msi_expected_host.delete();
+      msi_expected_vb.delete();
+      msi_expected_port.delete();
+      expect_msi_writes(current());
+    endfunction
+
     function int set_result(int code);
       result_code = code;
       return code;
@@ -1781,6 +1867,11 @@
         counter_low[(address - REG_COUNTER) / 4] = 0;
         counter_high[(address - REG_COUNTER) / 4] = 0;
       end
+      if (address == REG_UNEXPECTED_SOURCE) begin
+        if (!source_clearing) source_clear_begin();
+        source_values = source_cleared;
+        source_clearing = 0;
+      end
     endfunction
 
     // a clearing write to PORT_AGE has started
@@ -1826,6 +1917,7 @@
       if (address <= REG_BRIDGE_ID) return 1;
       if (address >= REG_MSI_ADDR && address <= REG_SHADOW_CTRL) return 1;
       if (address >= REG_PORT_STATUS && address < REG_COUNTER + 4 * COUNTERS) return 1;
+      if (address == REG_UNEXPECTED_SOURCE) return 1;
       return 0;
     endfunction
 
@@ -1839,7 +1931,7 @@
       mask = '1;
       low = -1;
       high = -1;
-      if (address == REG_ID) value = {8'h01, 8'd16, 8'd4, 8'(window_entries)};
+      if (address == REG_ID) value = {ID_VERSION, 8'd16, 8'd4, 8'(window_entries)};
       else if (address == REG_CMD) value = cmd_value & 32'h0000_F3F3;
       else if (address == REG_STATUS) begin
         value[0] = seq_active;
@@ -1903,6 +1995,11 @@
         low = counter_low[index];
         high = counter_high[index];
       end
+
+      // a register that may hold one of several values, which source_accepts checks
+      else if (address == REG_UNEXPECTED_SOURCE) begin
+        mask = 0;
+      end
     endfunction
 
     // compare a raw shadow word, ignoring the port of an unbound binding word
