// Tracker bank write buffer

module pbu_write_buffer
  import pbu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_mode,

  // writes
  input  logic        alloc_valid,
  input  logic [6:0]  alloc_row,
  input  logic [63:0] alloc_data,
  input  logic        writeback_valid,
  input  logic [6:0]  writeback_row,
  input  logic [63:0] writeback_data,

  // stage 0 probe
  input  logic        probe_valid,
  input  logic [6:0]  probe_row,
  output logic        probe_hit,

  // stage 1 and 2 pins
  input  logic        pin_valid_1,
  input  logic [6:0]  pin_row_1,
  input  logic        pin_valid_2,
  input  logic [6:0]  pin_row_2,

  // drain
  output logic        drain_ready,
  output logic        drain_ready_ahead,
  output logic [6:0]  drain_row,
  output logic [63:0] drain_data,
  input  logic        drain_take,

  // read cycle lookup
  input  logic [6:0]  lookup_row,
  output logic        lookup_hit,
  output logic [63:0] lookup_data,

  output logic [2:0]  pending_count,
  output logic        alloc_new,
  output logic        writeback_new,
  output logic        drain_frees
);

  logic [WB_SLOTS-1:0] pending;
  logic [6:0]          slot_row [WB_SLOTS];
  logic [63:0]         slot_data [WB_SLOTS];

  logic [WB_SLOTS-1:0] alloc_hit;
  logic [WB_SLOTS-1:0] writeback_hit;
  logic [WB_SLOTS-1:0] probe_vector;
  logic [WB_SLOTS-1:0] pinned;
  logic [WB_SLOTS-1:0] pinned_ahead;
  logic [WB_SLOTS-1:0] lookup_vector;
  logic [WB_SLOTS-1:0] fresh;
  logic [WB_SLOTS-1:0] fresh_lowest;
  logic [WB_SLOTS-1:0] fresh_highest;
  logic [WB_SLOTS-1:0] spare_lowest;
  logic [WB_SLOTS-1:0] alloc_fresh;
  logic [WB_SLOTS-1:0] alloc_select;
  logic [WB_SLOTS-1:0] writeback_select;
  logic [WB_SLOTS-1:0] write_select;
  logic [WB_SLOTS-1:0] drain_candidates;
  logic [WB_SLOTS-1:0] drain_select;
  logic [WB_SLOTS-1:0] sure_candidates;
  logic [WB_SLOTS-1:0] sure_select;
  logic                drain_sure;
  logic                writeback_kept;

  // compare rows
  always_comb begin
    for (int s = 0; s < WB_SLOTS; s++) begin
      alloc_hit[s] = alloc_valid & pending[s] & (slot_row[s] == alloc_row);
      writeback_hit[s] = pending[s] & (slot_row[s] == writeback_row);
      probe_vector[s] = pending[s] & (slot_row[s] == probe_row);
      lookup_vector[s] = pending[s] & (slot_row[s] == lookup_row);
      pinned_ahead[s] = pending[s] & ((pin_valid_1 & (slot_row[s] == pin_row_1)) | (pin_valid_2 & (slot_row[s] == pin_row_2)));
      pinned[s] = pinned_ahead[s] | (probe_valid & probe_vector[s]);
    end
  end

  // Drop a write-back to the row that an allocation writes at the same edge
  assign writeback_kept = writeback_valid & ~(alloc_valid & (alloc_row == writeback_row));

  // A drain is sure when no completion enters the bank, and then no stage 0 pin applies.
  assign sure_candidates = pending & ~pinned_ahead;
  assign sure_select = sure_candidates & (~sure_candidates + 1'b1);
  assign drain_ready_ahead = |sure_candidates;
  assign drain_sure = drain_ready_ahead & ~probe_valid;

  // Pick new slots from opposite ends, so that two new rows at one edge never share a slot. A slot that is surely
  // drained at this edge can take a new row at once, because the bank's registers hold the drained word.
  assign fresh = (~pending | ({WB_SLOTS{drain_sure}} & sure_select)) & ~alloc_hit;
  assign fresh_lowest = fresh & (~fresh + 1'b1);

  // Withhold the write-back's slot from an allocation only when a write-back comes, since a held completion lane
  // still presents its stage 3 row. Pick both ways and let the valid choose last, because it comes late from the
  // completion's byte count.
  assign spare_lowest = (fresh & ~writeback_hit) & (~(fresh & ~writeback_hit) + 1'b1);
  assign alloc_fresh = writeback_valid ? spare_lowest : fresh_lowest;

  always_comb begin
    fresh_highest = '0;
    for (int s = 0; s < WB_SLOTS; s++) begin
      if (fresh[s]) begin
        fresh_highest = '0;
        fresh_highest[s] = 1'b1;
      end
    end
  end

  // select written slots
  assign alloc_select = {WB_SLOTS{alloc_valid}} & ((|alloc_hit) ? alloc_hit : alloc_fresh);
  assign writeback_select = {WB_SLOTS{writeback_kept}} & ((|writeback_hit) ? writeback_hit : fresh_highest);
  assign write_select = alloc_select | writeback_select;

  // Drain the lowest pending slot that no completion in stages 0 to 2 still needs
  assign drain_candidates = pending & ~pinned;
  assign drain_select = drain_candidates & (~drain_candidates + 1'b1);
  assign drain_ready = |drain_candidates;
  assign probe_hit = |probe_vector;

  // drained word
  always_comb begin
    drain_row = '0;
    drain_data = '0;
    for (int s = 0; s < WB_SLOTS; s++) begin
      drain_row = drain_row | ({7{drain_select[s]}} & slot_row[s]);
      drain_data = drain_data | ({64{drain_select[s]}} & slot_data[s]);
    end
  end

  // forwarded word
  always_comb begin
    lookup_data = '0;
    for (int s = 0; s < WB_SLOTS; s++) begin
      lookup_data = lookup_data | ({64{lookup_vector[s]}} & slot_data[s]);
    end
  end

  assign lookup_hit = |lookup_vector;

  // count pending slots
  always_comb begin
    pending_count = '0;
    for (int s = 0; s < WB_SLOTS; s++) begin
      pending_count = pending_count + {2'b00, pending[s]};
    end
  end

  // Count the writes of this edge that need a new slot
  assign alloc_new = alloc_valid & ~(|alloc_hit);
  assign writeback_new = writeback_kept & ~(|writeback_hit);

  // A drained slot that a write hits at the same edge stays pending
  assign drain_frees = drain_take & ~(|(drain_select & write_select));

  // A slot written at the edge that hands it to the bank stays pending with the newer word.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~({WB_SLOTS{drain_take}} & drain_select)) | write_select;
    end
  end

  // slots behind clock gates
  for (genvar s = 0; s < WB_SLOTS; s++) begin : gen_slot
    logic gated_clk;
    logic [6:0] row_value;
    logic [63:0] data_value;

    pbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[s]),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    // load the written row and word
    always_ff @(posedge gated_clk) begin
      if (alloc_select[s]) begin
        row_value <= alloc_row;
        data_value <= alloc_data;
      end else begin
        row_value <= writeback_row;
        data_value <= writeback_data;
      end
    end

    assign slot_row[s] = row_value;
    assign slot_data[s] = data_value;
  end

  // check capacity
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(alloc_valid & ~(|alloc_hit) & ~(|alloc_fresh)))
    else $error("write buffer has no slot for an allocation");
  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   !(writeback_kept & ~(|writeback_hit) & (~(|fresh) | (alloc_valid & ~(|alloc_hit) & (fresh_lowest == fresh_highest)))))
    else $error("write buffer has no slot for a write-back");

endmodule
