// Rebind sequencer

module pbu_rebind_seq
  import pbu_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 16
) (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          tick_lsb,

  // fabric manager command
  input  logic          cmd_valid,
  input  logic [1:0]    cmd_op,
  input  logic [3:0]    cmd_port,
  input  logic [1:0]    cmd_host,
  input  logic [3:0]    cmd_vb,
  output logic [2:0]    cmd_result,

  // settings
  input  logic [15:0]   drain_timeout,
  input  logic [15:0]   posted_timeout,
  input  logic [127:0]  msi_addr,
  input  logic [127:0]  msi_data,
  input  logic [31:0]   vs_bus,

  // status
  output logic          seq_busy,
  output logic [3:0]    seq_state,
  output logic          seq_drain_timed_out,
  output logic          seq_aborts_dropped,

  // binding
  output logic [15:0]   port_quiesce,
  output logic [15:0]   port_bound,
  output logic [31:0]   port_host,
  output logic [63:0]   port_vb,
  output logic [79:0]   port_entry,
  output logic [15:0]   port_late,
  output logic [63:0]   vb_bound,
  output logic [255:0]  vb_port,
  input  logic [15:0]   port_link_up,
  input  logic [15:0]   port_posted_empty,

  // route entry write
  output logic          rt_write_valid,
  output logic [4:0]    rt_write_index,
  output route_entry_t  rt_write_entry,

  // shadow operations through the request lane
  output logic          seq_op_valid,
  output logic          seq_op_write,
  output logic [5:0]    seq_op_vbg,
  output logic [1:0]    seq_op_word,
  output logic [63:0]   seq_op_data,
  output logic [63:0]   seq_op_mask,
  input  logic          seq_op_ready,
  input  logic          seq_resp_valid,
  input  logic [63:0]   seq_resp_data,
  input  logic [15:0]   req_port_pending,

  // tracker
  input  logic [175:0]  count,
  output logic          scan_start,
  output logic [3:0]    scan_port,
  output logic [15:0]   scan_completer_id,
  input  logic          scan_busy,

  // egress insertion
  output logic          msi_valid,
  output logic [127:0]  msi_hdr,
  output logic [15:0]   msi_sb,
  input  logic          msi_take,
  output logic          drop_aborts,
  input  logic          aborts_pending,
  input  logic          abort_waiting
);

  typedef enum logic [3:0] {
    IDLE       = 4'd0,
    QUIESCE    = 4'd1,
    DRAIN      = 4'd2,
    SCAN       = 4'd3,
    EVENT_OLD  = 4'd4,
    EVENT_NEW  = 4'd5,
    LOAD       = 4'd6,
    SWITCH     = 4'd7,
    REFRESH    = 4'd8,
    UNBIND_OLD = 4'd9,
    BIND_NEW   = 4'd10,
    LATE_WAIT  = 4'd11
  } state_t;

  // Slot Status bits PDC and DLLSC, and the binding field of word 3
  localparam logic [63:0] EVENT_BITS = 64'h0000_0000_0108_0000;
  localparam logic [63:0] BINDING_BITS = 64'h800F_0000_0000_0000;
  localparam int HPIE_BIT = 5;
  localparam int PDCE_BIT = 3;
  localparam int DLLSCE_BIT = 12;

  // sequence registers
  state_t                    state;
  logic [1:0]                step;
  logic [1:0]                settle;
  logic                      op_waiting;
  logic                      scan_seen;
  logic                      tick_low;
  logic [15:0]               wait_ticks;
  logic [3:0]                seq_port;
  logic                      seq_unbind;
  logic                      old_exists;
  logic [5:0]                old_vbg;
  logic [5:0]                new_vbg;
  logic [4:0]                entry_index;
  logic [WINDOW_ENTRIES-1:0] entry_used;

  // decisions of this cycle
  logic                      accept;
  logic                      start_sequence;
  logic                      end_wait;
  logic [5:0]                cmd_vbg;
  logic                      target_taken;
  logic                      entry_available;
  logic [4:0]                free_index;
  logic                      tick_step;
  logic                      wait_expired;
  logic                      count_zero;
  logic                      posted_clear;
  logic                      drain_done;
  logic                      op_done;
  logic                      event_hpie;
  logic                      event_done;
  logic                      leave_event_old;
  logic                      old_event_taken;
  logic                      new_event_taken;
  logic                      finish;
  logic                      drain_timed_out;
  logic                      posted_expired;
  logic                      old_differs;
  state_t                    state_after_event_old;
  logic [1:0]                msi_host;
  logic [3:0]                msi_vb;
  logic [15:0]               msi_requester;

  // check the command
  assign cmd_vbg = {cmd_host, cmd_vb};
  assign target_taken = vb_bound[cmd_vbg] & (vb_port[4*cmd_vbg +: 4] != cmd_port);
  assign entry_available = ~&entry_used;
  assign seq_busy = (state != IDLE);

  // check in result order
  // An end-wait is taken only in the late-wait step, after the scan and its aborts. Taken earlier, it lets a
  // completion through while the scan may still abort its entry with a byte count that the completion delivers.
  always_comb begin
    if (cmd_op == OP_END_WAIT) begin
      cmd_result = ((state == LATE_WAIT) & port_late[cmd_port]) ? RESULT_ACCEPTED : RESULT_WRONG_STATE;
    end else if (seq_busy) begin
      cmd_result = RESULT_BUSY;
    end else if (cmd_op == 2'd3) begin
      cmd_result = RESULT_BAD_OP;
    end else if (cmd_op == OP_UNBIND) begin
      cmd_result = port_bound[cmd_port] ? RESULT_ACCEPTED : RESULT_WRONG_STATE;
    end else if (target_taken) begin
      cmd_result = RESULT_BRIDGE_IN_USE;
    end else if (!port_bound[cmd_port] && !entry_available) begin
      cmd_result = RESULT_NO_ENTRY;
    end else begin
      cmd_result = RESULT_ACCEPTED;
    end
  end

  assign accept = cmd_valid & (cmd_result == RESULT_ACCEPTED);
  assign start_sequence = accept & (cmd_op != OP_END_WAIT);
  assign end_wait = accept & (cmd_op == OP_END_WAIT);

  // find the lowest free route entry
  always_comb begin
    free_index = '0;
    for (int e = WINDOW_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_used[e]) begin
        free_index = 5'(e);
      end
    end
  end

  // Count tick advances by the toggling of the tick's lowest bit.
  assign tick_step = tick_lsb ^ tick_low;
  assign wait_expired = (wait_ticks == 16'd0);
  assign count_zero = (count[COUNT_BITS*seq_port +: COUNT_BITS] == '0);

  // track the shadow operation
  assign op_done = seq_resp_valid & (op_waiting | (seq_op_valid & seq_op_ready));
  // Send the MSI write only when the bridge enables an interrupt for one of the events that the step sets.
  assign event_hpie = seq_resp_data[HPIE_BIT] & (seq_resp_data[PDCE_BIT] | seq_resp_data[DLLSCE_BIT]);
  assign event_done = (op_done & ~event_hpie) | msi_take;

  // name the steps that change the binding
  assign old_differs = old_exists & (old_vbg != new_vbg);
  assign drain_done = count_zero & posted_clear;
  assign drain_timed_out = (state == DRAIN) & ~drain_done & wait_expired;
  assign posted_expired = (state == SCAN) & abort_waiting & wait_expired;
  assign leave_event_old = (state == EVENT_OLD) & event_done;
  assign old_event_taken = (state == EVENT_OLD) & seq_op_valid & seq_op_ready;
  assign new_event_taken = (state == EVENT_NEW) & seq_op_valid & seq_op_ready;
  assign finish = op_done & (((state == UNBIND_OLD) & seq_unbind) | (state == BIND_NEW));

  // choose the step after the old bridge's events
  always_comb begin
    if (seq_unbind) begin
      state_after_event_old = SWITCH;
    end else if (old_vbg == new_vbg) begin
      state_after_event_old = LOAD;
    end else begin
      state_after_event_old = EVENT_NEW;
    end
  end

  // sequence state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      step <= 2'd0;
      settle <= 2'd0;
      seq_op_valid <= 1'b0;
      op_waiting <= 1'b0;
      msi_valid <= 1'b0;
      scan_start <= 1'b0;
      scan_seen <= 1'b0;
      drop_aborts <= 1'b0;
      seq_drain_timed_out <= 1'b0;
      seq_aborts_dropped <= 1'b0;
    end else begin
      scan_start <= 1'b0;

      // hand over the operation
      if (seq_op_valid & seq_op_ready) begin
        seq_op_valid <= 1'b0;
        op_waiting <= 1'b1;
      end
      if (op_done) begin
        op_waiting <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_sequence) begin
            seq_drain_timed_out <= 1'b0;
            seq_aborts_dropped <= 1'b0;
            if (port_bound[cmd_port]) begin
              state <= QUIESCE;
              settle <= 2'd2;
            end else begin
              state <= EVENT_NEW;
              seq_op_valid <= 1'b1;
            end
          end
        end

        // Wait two cycles before trusting the pending flags, so that a request decided just ahead of the quiesce is seen.
        QUIESCE: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (!req_port_pending[seq_port]) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_done) begin
            state <= EVENT_OLD;
            seq_op_valid <= 1'b1;
          end else if (wait_expired) begin
            state <= SCAN;
            scan_start <= 1'b1;
            scan_seen <= 1'b0;
            seq_drain_timed_out <= 1'b1;
          end
        end

        SCAN: begin
          scan_seen <= scan_seen | scan_busy;
          if (posted_expired) begin
            drop_aborts <= 1'b1;
            seq_aborts_dropped <= 1'b1;
          end
          if (scan_seen & ~scan_busy & ~aborts_pending) begin
            state <= LATE_WAIT;
          end
        end

        // Hold the events and the binding until the late-completion wait has ended, so that no late completion
        // reaches the new host.
        LATE_WAIT: begin
          if (!port_late[seq_port]) begin
            state <= EVENT_OLD;
            seq_op_valid <= 1'b1;
          end
        end

        EVENT_OLD: begin
          if (op_done & event_hpie) begin
            msi_valid <= 1'b1;
          end
          if (msi_take) begin
            msi_valid <= 1'b0;
          end
          if (event_done) begin
            state <= state_after_event_old;
            step <= 2'd0;
            seq_op_valid <= ~seq_unbind;
          end
        end

        EVENT_NEW: begin
          if (op_done & event_hpie) begin
            msi_valid <= 1'b1;
          end
          if (msi_take) begin
            msi_valid <= 1'b0;
          end
          if (event_done) begin
            state <= LOAD;
            step <= 2'd0;
            seq_op_valid <= 1'b1;
          end
        end

        LOAD: begin
          if (op_done) begin
            if (step == 2'd2) begin
              state <= SWITCH;
              step <= 2'd0;
            end else begin
              step <= step + 2'd1;
              seq_op_valid <= 1'b1;
            end
          end
        end

        // Write the route entry and the binding flops at one edge, ahead of every later shadow operation.
        SWITCH: begin
          state <= seq_unbind ? UNBIND_OLD : REFRESH;
          seq_op_valid <= 1'b1;
        end

        REFRESH: begin
          if (op_done) begin
            seq_op_valid <= 1'b1;
            if (step != 2'd2) begin
              step <= step + 2'd1;
            end else if (old_differs) begin
              state <= UNBIND_OLD;
            end else begin
              state <= BIND_NEW;
            end
          end
        end

        UNBIND_OLD: begin
          if (finish) begin
            state <= IDLE;
            drop_aborts <= 1'b0;
          end else if (op_done) begin
            state <= BIND_NEW;
            seq_op_valid <= 1'b1;
          end
        end

        BIND_NEW: begin
          if (finish) begin
            state <= IDLE;
            drop_aborts <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture the command
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      seq_port <= 4'd0;
      seq_unbind <= 1'b0;
      old_exists <= 1'b0;
      old_vbg <= 6'd0;
      new_vbg <= 6'd0;
      entry_index <= 5'd0;
    end else if (start_sequence) begin
      seq_port <= cmd_port;
      seq_unbind <= (cmd_op == OP_UNBIND);
      old_exists <= port_bound[cmd_port];
      old_vbg <= {port_host[2*cmd_port +: 2], port_vb[4*cmd_port +: 4]};
      new_vbg <= cmd_vbg;
      entry_index <= port_bound[cmd_port] ? port_entry[5*cmd_port +: 5] : free_index;
    end
  end

  // Sample the moved port's posted-drain flag, or its link being down
  // The drain needs it as well as a zero count, so the events and the new binding never come while the port still
  // reports posted writes.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      posted_clear <= 1'b0;
    end else begin
      posted_clear <= port_posted_empty[seq_port] | ~port_link_up[seq_port];
    end
  end

  // Time the drain from the end of the quiesce and the posted wait from each moment an abort starts to wait.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tick_low <= 1'b0;
      wait_ticks <= 16'd0;
    end else begin
      tick_low <= tick_lsb;
      if ((state == QUIESCE) || drain_timed_out || ((state == SCAN) && !abort_waiting)) begin
        wait_ticks <= (state == QUIESCE) ? drain_timeout : posted_timeout;
      end else if (tick_step && !wait_expired) begin
        wait_ticks <= wait_ticks - 16'd1;
      end
    end
  end

  // late-completion wait
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_late <= 16'd0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (drain_timed_out && (seq_port == 4'(p))) begin
          port_late[p] <= 1'b1;
        end else if (!port_link_up[p] || (end_wait && (cmd_port == 4'(p)))) begin
          port_late[p] <= 1'b0;
        end
      end
    end
  end

  // quiesce
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_quiesce <= 16'd0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (start_sequence && port_bound[p] && (cmd_port == 4'(p))) begin
          port_quiesce[p] <= 1'b1;
        end else if (finish && (seq_port == 4'(p))) begin
          port_quiesce[p] <= 1'b0;
        end
      end
    end
  end

  // binding of ports and route entries
  // Write each field through a loop of constant indices. A part-select at a variable offset here is read for the
  // mutant check as a shift by a negative amount, which Verilator evaluates unshifted.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_bound <= 16'd0;
      port_host <= 32'd0;
      port_vb <= 64'd0;
      port_entry <= 80'd0;
      entry_used <= '0;
    end else if (state == SWITCH) begin
      // bind or unbind the moved port
      for (int p = 0; p < PORTS; p++) begin
        if (seq_port == 4'(p)) begin
          port_bound[p] <= ~seq_unbind;
          if (!seq_unbind) begin
            port_host[2*p +: 2] <= new_vbg[5:4];
            port_vb[4*p +: 4] <= new_vbg[3:0];
            port_entry[5*p +: 5] <= entry_index;
          end
        end
      end

      // take or free its route entry
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        if (entry_index == 5'(e)) begin
          entry_used[e] <= ~seq_unbind;
        end
      end
    end
  end

  // Free the old bridge and bind the new one at the edge where the lane takes the bridge's event operation, so
  // that its live bits change with the event. Every read behind the operation in lane order samples them after
  // that edge and every read ahead of it before. The route entry and the port's binding still wait for SWITCH,
  // and while they wait the entry is quiesced or unowned, so the shadow writes that the earlier change steers
  // leave no trace in routing.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      vb_bound <= 64'd0;
      vb_port <= 256'd0;
    end else begin
      for (int v = 0; v < BRIDGES; v++) begin
        if (old_event_taken && (old_vbg == 6'(v)) && (seq_unbind || old_differs)) begin
          vb_bound[v] <= 1'b0;
        end
        if (new_event_taken && (new_vbg == 6'(v))) begin
          vb_bound[v] <= 1'b1;
          vb_port[4*v +: 4] <= seq_port;
        end
      end
    end
  end

  // Build the route entry from the new bridge's words 0 to 2 as they are read
  // The refresh writes that follow make the request lane reload these fields in order with host writes.
  always_ff @(posedge clk) begin
    if (leave_event_old && seq_unbind) begin
      rt_write_entry <= '0;
    end else if ((state == LOAD) && op_done) begin
      case (step)
        2'd0: begin
          rt_write_entry.mse <= seq_resp_data[1];
          rt_write_entry.secondary <= seq_resp_data[47:40];
          rt_write_entry.subordinate <= seq_resp_data[55:48];
        end
        2'd1: begin
          rt_write_entry.mem_base <= seq_resp_data[15:4];
          rt_write_entry.mem_limit <= seq_resp_data[31:20];
          rt_write_entry.pref_base[11:0] <= seq_resp_data[47:36];
          rt_write_entry.pref_limit[11:0] <= seq_resp_data[63:52];
        end
        default: begin
          rt_write_entry.pref_base[43:12] <= seq_resp_data[31:0];
          rt_write_entry.pref_limit[43:12] <= seq_resp_data[63:32];
          rt_write_entry.valid <= 1'b1;
          rt_write_entry.host <= new_vbg[5:4];
          rt_write_entry.port <= seq_port;
        end
      endcase
    end
  end

  // write the route entry
  assign rt_write_valid = (state == SWITCH);
  assign rt_write_index = entry_index;

  // shadow operation of the current step
  always_comb begin
    seq_op_write = 1'b1;
    seq_op_vbg = new_vbg;
    seq_op_word = 2'd3;
    seq_op_data = 64'd0;
    seq_op_mask = 64'd0;
    case (state)
      EVENT_OLD: begin
        seq_op_vbg = old_vbg;
        seq_op_data = EVENT_BITS;
        seq_op_mask = EVENT_BITS;
      end
      EVENT_NEW: begin
        seq_op_data = EVENT_BITS;
        seq_op_mask = EVENT_BITS;
      end
      LOAD: begin
        seq_op_write = 1'b0;
        seq_op_word = step;
      end
      REFRESH: begin
        seq_op_word = step;
      end
      UNBIND_OLD: begin
        seq_op_vbg = old_vbg;
        seq_op_mask = BINDING_BITS;
      end
      BIND_NEW: begin
        seq_op_data = {1'b1, 11'd0, seq_port, 48'd0};
        seq_op_mask = BINDING_BITS;
      end
      default: begin
        seq_op_write = 1'b1;
      end
    endcase
  end

  // MSI write to the host of the current bridge
  assign msi_host = (state == EVENT_OLD) ? old_vbg[5:4] : new_vbg[5:4];
  assign msi_vb = (state == EVENT_OLD) ? old_vbg[3:0] : new_vbg[3:0];
  assign msi_requester = {vs_bus[8*msi_host +: 8], 1'b0, msi_vb, 3'b000};
  assign msi_hdr = {32'h4000_0001, msi_requester, 8'h00, 8'h0F, msi_addr[32*msi_host + 2 +: 30], 2'b00, msi_data[32*msi_host +: 32]};
  assign msi_sb = {8'h00, CPL_KIND_MSI, seq_port, msi_host};

  // scan of the moved port
  assign scan_port = seq_port;
  assign scan_completer_id = {vs_bus[8*old_vbg[5:4] +: 8], 1'b0, old_vbg[3:0], 3'b000};

  assign seq_state = state;

endmodule
