// Egress insertion of aborts and MSI writes

module pbu_egress_insert
  import pbu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,

  // posted-drain flags
  input  logic [15:0]   port_posted_empty,

  // abort slots, one a tracker bank
  output logic [7:0]    slot_free,
  input  logic [7:0]    slot_reserve,
  input  logic [7:0]    slot_write,
  input  logic [1023:0] slot_hdr,
  input  logic [127:0]  slot_sb,
  input  logic [7:0]    slot_unreserve,

  // allocations that cancel a queued abort
  input  logic          req_alloc_valid,
  input  logic [1:0]    req_alloc_host,
  input  logic [7:0]    req_alloc_tag,

  // non-posted requests accepted at this edge, which cancel it too
  input  logic          req_accept_valid,
  input  logic [1:0]    req_accept_host,
  input  logic [7:0]    req_accept_tag,

  // non-posted requests from the skid to stage 3, which keep an abort from being queued
  input  logic [4:0]    req_held_valid,
  input  logic [9:0]    req_held_host,
  input  logic [39:0]   req_held_tag,

  // MSI writes from the sequencer
  input  logic          msi_valid,
  input  logic [127:0]  msi_hdr,
  input  logic [15:0]   msi_sb,
  output logic          msi_take,

  // sequencer control
  input  logic          drop_aborts,
  output logic          aborts_pending,
  output logic          abort_waiting,

  // to the completion egress
  output logic          ins_valid,
  output logic [127:0]  ins_hdr,
  output logic [15:0]   ins_sb,
  input  logic          ins_take,

  // counter pulses
  output logic          cnt_abort_sent,
  output logic          cnt_abort_dropped
);

  localparam int SLOTS = INSERT_SLOTS;

  // slot store
  logic [SLOTS-1:0]    slot_reserved;
  logic [SLOTS-1:0]    slot_full;
  logic [127:0]        stored_hdr [SLOTS];
  logic [15:0]         stored_sb [SLOTS];

  // presented header, one-hot over the slots with the MSI write last
  logic [SLOTS:0]      select;

  logic [15:0]         posted_empty;
  logic [SLOTS-1:0]    slot_release_ok;
  logic [SLOTS-1:0]    slot_presented;
  logic [SLOTS-1:0]    slot_taken;
  logic [SLOTS-1:0]    slot_dropped;
  logic [SLOTS-1:0]    stored_cancel;
  logic [SLOTS-1:0]    incoming_cancel;
  logic [SLOTS-1:0]    incoming_held;
  logic [SLOTS-1:0]    full_next;
  logic [SLOTS-1:0]    first_full;
  logic                abort_presented;
  logic                msi_presented;
  logic [127:0]        abort_hdr;
  logic [15:0]         abort_sb;

  // Sample the posted-drain flags, so that an abort leaves only after the flag was seen high on an edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      posted_empty <= 16'd0;
    end else begin
      posted_empty <= port_posted_empty;
    end
  end

  // check each slot
  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      slot_release_ok[b] = slot_full[b] & posted_empty[stored_sb[b][5:2]];
      slot_presented[b] = select[b] & slot_release_ok[b] & ~drop_aborts;
      stored_cancel[b] = slot_full[b] & ((req_alloc_valid & (stored_sb[b][1:0] == req_alloc_host) & (stored_hdr[b][47:40] == req_alloc_tag))
                                       | (req_accept_valid & (stored_sb[b][1:0] == req_accept_host) & (stored_hdr[b][47:40] == req_accept_tag)));
      incoming_held[b] = 1'b0;
      for (int k = 0; k < 5; k++) begin
        incoming_held[b] = incoming_held[b] | (req_held_valid[k] & (slot_sb[16*b +: 2] == req_held_host[2*k +: 2])
                                               & (slot_hdr[128*b + 40 +: 8] == req_held_tag[8*k +: 8]));
      end
      incoming_cancel[b] = (req_alloc_valid & (slot_sb[16*b +: 2] == req_alloc_host) & (slot_hdr[128*b + 40 +: 8] == req_alloc_tag))
                         | (req_accept_valid & (slot_sb[16*b +: 2] == req_accept_host) & (slot_hdr[128*b + 40 +: 8] == req_accept_tag))
                         | incoming_held[b];
    end
  end

  // classify this edge
  // A header taken at the edge of a cancelling request has already left, so it counts as sent.
  assign abort_presented = |slot_presented;
  assign msi_presented = select[SLOTS] & msi_valid;
  assign slot_taken = slot_presented & {SLOTS{ins_take}};
  assign slot_dropped = select[SLOTS-1:0] & slot_full & ~stored_cancel & {SLOTS{drop_aborts}};
  assign full_next = (slot_full & ~slot_taken & ~slot_dropped & ~stored_cancel) | (slot_write & ~incoming_cancel);

  // pick the lowest full slot
  always_comb begin
    first_full = '0;
    for (int b = SLOTS - 1; b >= 0; b--) begin
      if (full_next[b]) begin
        first_full = '0;
        first_full[b] = 1'b1;
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_reserved <= '0;
      slot_full <= '0;
      select <= '0;
    end else begin
      slot_reserved <= (slot_reserved | slot_reserve) & ~slot_write & ~slot_unreserve;
      slot_full <= full_next;
      select <= {~|full_next & msi_valid & ~msi_take, first_full};
    end
  end

  // store written aborts
  always_ff @(posedge clk) begin
    for (int b = 0; b < SLOTS; b++) begin
      if (slot_write[b]) begin
        stored_hdr[b] <= slot_hdr[128*b +: 128];
        stored_sb[b] <= slot_sb[16*b +: 16];
      end
    end
  end

  // select the presented abort
  always_comb begin
    abort_hdr = '0;
    abort_sb = '0;
    for (int b = 0; b < SLOTS; b++) begin
      abort_hdr = abort_hdr | (stored_hdr[b] & {128{select[b]}});
      abort_sb = abort_sb | (stored_sb[b] & {16{select[b]}});
    end
  end

  // present to the completion egress
  assign ins_valid = abort_presented | msi_presented;
  assign ins_hdr = select[SLOTS] ? msi_hdr : abort_hdr;
  assign ins_sb = select[SLOTS] ? msi_sb : abort_sb;
  assign msi_take = ins_take & msi_presented;

  // report to the sequencer
  assign slot_free = ~slot_reserved & ~slot_full;
  assign aborts_pending = |(slot_reserved | slot_full);
  assign abort_waiting = |(slot_full & ~slot_release_ok);

  // count sent and dropped aborts
  assign cnt_abort_sent = ins_take & abort_presented;
  assign cnt_abort_dropped = |slot_dropped;

endmodule
