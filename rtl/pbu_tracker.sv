// Transaction tracker

module pbu_tracker
  import pbu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_mode,

  // allocation from the request lane
  input  logic          req_alloc_valid,
  input  logic [1:0]    req_alloc_host,
  input  logic [7:0]    req_alloc_tag,
  input  logic [63:0]   req_alloc_entry,
  output logic          wb_space_ok,

  // completion lookup
  input  logic          lookup_advance,
  input  logic          lookup_go,
  input  logic [1:0]    lookup_host,
  input  logic [7:0]    lookup_tag,
  input  logic [15:0]   lookup_requester,
  input  logic [3:0]    lookup_port,
  input  logic          lookup_writeback,
  input  logic          lookup_clear,
  input  logic [11:0]   lookup_byte_count,
  input  logic [6:0]    lookup_lower_address,
  output logic [11:0]   lookup_remaining,
  output logic [15:0]   lookup_issue_time,
  output logic          lookup_ok,
  output logic          lookup_requester_match,
  output logic          lookup_port_match,

  // status
  output logic          cnt_tag_reuse,
  output logic [175:0]  count,

  // scan
  input  logic          scan_start,
  input  logic [3:0]    scan_port,
  input  logic [15:0]   scan_completer_id,
  output logic          scan_busy,

  // abort slots
  input  logic [7:0]    slot_free,
  output logic [7:0]    slot_reserve,
  output logic [7:0]    slot_write,
  output logic [1023:0] slot_hdr,
  output logic [127:0]  slot_sb,
  output logic [7:0]    slot_unreserve
);

  // valid bits
  logic [1023:0] valid;
  logic [9:0]    alloc_index;
  logic          completion_clear;
  logic          alloc_valid;
  logic [9:0]    alloc_held_index;
  logic [63:0]   alloc_entry;
  logic          alloc_reused;

  // completion stages
  logic [9:0]  lookup_index;
  logic        lookup_ahead_hit;
  logic        stage1_valid;
  logic [9:0]  stage1_index;
  logic        stage1_read;
  logic        stage2_valid;
  logic [9:0]  stage2_index;
  logic        stage2_mirror;
  logic        stage3_valid;
  logic [9:0]  stage3_index;
  logic        stage3_mirror;
  logic        stage3_stale;
  logic [63:0] stage3_entry;
  logic        stage3_requester_match;
  logic        stage3_port_match;
  logic [63:0] stage3_result;
  logic        stage3_forward;
  logic        stage2_from_stage3;
  logic        stage2_held;
  logic        stage2_held_stale;
  logic [63:0] stage2_held_entry;
  logic        stage2_held_requester_match;
  logic        stage2_held_port_match;

  // entry events on each stage
  logic        stage1_set;
  logic        stage1_clear;
  logic        stage2_set;
  logic        stage2_clear;
  logic        stage3_set;
  logic        stage3_clear;

  // bank results
  logic [63:0] bank_entry [BANKS];
  logic [7:0]  bank_requester_match;
  logic [7:0]  bank_port_match;
  logic [7:0]  bank_pressure;
  logic [7:0]  bank_scan_clear;
  logic [7:0]  bank_scan_last;
  logic [55:0] bank_scan_clear_row;
  logic [7:0]  bank_scan_done;
  logic [7:0]  stage2_bank;
  logic [63:0] selected_entry;
  logic        selected_requester_match;
  logic        selected_port_match;

  // scan control
  logic        scan_begin;
  logic        scan_finish;
  logic [3:0]  scan_port_held;
  logic [15:0] scan_completer_held;

  // lookup index
  assign lookup_index = {lookup_host, lookup_tag};
  assign lookup_ahead_hit = stage1_valid & (stage1_index == lookup_index);
  assign alloc_index = {req_alloc_host, req_alloc_tag};

  // Register the allocation, which the request lane decides late in its cycle, and apply it one edge later
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= req_alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_alloc_valid) begin
      alloc_held_index <= alloc_index;
      alloc_entry <= req_alloc_entry;
    end
  end

  // The completion in stage 3 clears its valid bit only at an edge where the lane moves.
  assign completion_clear = stage3_valid & lookup_advance & lookup_clear;

  // valid array
  pbu_valid_array u_valid (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_mode           (scan_mode),
    .set_valid           (alloc_valid),
    .set_index           (alloc_held_index),
    .clear_valid         (completion_clear),
    .clear_possible      (stage3_valid & lookup_advance),
    .clear_index         (stage3_index),
    .scan_clear          (bank_scan_clear),
    .scan_clear_possible (bank_scan_last),
    .scan_clear_row      (bank_scan_clear_row),
    .valid               (valid)
  );

  // Compare each stage's entry with the allocation and the clears of this edge
  assign stage1_set = alloc_valid & (alloc_held_index == stage1_index);
  assign stage2_set = alloc_valid & (alloc_held_index == stage2_index);
  assign stage3_set = alloc_valid & (alloc_held_index == stage3_index);
  assign stage1_clear = (completion_clear & (stage3_index == stage1_index))
                        | (bank_scan_clear[stage1_index[2:0]] & (bank_scan_clear_row[7*stage1_index[2:0] +: 7] == stage1_index[9:3]));
  assign stage2_clear = (completion_clear & (stage3_index == stage2_index))
                        | (bank_scan_clear[stage2_index[2:0]] & (bank_scan_clear_row[7*stage2_index[2:0] +: 7] == stage2_index[9:3]));
  assign stage3_clear = bank_scan_clear[stage3_index[2:0]] & (bank_scan_clear_row[7*stage3_index[2:0] +: 7] == stage3_index[9:3]);

  // Read the valid bit in stage 1, where the cycle has room for the wide select
  assign stage1_read = valid[stage1_index];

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

  // stage indices
  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      stage1_index <= lookup_index;
      stage2_index <= stage1_index;
      stage3_index <= stage2_index;
    end
  end

  // Mirror the valid bit from stage 1 on. An allocation after the read cycle marks the entry as replaced.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage2_mirror <= 1'b0;
      stage3_mirror <= 1'b0;
      stage3_stale <= 1'b0;
    end else if (lookup_advance) begin
      stage2_mirror <= stage1_set | (stage1_read & ~stage1_clear);
      stage3_mirror <= stage2_set | (stage2_mirror & ~stage2_clear);
      stage3_stale <= stage2_set | (stage2_held & stage2_held_stale);
    end else begin
      stage2_mirror <= stage2_set | (stage2_mirror & ~stage2_clear);
      stage3_mirror <= stage3_set | (stage3_mirror & ~stage3_clear);
      stage3_stale <= stage3_stale | stage3_set;
    end
  end

  // Give stage 3's entry as it stands after this edge: written back, or unchanged
  always_comb begin
    stage3_result = stage3_entry;
    if (lookup_writeback) begin
      stage3_result[43:32] = lookup_byte_count;
      stage3_result[31:25] = lookup_lower_address;
    end
  end

  // Forward from stage 3 when it holds the same entry and no allocation has replaced it
  assign stage2_from_stage3 = stage3_valid & (stage3_index == stage2_index) & ~stage3_stale;
  assign stage3_forward = stage3_valid & lookup_advance & ~stage3_stale;

  // eight-way select
  always_comb begin
    stage2_bank = '0;
    stage2_bank[stage2_index[2:0]] = 1'b1;
  end

  always_comb begin
    selected_entry = '0;
    selected_requester_match = 1'b0;
    selected_port_match = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      selected_entry = selected_entry | ({64{stage2_bank[b]}} & bank_entry[b]);
      selected_requester_match = selected_requester_match | (stage2_bank[b] & bank_requester_match[b]);
      selected_port_match = selected_port_match | (stage2_bank[b] & bank_port_match[b]);
    end
  end

  // A stall can hold stage 2 past the edge at which the next read in its bank replaces the macro's output. Keep
  // the read cycle's result from the first held edge, and count a later allocation as a change.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage2_held <= 1'b0;
    end else begin
      stage2_held <= ~lookup_advance & stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~lookup_advance & ~stage2_held) begin
      stage2_held_entry <= selected_entry;
      stage2_held_requester_match <= selected_requester_match;
      stage2_held_port_match <= selected_port_match;
    end
  end

  // mark the held entry as replaced
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage2_held_stale <= 1'b0;
    end else if (~lookup_advance & ~stage2_held) begin
      stage2_held_stale <= stage2_set;
    end else begin
      stage2_held_stale <= stage2_held_stale | stage2_set;
    end
  end

  // stage 3 entry
  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      if (stage2_from_stage3) begin
        stage3_entry <= stage3_result;
        stage3_requester_match <= stage3_result[63:48] == lookup_requester;
        stage3_port_match <= stage3_result[47:44] == lookup_port;
      end else if (stage2_held) begin
        stage3_entry <= stage2_held_entry;
        stage3_requester_match <= stage2_held_requester_match;
        stage3_port_match <= stage2_held_port_match;
      end else begin
        stage3_entry <= selected_entry;
        stage3_requester_match <= selected_requester_match;
        stage3_port_match <= selected_port_match;
      end
    end
  end

  assign lookup_remaining = stage3_entry[43:32];
  assign lookup_issue_time = stage3_entry[15:0];
  assign lookup_ok = stage3_mirror & ~stage3_stale;
  assign lookup_requester_match = stage3_requester_match;
  assign lookup_port_match = stage3_port_match;

  // scan control
  assign scan_begin = scan_start & ~scan_busy;
  assign scan_finish = scan_busy & (&bank_scan_done);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_busy <= 1'b0;
    end else if (scan_begin) begin
      scan_busy <= 1'b1;
    end else if (scan_finish) begin
      scan_busy <= 1'b0;
    end
  end

  // hold the scan's port and completer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_port_held <= 4'd0;
    end else if (scan_begin) begin
      scan_port_held <= scan_port;
    end
  end

  // hold the aborts' completer
  always_ff @(posedge clk) begin
    if (scan_begin) begin
      scan_completer_held <= scan_completer_id;
    end
  end

  // banks
  pbu_tracker_bank #(.BANK(3'd0)) u_bank_0 (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_mode            (scan_mode),
    .alloc_valid          (alloc_valid & (alloc_held_index[2:0] == 3'd0)),
    .alloc_row            (alloc_held_index[9:3]),
    .alloc_data           (alloc_entry),
    .writeback_valid      (stage3_valid & lookup_advance & lookup_writeback & (stage3_index[2:0] == 3'd0)),
    .writeback_row        (stage3_index[9:3]),
    .writeback_data       (stage3_result),
    .lookup_access        (lookup_go & (lookup_tag[2:0] == 3'd0)),
    .lookup_ahead_hit     (lookup_ahead_hit),
    .lookup_row           (lookup_index[9:3]),
    .stage1_here          (stage1_valid & (stage1_index[2:0] == 3'd0)),
    .stage1_row           (stage1_index[9:3]),
    .stage2_here          (stage2_valid & (stage2_index[2:0] == 3'd0)),
    .stage2_row           (stage2_index[9:3]),
    .compare_requester    (lookup_requester),
    .compare_port         (lookup_port),
    .read_entry           (bank_entry[0]),
    .read_requester_match (bank_requester_match[0]),
    .read_port_match      (bank_port_match[0]),
    .pressure             (bank_pressure[0]),
    .event_alloc_valid    (alloc_valid),
    .event_alloc_index    (alloc_held_index),
    .event_clear_valid    (completion_clear),
    .event_clear_index    (stage3_index),
    .forward_valid        (stage3_forward),
    .forward_index        (stage3_index),
    .forward_entry        (stage3_result[63:19]),
    .scan_begin           (scan_begin),
    .scan_active          (scan_busy),
    .scan_port            (scan_port_held),
    .scan_completer_id    (scan_completer_held),
    .row_valid            (bank_row_valid(valid, 3'd0)),
    .slot_free            (slot_free[0]),
    .slot_reserve         (slot_reserve[0]),
    .slot_write           (slot_write[0]),
    .slot_unreserve       (slot_unreserve[0]),
    .slot_hdr             (slot_hdr[127:0]),
    .slot_sb              (slot_sb[15:0]),
    .scan_clear           (bank_scan_clear[0]),
    .scan_last            (bank_scan_last[0]),
    .scan_clear_row       (bank_scan_clear_row[6:0]),
    .scan_done            (bank_scan_done[0])
  );

  pbu_tracker_bank #(.BANK(3'd1)) u_bank_1 (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_mode            (scan_mode),
    .alloc_valid          (alloc_valid & (alloc_held_index[2:0] == 3'd1)),
    .alloc_row            (alloc_held_index[9:3]),
    .alloc_data           (alloc_entry),
    .writeback_valid      (stage3_valid & lookup_advance & lookup_writeback & (stage3_index[2:0] == 3'd1)),
    .writeback_row        (stage3_index[9:3]),
    .writeback_data       (stage3_result),
    .lookup_access        (lookup_go & (lookup_tag[2:0] == 3'd1)),
    .lookup_ahead_hit     (lookup_ahead_hit),
    .lookup_row           (lookup_index[9:3]),
    .stage1_here          (stage1_valid & (stage1_index[2:0] == 3'd1)),
    .stage1_row           (stage1_index[9:3]),
    .stage2_here          (stage2_valid & (stage2_index[2:0] == 3'd1)),
    .stage2_row           (stage2_index[9:3]),
    .compare_requester    (lookup_requester),
    .compare_port         (lookup_port),
    .read_entry           (bank_entry[1]),
    .read_requester_match (bank_requester_match[1]),
    .read_port_match      (bank_port_match[1]),
    .pressure             (bank_pressure[1]),
    .event_alloc_valid    (alloc_valid),
    .event_alloc_index    (alloc_held_index),
    .event_clear_valid    (completion_clear),
    .event_clear_index    (stage3_index),
    .forward_valid        (stage3_forward),
    .forward_index        (stage3_index),
    .forward_entry        (stage3_result[63:19]),
    .scan_begin           (scan_begin),
    .scan_active          (scan_busy),
    .scan_port            (scan_port_held),
    .scan_completer_id    (scan_completer_held),
    .row_valid            (bank_row_valid(valid, 3'd1)),
    .slot_free            (slot_free[1]),
    .slot_reserve         (slot_reserve[1]),
    .slot_write           (slot_write[1]),
    .slot_unreserve       (slot_unreserve[1]),
    .slot_hdr             (slot_hdr[255:128]),
    .slot_sb              (slot_sb[31:16]),
    .scan_clear           (bank_scan_clear[1]),
    .scan_last            (bank_scan_last[1]),
    .scan_clear_row       (bank_scan_clear_row[13:7]),
    .scan_done            (bank_scan_done[1])
  );

  pbu_tracker_bank #(.BANK(3'd2)) u_bank_2 (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_mode            (scan_mode),
    .alloc_valid          (alloc_valid & (alloc_held_index[2:0] == 3'd2)),
    .alloc_row            (alloc_held_index[9:3]),
    .alloc_data           (alloc_entry),
    .writeback_valid      (stage3_valid & lookup_advance & lookup_writeback & (stage3_index[2:0] == 3'd2)),
    .writeback_row        (stage3_index[9:3]),
    .writeback_data       (stage3_result),
    .lookup_access        (lookup_go & (lookup_tag[2:0] == 3'd2)),
    .lookup_ahead_hit     (lookup_ahead_hit),
    .lookup_row           (lookup_index[9:3]),
    .stage1_here          (stage1_valid & (stage1_index[2:0] == 3'd2)),
    .stage1_row           (stage1_index[9:3]),
    .stage2_here          (stage2_valid & (stage2_index[2:0] == 3'd2)),
    .stage2_row           (stage2_index[9:3]),
    .compare_requester    (lookup_requester),
    .compare_port         (lookup_port),
    .read_entry           (bank_entry[2]),
    .read_requester_match (bank_requester_match[2]),
    .read_port_match      (bank_port_match[2]),
    .pressure             (bank_pressure[2]),
    .event_alloc_valid    (alloc_valid),
    .event_alloc_index    (alloc_held_index),
    .event_clear_valid    (completion_clear),
    .event_clear_index    (stage3_index),
    .forward_valid        (stage3_forward),
    .forward_index        (stage3_index),
    .forward_entry        (stage3_result[63:19]),
    .scan_begin           (scan_begin),
    .scan_active          (scan_busy),
    .scan_port            (scan_port_held),
    .scan_completer_id    (scan_completer_held),
    .row_valid            (bank_row_valid(valid, 3'd2)),
    .slot_free            (slot_free[2]),
    .slot_reserve         (slot_reserve[2]),
    .slot_write           (slot_write[2]),
    .slot_unreserve       (slot_unreserve[2]),
    .slot_hdr             (slot_hdr[383:256]),
    .slot_sb              (slot_sb[47:32]),
    .scan_clear           (bank_scan_clear[2]),
    .scan_last            (bank_scan_last[2]),
    .scan_clear_row       (bank_scan_clear_row[20:14]),
    .scan_done            (bank_scan_done[2])
  );

  pbu_tracker_bank #(.BANK(3'd3)) u_bank_3 (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_mode            (scan_mode),
    .alloc_valid          (alloc_valid & (alloc_held_index[2:0] == 3'd3)),
    .alloc_row            (alloc_held_index[9:3]),
    .alloc_data           (alloc_entry),
    .writeback_valid      (stage3_valid & lookup_advance & lookup_writeback & (stage3_index[2:0] == 3'd3)),
    .writeback_row        (stage3_index[9:3]),
    .writeback_data       (stage3_result),
    .lookup_access        (lookup_go & (lookup_tag[2:0] == 3'd3)),
    .lookup_ahead_hit     (lookup_ahead_hit),
    .lookup_row           (lookup_index[9:3]),
    .stage1_here          (stage1_valid & (stage1_index[2:0] == 3'd3)),
    .stage1_row           (stage1_index[9:3]),
    .stage2_here          (stage2_valid & (stage2_index[2:0] == 3'd3)),
    .stage2_row           (stage2_index[9:3]),
    .compare_requester    (lookup_requester),
    .compare_port         (lookup_port),
    .read_entry           (bank_entry[3]),
    .read_requester_match (bank_requester_match[3]),
    .read_port_match      (bank_port_match[3]),
    .pressure             (bank_pressure[3]),
    .event_alloc_valid    (alloc_valid),
    .event_alloc_index    (alloc_held_index),
    .event_clear_valid    (completion_clear),
    .event_clear_index    (stage3_index),
    .forward_valid        (stage3_forward),
    .forward_index        (stage3_index),
    .forward_entry        (stage3_result[63:19]),
    .scan_begin           (scan_begin),
    .scan_active          (scan_busy),
    .scan_port            (scan_port_held),
    .scan_completer_id    (scan_completer_held),
    .row_valid            (bank_row_valid(valid, 3'd3)),
    .slot_free            (slot_free[3]),
    .slot_reserve         (slot_reserve[3]),
    .slot_write           (slot_write[3]),
    .slot_unreserve       (slot_unreserve[3]),
    .slot_hdr             (slot_hdr[511:384]),
    .slot_sb              (slot_sb[63:48]),
    .scan_clear           (bank_scan_clear[3]),
    .scan_last            (bank_scan_last[3]),
    .scan_clear_row       (bank_scan_clear_row[27:21]),
    .scan_done            (bank_scan_done[3])
  );

  pbu_tracker_bank #(.BANK(3'd4)) u_bank_4 (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_mode            (scan_mode),
    .alloc_valid          (alloc_valid & (alloc_held_index[2:0] == 3'd4)),
    .alloc_row            (alloc_held_index[9:3]),
    .alloc_data           (alloc_entry),
    .writeback_valid      (stage3_valid & lookup_advance & lookup_writeback & (stage3_index[2:0] == 3'd4)),
    .writeback_row        (stage3_index[9:3]),
    .writeback_data       (stage3_result),
    .lookup_access        (lookup_go & (lookup_tag[2:0] == 3'd4)),
    .lookup_ahead_hit     (lookup_ahead_hit),
    .lookup_row           (lookup_index[9:3]),
    .stage1_here          (stage1_valid & (stage1_index[2:0] == 3'd4)),
    .stage1_row           (stage1_index[9:3]),
    .stage2_here          (stage2_valid & (stage2_index[2:0] == 3'd4)),
    .stage2_row           (stage2_index[9:3]),
    .compare_requester    (lookup_requester),
    .compare_port         (lookup_port),
    .read_entry           (bank_entry[4]),
    .read_requester_match (bank_requester_match[4]),
    .read_port_match      (bank_port_match[4]),
    .pressure             (bank_pressure[4]),
    .event_alloc_valid    (alloc_valid),
    .event_alloc_index    (alloc_held_index),
    .event_clear_valid    (completion_clear),
    .event_clear_index    (stage3_index),
    .forward_valid        (stage3_forward),
    .forward_index        (stage3_index),
    .forward_entry        (stage3_result[63:19]),
    .scan_begin           (scan_begin),
    .scan_active          (scan_busy),
    .scan_port            (scan_port_held),
    .scan_completer_id    (scan_completer_held),
    .row_valid            (bank_row_valid(valid, 3'd4)),
    .slot_free            (slot_free[4]),
    .slot_reserve         (slot_reserve[4]),
    .slot_write           (slot_write[4]),
    .slot_unreserve       (slot_unreserve[4]),
    .slot_hdr             (slot_hdr[639:512]),
    .slot_sb              (slot_sb[79:64]),
    .scan_clear           (bank_scan_clear[4]),
    .scan_last            (bank_scan_last[4]),
    .scan_clear_row       (bank_scan_clear_row[34:28]),
    .scan_done            (bank_scan_done[4])
  );

  pbu_tracker_bank #(.BANK(3'd5)) u_bank_5 (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_mode            (scan_mode),
    .alloc_valid          (alloc_valid & (alloc_held_index[2:0] == 3'd5)),
    .alloc_row            (alloc_held_index[9:3]),
    .alloc_data           (alloc_entry),
    .writeback_valid      (stage3_valid & lookup_advance & lookup_writeback & (stage3_index[2:0] == 3'd5)),
    .writeback_row        (stage3_index[9:3]),
    .writeback_data       (stage3_result),
    .lookup_access        (lookup_go & (lookup_tag[2:0] == 3'd5)),
    .lookup_ahead_hit     (lookup_ahead_hit),
    .lookup_row           (lookup_index[9:3]),
    .stage1_here          (stage1_valid & (stage1_index[2:0] == 3'd5)),
    .stage1_row           (stage1_index[9:3]),
    .stage2_here          (stage2_valid & (stage2_index[2:0] == 3'd5)),
    .stage2_row           (stage2_index[9:3]),
    .compare_requester    (lookup_requester),
    .compare_port         (lookup_port),
    .read_entry           (bank_entry[5]),
    .read_requester_match (bank_requester_match[5]),
    .read_port_match      (bank_port_match[5]),
    .pressure             (bank_pressure[5]),
    .event_alloc_valid    (alloc_valid),
    .event_alloc_index    (alloc_held_index),
    .event_clear_valid    (completion_clear),
    .event_clear_index    (stage3_index),
    .forward_valid        (stage3_forward),
    .forward_index        (stage3_index),
    .forward_entry        (stage3_result[63:19]),
    .scan_begin           (scan_begin),
    .scan_active          (scan_busy),
    .scan_port            (scan_port_held),
    .scan_completer_id    (scan_completer_held),
    .row_valid            (bank_row_valid(valid, 3'd5)),
    .slot_free            (slot_free[5]),
    .slot_reserve         (slot_reserve[5]),
    .slot_write           (slot_write[5]),
    .slot_unreserve       (slot_unreserve[5]),
    .slot_hdr             (slot_hdr[767:640]),
    .slot_sb              (slot_sb[95:80]),
    .scan_clear           (bank_scan_clear[5]),
    .scan_last            (bank_scan_last[5]),
    .scan_clear_row       (bank_scan_clear_row[41:35]),
    .scan_done            (bank_scan_done[5])
  );

  pbu_tracker_bank #(.BANK(3'd6)) u_bank_6 (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_mode            (scan_mode),
    .alloc_valid          (alloc_valid & (alloc_held_index[2:0] == 3'd6)),
    .alloc_row            (alloc_held_index[9:3]),
    .alloc_data           (alloc_entry),
    .writeback_valid      (stage3_valid & lookup_advance & lookup_writeback & (stage3_index[2:0] == 3'd6)),
    .writeback_row        (stage3_index[9:3]),
    .writeback_data       (stage3_result),
    .lookup_access        (lookup_go & (lookup_tag[2:0] == 3'd6)),
    .lookup_ahead_hit     (lookup_ahead_hit),
    .lookup_row           (lookup_index[9:3]),
    .stage1_here          (stage1_valid & (stage1_index[2:0] == 3'd6)),
    .stage1_row           (stage1_index[9:3]),
    .stage2_here          (stage2_valid & (stage2_index[2:0] == 3'd6)),
    .stage2_row           (stage2_index[9:3]),
    .compare_requester    (lookup_requester),
    .compare_port         (lookup_port),
    .read_entry           (bank_entry[6]),
    .read_requester_match (bank_requester_match[6]),
    .read_port_match      (bank_port_match[6]),
    .pressure             (bank_pressure[6]),
    .event_alloc_valid    (alloc_valid),
    .event_alloc_index    (alloc_held_index),
    .event_clear_valid    (completion_clear),
    .event_clear_index    (stage3_index),
    .forward_valid        (stage3_forward),
    .forward_index        (stage3_index),
    .forward_entry        (stage3_result[63:19]),
    .scan_begin           (scan_begin),
    .scan_active          (scan_busy),
    .scan_port            (scan_port_held),
    .scan_completer_id    (scan_completer_held),
    .row_valid            (bank_row_valid(valid, 3'd6)),
    .slot_free            (slot_free[6]),
    .slot_reserve         (slot_reserve[6]),
    .slot_write           (slot_write[6]),
    .slot_unreserve       (slot_unreserve[6]),
    .slot_hdr             (slot_hdr[895:768]),
    .slot_sb              (slot_sb[111:96]),
    .scan_clear           (bank_scan_clear[6]),
    .scan_last            (bank_scan_last[6]),
    .scan_clear_row       (bank_scan_clear_row[48:42]),
    .scan_done            (bank_scan_done[6])
  );

  pbu_tracker_bank #(.BANK(3'd7)) u_bank_7 (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_mode            (scan_mode),
    .alloc_valid          (alloc_valid & (alloc_held_index[2:0] == 3'd7)),
    .alloc_row            (alloc_held_index[9:3]),
    .alloc_data           (alloc_entry),
    .writeback_valid      (stage3_valid & lookup_advance & lookup_writeback & (stage3_index[2:0] == 3'd7)),
    .writeback_row        (stage3_index[9:3]),
    .writeback_data       (stage3_result),
    .lookup_access        (lookup_go & (lookup_tag[2:0] == 3'd7)),
    .lookup_ahead_hit     (lookup_ahead_hit),
    .lookup_row           (lookup_index[9:3]),
    .stage1_here          (stage1_valid & (stage1_index[2:0] == 3'd7)),
    .stage1_row           (stage1_index[9:3]),
    .stage2_here          (stage2_valid & (stage2_index[2:0] == 3'd7)),
    .stage2_row           (stage2_index[9:3]),
    .compare_requester    (lookup_requester),
    .compare_port         (lookup_port),
    .read_entry           (bank_entry[7]),
    .read_requester_match (bank_requester_match[7]),
    .read_port_match      (bank_port_match[7]),
    .pressure             (bank_pressure[7]),
    .event_alloc_valid    (alloc_valid),
    .event_alloc_index    (alloc_held_index),
    .event_clear_valid    (completion_clear),
    .event_clear_index    (stage3_index),
    .forward_valid        (stage3_forward),
    .forward_index        (stage3_index),
    .forward_entry        (stage3_result[63:19]),
    .scan_begin           (scan_begin),
    .scan_active          (scan_busy),
    .scan_port            (scan_port_held),
    .scan_completer_id    (scan_completer_held),
    .row_valid            (bank_row_valid(valid, 3'd7)),
    .slot_free            (slot_free[7]),
    .slot_reserve         (slot_reserve[7]),
    .slot_write           (slot_write[7]),
    .slot_unreserve       (slot_unreserve[7]),
    .slot_hdr             (slot_hdr[1023:896]),
    .slot_sb              (slot_sb[127:112]),
    .scan_clear           (bank_scan_clear[7]),
    .scan_last            (bank_scan_last[7]),
    .scan_clear_row       (bank_scan_clear_row[55:49]),
    .scan_done            (bank_scan_done[7])
  );

  // pressure flag
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      wb_space_ok <= 1'b1;
    end else begin
      wb_space_ok <= ~(|bank_pressure);
    end
  end

  // tag reuse
  assign alloc_reused = alloc_valid & valid[alloc_held_index];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cnt_tag_reuse <= 1'b0;
    end else begin
      cnt_tag_reuse <= alloc_reused;
    end
  end

  // outstanding counts
  for (genvar p = 0; p < PORTS; p++) begin : gen_count
    logic raise;
    logic lower;
    logic [COUNT_BITS-1:0] count_up;
    logic [COUNT_BITS-1:0] count_down;

    assign raise = alloc_valid & (alloc_entry[47:44] == p[3:0]);
    assign lower = completion_clear & (stage3_entry[47:44] == p[3:0]) & (count[COUNT_BITS*p +: COUNT_BITS] != '0);

    // Form both neighbours early, so that the late raise and lower only select
    assign count_up = count[COUNT_BITS*p +: COUNT_BITS] + 1'b1;
    assign count_down = count[COUNT_BITS*p +: COUNT_BITS] - 1'b1;

    // The scan's end sets its port's count to zero, which is exact once every entry of the port is gone.
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        count[COUNT_BITS*p +: COUNT_BITS] <= '0;
      end else if (scan_finish & (scan_port_held == p[3:0])) begin
        count[COUNT_BITS*p +: COUNT_BITS] <= '0;
      end else if (raise & ~lower) begin
        count[COUNT_BITS*p +: COUNT_BITS] <= count_up;
      end else if (lower & ~raise) begin
        count[COUNT_BITS*p +: COUNT_BITS] <= count_down;
      end
    end
  end

  // Pick one bank's rows out of the valid bits
  function automatic logic [127:0] bank_row_valid(input logic [1023:0] bits, input logic [2:0] bank);
    for (int r = 0; r < 128; r++) begin
      bank_row_valid[r] = bits[{r[6:0], bank}];
    end
  endfunction

endmodule
