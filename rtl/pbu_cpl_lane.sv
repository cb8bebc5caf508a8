// Completion lane

module pbu_cpl_lane
  import pbu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic [15:0]  tick,

  // completion ingress
  input  logic         cpl_in_valid,
  input  logic [127:0] cpl_in_hdr,
  input  logic [15:0]  cpl_in_sb,
  output logic         cpl_in_ready,

  // completion egress
  output logic         cpl_out_valid,
  output logic [127:0] cpl_out_hdr,
  output logic [15:0]  cpl_out_sb,
  input  logic         cpl_out_ready,

  // bindings
  input  logic [15:0]  port_bound,
  input  logic [31:0]  port_host,
  input  logic [15:0]  port_late,

  // generated headers
  input  logic         ins_valid,
  input  logic [127:0] ins_hdr,
  input  logic [15:0]  ins_sb,
  output logic         ins_take,

  // counter pulses
  output logic         cnt_unexpected,
  output logic [3:0]   cnt_unexpected_port,
  output logic         cnt_requester_mismatch,
  output logic         cnt_port_mismatch,
  output logic         cnt_late,
  output logic         cnt_parity_cpl,
  output logic         age_valid,
  output logic [3:0]   age_port,
  output logic [15:0]  age_value,

  // tracker
  input  logic         wb_space_ok,
  output logic         lookup_advance,
  output logic         lookup_go,
  output logic [1:0]   lookup_host,
  output logic [7:0]   lookup_tag,
  output logic [15:0]  lookup_requester,
  output logic [3:0]   lookup_port,
  output logic         lookup_writeback,
  output logic         lookup_clear,
  output logic [11:0]  lookup_byte_count,
  output logic [6:0]   lookup_lower_address,
  input  logic [11:0]  lookup_remaining,
  input  logic [15:0]  lookup_issue_time,
  input  logic         lookup_ok,
  input  logic         lookup_requester_match,
  input  logic         lookup_port_match
);

  // ingress
  logic         head_valid;
  logic [144:0] head_data;
  logic         accept_late;
  logic [127:0] head_hdr;
  logic [15:0]  head_sb;
  logic         head_late;
  logic         accept_allow;

  // stall and bubble
  logic         egress_full;
  logic         stall;
  logic         force_bubble;
  logic [3:0]   wait_count;
  logic         waiting;

  // stage 1
  logic         stage1_valid;
  logic [127:0] stage1_hdr;
  logic [15:0]  stage1_sb;
  logic [1:0]   stage1_host;
  logic         stage1_late;
  logic         parity_ok;
  logic         completion_type;
  logic         status_error;
  logic [12:0]  carried;
  logic [6:0]   next_lower_address;

  // stage 2
  logic         stage2_valid;
  logic [127:0] stage2_hdr;
  logic [11:0]  stage2_sb;
  logic [1:0]   stage2_host;
  logic         stage2_late;
  logic         stage2_parity_ok;
  logic         stage2_completion;
  logic         stage2_final_hint;
  logic [12:0]  stage2_carried;
  logic [6:0]   stage2_lower_address;

  // stage 3
  logic         stage3_valid;
  logic [127:0] stage3_hdr;
  logic [11:0]  stage3_sb;
  logic [1:0]   stage3_host;
  logic         stage3_late;
  logic         stage3_parity_ok;
  logic         stage3_completion;
  logic         stage3_final_hint;
  logic [12:0]  stage3_carried;
  logic [6:0]   stage3_lower_address;

  // decision
  logic [3:0]   source_port;
  logic         bound;
  logic         late;
  logic [12:0]  remaining;
  logic         final_completion;
  logic         checked;
  logic         forward;
  logic         lane_moves;
  logic [1:0]   kind;
  logic [15:0]  lane_sb;
  logic         push;
  logic [143:0] push_data;
  logic [143:0] egress_data;

  // age
  logic         age_pending;
  logic [3:0]   age_pending_port;
  logic [15:0]  age_issue;
  logic [15:0]  age_tick;

  // Sample the source port's late-completion wait at acceptance, so that a completion already in the lane when
  // the wait begins follows the other rules
  assign accept_late = port_late[cpl_in_sb[3:0]];

  // skid
  assign accept_allow = wb_space_ok & ~force_bubble;

  pbu_skid_buffer #(.WIDTH(145)) u_skid (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .in_valid     (cpl_in_valid),
    .in_data      ({accept_late, cpl_in_sb, cpl_in_hdr}),
    .in_ready     (cpl_in_ready),
    .accept_allow (accept_allow),
    .out_valid    (head_valid),
    .out_data     (head_data),
    .out_take     (lookup_go),
    .spare_valid  (),
    .spare_data   ()
  );

  assign head_hdr = head_data[127:0];
  assign head_sb = head_data[143:128];
  assign head_late = head_data[144];

  // The lane moves as a whole, held only by registered flags
  assign stall = egress_full | ~wb_space_ok;
  assign lookup_advance = ~stall;
  assign lookup_go = head_valid & ~stall & ~force_bubble;

  // Look up the host of the source port
  assign lookup_host = port_host[2*head_sb[3:0] +: 2];
  assign lookup_tag = head_hdr[47:40];

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (lookup_advance) begin
      stage1_valid <= lookup_go;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      stage1_hdr <= head_hdr;
      stage1_sb <= head_sb;
      stage1_host <= lookup_host;
    end
  end

  // Check even parity of each DW with its sideband bit
  assign parity_ok = ~(^{stage1_hdr[127:96], stage1_sb[15]}) & ~(^{stage1_hdr[95:64], stage1_sb[14]})
                     & ~(^{stage1_hdr[63:32], stage1_sb[13]}) & ~(^{stage1_hdr[31:0], stage1_sb[12]});

  // decode Cpl and CplD
  assign completion_type = (stage1_hdr[127:125] == 3'b000 | stage1_hdr[127:125] == 3'b010) & (stage1_hdr[124:120] == 5'b01010);
  assign status_error = stage1_hdr[79:77] != STATUS_SC;

  // Count the bytes carried, where a length of 0 means 1,024 DW
  assign carried = {stage1_hdr[105:96] == 10'd0, stage1_hdr[105:96], 2'b00} - {11'd0, stage1_hdr[33:32]};
  assign next_lower_address = stage1_hdr[38:32] + carried[6:0];

  // stage 2
  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      stage2_hdr <= stage1_hdr;
      stage2_sb <= stage1_sb[11:0];
      stage2_host <= stage1_host;
      stage2_carried <= carried;
      stage2_lower_address <= next_lower_address;
    end
  end

  // compare values for the banks
  assign lookup_requester = stage2_hdr[63:48];
  assign lookup_port = stage2_sb[3:0];

  // stage 3
  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      stage3_hdr <= stage2_hdr;
      stage3_sb <= stage2_sb;
      stage3_host <= stage2_host;
      stage3_carried <= stage2_carried;
      stage3_lower_address <= stage2_lower_address;
    end
  end

  // stage flags
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_late <= 1'b0;
      stage2_late <= 1'b0;
      stage2_parity_ok <= 1'b0;
      stage2_completion <= 1'b0;
      stage2_final_hint <= 1'b0;
      stage3_late <= 1'b0;
      stage3_parity_ok <= 1'b0;
      stage3_completion <= 1'b0;
      stage3_final_hint <= 1'b0;
    end else if (lookup_advance) begin
      stage1_late <= head_late;
      stage2_late <= stage1_late;
      stage2_parity_ok <= parity_ok;
      stage2_completion <= completion_type;
      stage2_final_hint <= status_error | ~stage1_hdr[126];
      stage3_late <= stage2_late;
      stage3_parity_ok <= stage2_parity_ok;
      stage3_completion <= stage2_completion;
      stage3_final_hint <= stage2_final_hint;
    end
  end

  // binding of the source port now, and its wait at acceptance
  assign source_port = stage3_sb[3:0];
  assign bound = port_bound[source_port];
  assign late = stage3_late;

  // Test for the last completion, where a remaining count of 0 means 4,096 bytes
  assign remaining = {lookup_remaining == 12'd0, lookup_remaining};
  assign final_completion = stage3_final_hint | (stage3_carried >= remaining);

  // outcomes in order
  assign checked = stage3_parity_ok & stage3_completion & bound & ~late & lookup_ok;
  assign forward = checked & lookup_requester_match & lookup_port_match;

  assign lookup_writeback = forward & ~final_completion;
  assign lookup_clear = forward & final_completion;
  assign lookup_byte_count = remaining[11:0] - stage3_carried[11:0];
  assign lookup_lower_address = stage3_lower_address;

  // egress header
  assign kind = forward ? CPL_KIND_FORWARD : CPL_KIND_DISCARD;
  assign lane_sb = {stage3_sb[11:4], kind, source_port, stage3_host};

  // Take a generated header only into a bubble of the lane
  assign lane_moves = stage3_valid & lookup_advance;
  assign ins_take = ~stage3_valid & lookup_advance & ins_valid;
  assign push = lane_moves | ins_take;
  assign push_data = stage3_valid ? {lane_sb, stage3_hdr} : {ins_sb, ins_hdr};

  // egress
  pbu_egress_buffer #(.WIDTH(144)) u_egress (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .push        (push),
    .push_data   (push_data),
    .full        (egress_full),
    .out_valid   (cpl_out_valid),
    .out_data    (egress_data),
    .out_ready   (cpl_out_ready),
    .spare_valid (),
    .spare_data  ()
  );

  assign cpl_out_hdr = egress_data[127:0];
  assign cpl_out_sb = egress_data[143:128];

  // Force a bubble after 16 waiting cycles, and hold it until the lane moves
  assign waiting = ins_valid & ~ins_take;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wait_count <= '0;
      force_bubble <= 1'b0;
    end else begin
      force_bubble <= (waiting & (wait_count == 4'd15)) | (force_bubble & stall);
      if (~waiting | (wait_count == 4'd15)) begin
        wait_count <= '0;
      end else begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cnt_parity_cpl <= 1'b0;
      cnt_unexpected <= 1'b0;
      cnt_late <= 1'b0;
      cnt_requester_mismatch <= 1'b0;
      cnt_port_mismatch <= 1'b0;
    end else begin
      cnt_parity_cpl <= lane_moves & ~stage3_parity_ok;
      cnt_unexpected <= lane_moves & stage3_parity_ok & (~stage3_completion | ~bound | (~late & ~lookup_ok));
      cnt_late <= lane_moves & stage3_parity_ok & stage3_completion & bound & late;
      cnt_requester_mismatch <= lane_moves & checked & ~lookup_requester_match;
      cnt_port_mismatch <= lane_moves & checked & lookup_requester_match & ~lookup_port_match;
    end
  end

  // source port beside the unexpected count
  always_ff @(posedge clk) begin
    cnt_unexpected_port <= source_port;
  end

  // Take the age of a final completion one cycle later, from registered copies of the times
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      age_pending <= 1'b0;
      age_valid <= 1'b0;
    end else begin
      age_pending <= lane_moves & lookup_clear;
      age_valid <= age_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_moves & lookup_clear) begin
      age_pending_port <= source_port;
      age_issue <= lookup_issue_time;
      age_tick <= tick;
    end
  end

  always_ff @(posedge clk) begin
    if (age_pending) begin
      age_port <= age_pending_port;
      age_value <= age_tick - age_issue;
    end
  end

endmodule
