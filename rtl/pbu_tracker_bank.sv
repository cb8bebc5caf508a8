// Tracker bank

module pbu_tracker_bank
  import pbu_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_mode,

  // writes into this bank
  input  logic         alloc_valid,
  input  logic [6:0]   alloc_row,
  input  logic [63:0]  alloc_data,
  input  logic         writeback_valid,
  input  logic [6:0]   writeback_row,
  input  logic [63:0]  writeback_data,

  // completion stages
  input  logic         lookup_access,
  input  logic         lookup_ahead_hit,
  input  logic [6:0]   lookup_row,
  input  logic         stage1_here,
  input  logic [6:0]   stage1_row,
  input  logic         stage2_here,
  input  logic [6:0]   stage2_row,
  input  logic [15:0]  compare_requester,
  input  logic [3:0]   compare_port,
  output logic [63:0]  read_entry,
  output logic         read_requester_match,
  output logic         read_port_match,
  output logic         pressure,

  // entry events
  input  logic         event_alloc_valid,
  input  logic [9:0]   event_alloc_index,
  input  logic         event_clear_valid,
  input  logic [9:0]   event_clear_index,
  input  logic         forward_valid,
  input  logic [9:0]   forward_index,
  input  logic [63:19] forward_entry,

  // scan
  input  logic         scan_begin,
  input  logic         scan_active,
  input  logic [3:0]   scan_port,
  input  logic [15:0]  scan_completer_id,
  input  logic [127:0] row_valid,
  input  logic         slot_free,
  output logic         slot_reserve,
  output logic         slot_write,
  output logic         slot_unreserve,
  output logic [127:0] slot_hdr,
  output logic [15:0]  slot_sb,
  output logic         scan_clear,
  output logic         scan_last,
  output logic [6:0]   scan_clear_row,
  output logic         scan_done
);

  // memory port registers
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_read;

  // write buffer
  logic        probe_hit;
  logic        drain_ready;
  logic        drain_ready_ahead;
  logic [6:0]  drain_row;
  logic [63:0] drain_data;
  logic        buffer_hit;
  logic [63:0] buffer_data;
  logic [2:0]  pending_count;
  logic        alloc_new;
  logic        writeback_new;
  logic        drain_frees;
  logic        write_hit;
  logic [6:0]  read_row;

  // arbitration
  logic        completion_read;
  logic        drain_go;
  logic        scan_issue;
  logic [3:0]  pending_bound;

  // scan state
  logic [6:0]  scan_pointer;
  logic        scan_finished;
  logic        scan_stage1;
  logic        scan_stage2;
  logic        scan_stage3;
  logic [6:0]  scan_row;
  logic        scan_mirror;
  logic        scan_stale;
  logic        scan_port_match;
  logic [15:0] scan_requester;
  logic [11:0] scan_byte_count;
  logic [6:0]  scan_lower_address;
  logic [2:0]  scan_attributes;
  logic [2:0]  scan_traffic_class;
  logic        scan_in_flight;
  logic        scan_row_valid;
  logic        scan_step;
  logic [9:0]  scan_index;
  logic        scan_alloc_event;
  logic        scan_clear_event;
  logic        scan_forward;
  logic [63:19] scan_entry;
  logic        scan_act_raw;
  logic        scan_act;
  logic [7:0]  scan_tag;
  logic [11:0] abort_byte_count;
  logic [6:0]  abort_lower_address;

  // buffer
  pbu_write_buffer u_buffer (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_mode         (scan_mode),
    .alloc_valid       (alloc_valid),
    .alloc_row         (alloc_row),
    .alloc_data        (alloc_data),
    .writeback_valid   (writeback_valid),
    .writeback_row     (writeback_row),
    .writeback_data    (writeback_data),
    .probe_valid       (lookup_access),
    .probe_row         (lookup_row),
    .probe_hit         (probe_hit),
    .pin_valid_1       (stage1_here),
    .pin_row_1         (stage1_row),
    .pin_valid_2       (stage2_here),
    .pin_row_2         (stage2_row),
    .drain_ready       (drain_ready),
    .drain_ready_ahead (drain_ready_ahead),
    .drain_row         (drain_row),
    .drain_data        (drain_data),
    .drain_take        (drain_go),
    .lookup_row        (read_row),
    .lookup_hit        (buffer_hit),
    .lookup_data       (buffer_data),
    .pending_count     (pending_count),
    .alloc_new         (alloc_new),
    .writeback_new     (writeback_new),
    .drain_frees       (drain_frees)
  );

  // A completion skips its read when its entry is pending in the buffer or one stage ahead.
  assign completion_read = lookup_access & ~probe_hit & ~lookup_ahead_hit;

  // A skipping completion pins the slot it hit, and the bank drains another one.
  assign drain_go = drain_ready & ~completion_read;

  // Read for the scan only in a cycle that no completion or buffered write needs, and while no completion of this
  // bank waits between its read and its read cycle. Without a completion in stage 0 no slot has a stage 0 pin, so
  // the buffered writes that count are those free of the stage 1 and 2 pins.
  assign scan_row_valid = row_valid[scan_pointer];
  assign scan_in_flight = scan_stage1 | scan_stage2 | scan_stage3;
  assign scan_issue = scan_active & ~scan_finished & scan_row_valid & ~scan_in_flight & slot_free & ~lookup_access
                      & ~stage1_here & ~stage2_here & ~drain_ready_ahead;

  // Step past an empty row, or past a row whose read is issued
  assign scan_step = scan_active & ~scan_finished & (~scan_row_valid | scan_issue);

  // memory port
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= completion_read | drain_go | scan_issue;
      memory_write <= drain_go;
    end
  end

  // select the address
  always_ff @(posedge clk) begin
    if (completion_read) begin
      memory_address <= lookup_row;
    end else if (drain_go) begin
      memory_address <= drain_row;
    end else begin
      memory_address <= scan_pointer;
    end
  end

  // hold the drained word
  always_ff @(posedge clk) begin
    if (drain_ready) begin
      memory_data <= drain_data;
    end
  end

  // macro
  pbu_sram_128x64 u_sram (
    .clk     (clk),
    .ce_in   (memory_enable),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (memory_data),
    .rd_out  (memory_read)
  );

  // Forward the newest word: a pending slot, then the write on its way into the macro, then the macro's word
  assign read_row = stage2_here ? stage2_row : scan_row;
  assign write_hit = memory_enable & memory_write & (memory_address == read_row);
  assign read_entry = buffer_hit ? buffer_data : (write_hit ? memory_data : memory_read);

  // compare beside the bank
  assign read_requester_match = read_entry[63:48] == compare_requester;
  assign read_port_match = read_entry[47:44] == compare_port;

  // Flag five or more pending slots after this edge
  assign pending_bound = {1'b0, pending_count} + {3'b000, alloc_new} + {3'b000, writeback_new};
  assign pressure = pending_bound >= (4'd5 + {3'b000, drain_frees});

  // scan events on the scanned entry
  assign scan_index = {scan_row, BANK};
  assign scan_alloc_event = event_alloc_valid & (event_alloc_index == scan_index);
  assign scan_clear_event = event_clear_valid & (event_clear_index == scan_index);
  assign scan_forward = forward_valid & (forward_index == scan_index);
  assign scan_entry = scan_forward ? forward_entry : read_entry[63:19];

  // scan pointer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_pointer <= '0;
      scan_finished <= 1'b1;
    end else if (scan_begin) begin
      scan_pointer <= '0;
      scan_finished <= 1'b0;
    end else if (scan_step) begin
      scan_pointer <= scan_pointer + 7'd1;
      scan_finished <= scan_pointer == 7'd127;
    end
  end

  // scan stages
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_stage1 <= 1'b0;
      scan_stage2 <= 1'b0;
      scan_stage3 <= 1'b0;
    end else begin
      scan_stage1 <= scan_issue;
      scan_stage2 <= scan_stage1;
      scan_stage3 <= scan_stage2;
    end
  end

  // hold the scanned row
  always_ff @(posedge clk) begin
    if (scan_issue) begin
      scan_row <= scan_pointer;
    end
  end

  // Track the valid bit from the issue on, and count an allocation after the read cycle as a change
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      scan_mirror <= 1'b0;
      scan_stale <= 1'b0;
    end else if (scan_issue) begin
      scan_mirror <= (event_alloc_valid & (event_alloc_index == {scan_pointer, BANK}))
                     | ~(event_clear_valid & (event_clear_index == {scan_pointer, BANK}));
      scan_stale <= 1'b0;
    end else begin
      scan_mirror <= scan_alloc_event | (scan_mirror & ~scan_clear_event);
      scan_stale <= scan_stale | (scan_stage2 & scan_alloc_event);
    end
  end

  // capture the read cycle
  always_ff @(posedge clk) begin
    if (scan_stage2) begin
      scan_port_match <= scan_entry[47:44] == scan_port;
      scan_requester <= scan_entry[63:48];
      scan_byte_count <= scan_entry[43:32];
      scan_lower_address <= scan_entry[31:25];
      scan_attributes <= scan_entry[24:22];
      scan_traffic_class <= scan_entry[21:19];
    end
  end

  // A completion's clear or an allocation at the scan's own last edge wins over it.
  assign scan_act_raw = scan_stage3 & scan_mirror & ~scan_stale & scan_port_match;
  assign scan_act = scan_act_raw & ~scan_clear_event & ~scan_alloc_event;

  // abort slot
  assign slot_reserve = scan_issue;
  assign slot_write = scan_act;
  assign slot_unreserve = scan_stage3 & ~scan_act;
  assign scan_clear = scan_act_raw;
  assign scan_last = scan_stage3;
  assign scan_clear_row = scan_row;
  assign scan_done = scan_finished & ~scan_in_flight;

  // A completion that writes the entry back at the scan's last edge gives the abort its byte count
  assign abort_byte_count = scan_forward ? forward_entry[43:32] : scan_byte_count;
  assign abort_lower_address = scan_forward ? forward_entry[31:25] : scan_lower_address;

  // completer abort header
  assign scan_tag = {scan_row[4:0], BANK};
  assign slot_hdr[127:96] = {3'b000, 5'b01010, 1'b0, scan_traffic_class, 1'b0, scan_attributes[2], 4'b0000, scan_attributes[1:0], 12'h000};
  assign slot_hdr[95:64] = {scan_completer_id, STATUS_CA, 1'b0, abort_byte_count};
  assign slot_hdr[63:32] = {scan_requester, scan_tag, 1'b0, abort_lower_address};
  assign slot_hdr[31:0] = '0;
  assign slot_sb = {8'h00, CPL_KIND_ABORT, scan_port, scan_row[6:5]};

endmodule
