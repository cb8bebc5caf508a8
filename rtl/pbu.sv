// Port-binding unit

module pbu
  import pbu_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 12
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // request ingress
  input  logic         req_in_valid,
  input  logic [127:0] req_in_hdr,
  input  logic [15:0]  req_in_sb,
  output logic         req_in_ready,

  // completion ingress
  input  logic         cpl_in_valid,
  input  logic [127:0] cpl_in_hdr,
  input  logic [15:0]  cpl_in_sb,
  output logic         cpl_in_ready,

  // request egress
  output logic         req_out_valid,
  output logic [127:0] req_out_hdr,
  output logic [15:0]  req_out_sb,
  input  logic         req_out_ready,

  // completion egress
  output logic         cpl_out_valid,
  output logic [127:0] cpl_out_hdr,
  output logic [15:0]  cpl_out_sb,
  input  logic         cpl_out_ready,

  // port status
  input  logic [15:0]  port_present,
  input  logic [15:0]  port_link_up,
  input  logic [15:0]  port_posted_empty,
  output logic [15:0]  port_quiesce,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic rst_sync_n;
  logic prst_sync_n;

  // tick
  logic [15:0] tick;

  // request lane and tracker
  logic        req_alloc_valid;
  logic [1:0]  req_alloc_host;
  logic [7:0]  req_alloc_tag;
  logic [63:0] req_alloc_entry;
  logic        req_accept_valid;
  logic [1:0]  req_accept_host;
  logic [7:0]  req_accept_tag;
  logic [4:0]  req_held_valid;
  logic [9:0]  req_held_host;
  logic [39:0] req_held_tag;
  logic        wb_space_ok;

  // binding state
  logic [63:0]  vb_bound;
  logic [255:0] vb_port;
  logic [79:0]  port_entry;
  logic [15:0]  port_bound;
  logic [31:0]  port_host;
  logic [63:0]  port_vb;
  logic [15:0]  port_late;

  // route entry writes
  logic         rt_write_valid;
  logic [4:0]   rt_write_index;
  route_entry_t rt_write_entry;

  // sequencer shadow operations
  logic        seq_op_valid;
  logic        seq_op_write;
  logic [5:0]  seq_op_vbg;
  logic [1:0]  seq_op_word;
  logic [63:0] seq_op_data;
  logic [63:0] seq_op_mask;
  logic        seq_op_ready;
  logic        seq_resp_valid;
  logic [63:0] seq_resp_data;
  logic [15:0] req_port_pending;

  // fabric manager shadow operations
  logic        fm_op_valid;
  logic        fm_op_write;
  logic [5:0]  fm_op_vbg;
  logic [1:0]  fm_op_word;
  logic [63:0] fm_op_data;
  logic [63:0] fm_op_mask;
  logic        fm_op_ready;
  logic        fm_resp_valid;
  logic [63:0] fm_resp_data;

  // host registers
  logic [31:0]  vs_bus;
  logic [31:0]  bridge_id;
  logic [127:0] msi_addr;
  logic [127:0] msi_data;
  logic [15:0]  drain_timeout;
  logic [15:0]  posted_timeout;

  // event counters
  logic cnt_unsupported;
  logic cnt_parity_req;
  logic cnt_unexpected;
  logic [3:0] cnt_unexpected_port;
  logic cnt_requester_mismatch;
  logic cnt_port_mismatch;
  logic cnt_late;
  logic cnt_parity_cpl;
  logic cnt_tag_reuse;
  logic cnt_abort_sent;
  logic cnt_abort_dropped;

  // completion ages
  logic        age_valid;
  logic [3:0]  age_port;
  logic [15:0] age_value;

  // outstanding counts
  logic [175:0] count;

  // completion lookup in the tracker
  logic        lookup_advance;
  logic        lookup_go;
  logic [1:0]  lookup_host;
  logic [7:0]  lookup_tag;
  logic [15:0] lookup_requester;
  logic [3:0]  lookup_port;
  logic        lookup_writeback;
  logic        lookup_clear;
  logic [11:0] lookup_byte_count;
  logic [6:0]  lookup_lower_address;
  logic [11:0] lookup_remaining;
  logic [15:0] lookup_issue_time;
  logic        lookup_ok;
  logic        lookup_requester_match;
  logic        lookup_port_match;

  // tracker scan
  logic        scan_start;
  logic [3:0]  scan_port;
  logic [15:0] scan_completer_id;
  logic        scan_busy;

  // abort slots
  logic [7:0]    slot_free;
  logic [7:0]    slot_reserve;
  logic [7:0]    slot_write;
  logic [1023:0] slot_hdr;
  logic [127:0]  slot_sb;
  logic [7:0]    slot_unreserve;

  // inserted headers
  logic         ins_valid;
  logic [127:0] ins_hdr;
  logic [15:0]  ins_sb;
  logic         ins_take;
  logic         msi_valid;
  logic [127:0] msi_hdr;
  logic [15:0]  msi_sb;
  logic         msi_take;
  logic         drop_aborts;
  logic         aborts_pending;
  logic         abort_waiting;

  // commands
  logic       cmd_valid;
  logic [1:0] cmd_op;
  logic [3:0] cmd_port;
  logic [1:0] cmd_host;
  logic [3:0] cmd_vb;
  logic [2:0] cmd_result;
  logic       seq_busy;
  logic [3:0] seq_state;
  logic       seq_drain_timed_out;
  logic       seq_aborts_dropped;

  // register bus
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;

  // clock crossing
  logic        apb_req;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] core_rdata;
  logic        core_error;

  // Leave the scan ports open here, because the chains are stitched in the layout.
  assign scan_out = 16'd0;

  // core reset
  pbu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .sync_reset_n  (rst_sync_n)
  );

  // APB reset
  pbu_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .scan_mode     (scan_mode),
    .sync_reset_n  (prst_sync_n)
  );

  // request lane
  pbu_req_lane #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) u_req_lane (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_mode         (scan_mode),
    .tick              (tick),
    .req_in_valid      (req_in_valid),
    .req_in_hdr        (req_in_hdr),
    .req_in_sb         (req_in_sb),
    .req_in_ready      (req_in_ready),
    .req_out_valid     (req_out_valid),
    .req_out_hdr       (req_out_hdr),
    .req_out_sb        (req_out_sb),
    .req_out_ready     (req_out_ready),
    .port_present      (port_present),
    .port_link_up      (port_link_up),
    .req_alloc_valid   (req_alloc_valid),
    .req_alloc_host    (req_alloc_host),
    .req_alloc_tag     (req_alloc_tag),
    .req_alloc_entry   (req_alloc_entry),
    .req_accept_valid  (req_accept_valid),
    .req_accept_host   (req_accept_host),
    .req_accept_tag    (req_accept_tag),
    .req_held_valid    (req_held_valid),
    .req_held_host     (req_held_host),
    .req_held_tag      (req_held_tag),
    .wb_space_ok       (wb_space_ok),
    .port_quiesce      (port_quiesce),
    .vb_bound          (vb_bound),
    .vb_port           (vb_port),
    .port_entry        (port_entry),
    .port_bound        (port_bound),
    .rt_write_valid    (rt_write_valid),
    .rt_write_index    (rt_write_index),
    .rt_write_entry    (rt_write_entry),
    .seq_op_valid      (seq_op_valid),
    .seq_op_write      (seq_op_write),
    .seq_op_vbg        (seq_op_vbg),
    .seq_op_word       (seq_op_word),
    .seq_op_data       (seq_op_data),
    .seq_op_mask       (seq_op_mask),
    .seq_op_ready      (seq_op_ready),
    .seq_resp_valid    (seq_resp_valid),
    .seq_resp_data     (seq_resp_data),
    .req_port_pending  (req_port_pending),
    .fm_op_valid       (fm_op_valid),
    .fm_op_write       (fm_op_write),
    .fm_op_vbg         (fm_op_vbg),
    .fm_op_word        (fm_op_word),
    .fm_op_data        (fm_op_data),
    .fm_op_mask        (fm_op_mask),
    .fm_op_ready       (fm_op_ready),
    .fm_resp_valid     (fm_resp_valid),
    .fm_resp_data      (fm_resp_data),
    .vs_bus            (vs_bus),
    .bridge_id         (bridge_id),
    .cnt_unsupported   (cnt_unsupported),
    .cnt_parity_req    (cnt_parity_req)
  );

  // transaction tracker
  pbu_tracker u_tracker (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .scan_mode              (scan_mode),
    .req_alloc_valid        (req_alloc_valid),
    .req_alloc_host         (req_alloc_host),
    .req_alloc_tag          (req_alloc_tag),
    .req_alloc_entry        (req_alloc_entry),
    .wb_space_ok            (wb_space_ok),
    .lookup_advance         (lookup_advance),
    .lookup_go              (lookup_go),
    .lookup_host            (lookup_host),
    .lookup_tag             (lookup_tag),
    .lookup_requester       (lookup_requester),
    .lookup_port            (lookup_port),
    .lookup_writeback       (lookup_writeback),
    .lookup_clear           (lookup_clear),
    .lookup_byte_count      (lookup_byte_count),
    .lookup_lower_address   (lookup_lower_address),
    .lookup_remaining       (lookup_remaining),
    .lookup_issue_time      (lookup_issue_time),
    .lookup_ok              (lookup_ok),
    .lookup_requester_match (lookup_requester_match),
    .lookup_port_match      (lookup_port_match),
    .cnt_tag_reuse          (cnt_tag_reuse),
    .count                  (count),
    .scan_start             (scan_start),
    .scan_port              (scan_port),
    .scan_completer_id      (scan_completer_id),
    .scan_busy              (scan_busy),
    .slot_free              (slot_free),
    .slot_reserve           (slot_reserve),
    .slot_write             (slot_write),
    .slot_hdr               (slot_hdr),
    .slot_sb                (slot_sb),
    .slot_unreserve         (slot_unreserve)
  );

  // completion lane
  pbu_cpl_lane u_cpl_lane (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .tick                   (tick),
    .cpl_in_valid           (cpl_in_valid),
    .cpl_in_hdr             (cpl_in_hdr),
    .cpl_in_sb              (cpl_in_sb),
    .cpl_in_ready           (cpl_in_ready),
    .cpl_out_valid          (cpl_out_valid),
    .cpl_out_hdr            (cpl_out_hdr),
    .cpl_out_sb             (cpl_out_sb),
    .cpl_out_ready          (cpl_out_ready),
    .port_bound             (port_bound),
    .port_host              (port_host),
    .port_late              (port_late),
    .ins_valid              (ins_valid),
    .ins_hdr                (ins_hdr),
    .ins_sb                 (ins_sb),
    .ins_take               (ins_take),
    .cnt_unexpected         (cnt_unexpected),
    .cnt_unexpected_port    (cnt_unexpected_port),
    .cnt_requester_mismatch (cnt_requester_mismatch),
    .cnt_port_mismatch      (cnt_port_mismatch),
    .cnt_late               (cnt_late),
    .cnt_parity_cpl         (cnt_parity_cpl),
    .age_valid              (age_valid),
    .age_port               (age_port),
    .age_value              (age_value),
    .wb_space_ok            (wb_space_ok),
    .lookup_advance         (lookup_advance),
    .lookup_go              (lookup_go),
    .lookup_host            (lookup_host),
    .lookup_tag             (lookup_tag),
    .lookup_requester       (lookup_requester),
    .lookup_port            (lookup_port),
    .lookup_writeback       (lookup_writeback),
    .lookup_clear           (lookup_clear),
    .lookup_byte_count      (lookup_byte_count),
    .lookup_lower_address   (lookup_lower_address),
    .lookup_remaining       (lookup_remaining),
    .lookup_issue_time      (lookup_issue_time),
    .lookup_ok              (lookup_ok),
    .lookup_requester_match (lookup_requester_match),
    .lookup_port_match      (lookup_port_match)
  );

  // rebind sequencer
  pbu_rebind_seq #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) u_rebind_seq (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .tick_lsb            (tick[0]),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_port            (cmd_port),
    .cmd_host            (cmd_host),
    .cmd_vb              (cmd_vb),
    .cmd_result          (cmd_result),
    .drain_timeout       (drain_timeout),
    .posted_timeout      (posted_timeout),
    .msi_addr            (msi_addr),
    .msi_data            (msi_data),
    .vs_bus              (vs_bus),
    .seq_busy            (seq_busy),
    .seq_state           (seq_state),
    .seq_drain_timed_out (seq_drain_timed_out),
    .seq_aborts_dropped  (seq_aborts_dropped),
    .port_quiesce        (port_quiesce),
    .port_bound          (port_bound),
    .port_host           (port_host),
    .port_vb             (port_vb),
    .port_entry          (port_entry),
    .port_late           (port_late),
    .vb_bound            (vb_bound),
    .vb_port             (vb_port),
    .port_link_up        (port_link_up),
    .port_posted_empty   (port_posted_empty),
    .rt_write_valid      (rt_write_valid),
    .rt_write_index      (rt_write_index),
    .rt_write_entry      (rt_write_entry),
    .seq_op_valid        (seq_op_valid),
    .seq_op_write        (seq_op_write),
    .seq_op_vbg          (seq_op_vbg),
    .seq_op_word         (seq_op_word),
    .seq_op_data         (seq_op_data),
    .seq_op_mask         (seq_op_mask),
    .seq_op_ready        (seq_op_ready),
    .seq_resp_valid      (seq_resp_valid),
    .seq_resp_data       (seq_resp_data),
    .req_port_pending    (req_port_pending),
    .count               (count),
    .scan_start          (scan_start),
    .scan_port           (scan_port),
    .scan_completer_id   (scan_completer_id),
    .scan_busy           (scan_busy),
    .msi_valid           (msi_valid),
    .msi_hdr             (msi_hdr),
    .msi_sb              (msi_sb),
    .msi_take            (msi_take),
    .drop_aborts         (drop_aborts),
    .aborts_pending      (aborts_pending),
    .abort_waiting       (abort_waiting)
  );

  // egress insertion
  pbu_egress_insert u_egress_insert (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .port_posted_empty (port_posted_empty),
    .slot_free         (slot_free),
    .slot_reserve      (slot_reserve),
    .slot_write        (slot_write),
    .slot_hdr          (slot_hdr),
    .slot_sb           (slot_sb),
    .slot_unreserve    (slot_unreserve),
    .req_alloc_valid   (req_alloc_valid),
    .req_alloc_host    (req_alloc_host),
    .req_alloc_tag     (req_alloc_tag),
    .req_accept_valid  (req_accept_valid),
    .req_accept_host   (req_accept_host),
    .req_accept_tag    (req_accept_tag),
    .req_held_valid    (req_held_valid),
    .req_held_host     (req_held_host),
    .req_held_tag      (req_held_tag),
    .msi_valid         (msi_valid),
    .msi_hdr           (msi_hdr),
    .msi_sb            (msi_sb),
    .msi_take          (msi_take),
    .drop_aborts       (drop_aborts),
    .aborts_pending    (aborts_pending),
    .abort_waiting     (abort_waiting),
    .ins_valid         (ins_valid),
    .ins_hdr           (ins_hdr),
    .ins_sb            (ins_sb),
    .ins_take          (ins_take),
    .cnt_abort_sent    (cnt_abort_sent),
    .cnt_abort_dropped (cnt_abort_dropped)
  );

  // registers
  pbu_regs #(
    .WINDOW_ENTRIES (WINDOW_ENTRIES)
  ) u_regs (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .bus_valid              (bus_valid),
    .bus_write              (bus_write),
    .bus_addr               (bus_addr),
    .bus_wdata              (bus_wdata),
    .bus_done               (bus_done),
    .bus_rdata              (bus_rdata),
    .bus_error              (bus_error),
    .tick                   (tick),
    .cmd_valid              (cmd_valid),
    .cmd_op                 (cmd_op),
    .cmd_port               (cmd_port),
    .cmd_host               (cmd_host),
    .cmd_vb                 (cmd_vb),
    .cmd_result             (cmd_result),
    .drain_timeout          (drain_timeout),
    .posted_timeout         (posted_timeout),
    .msi_addr               (msi_addr),
    .msi_data               (msi_data),
    .vs_bus                 (vs_bus),
    .bridge_id              (bridge_id),
    .seq_busy               (seq_busy),
    .seq_state              (seq_state),
    .seq_drain_timed_out    (seq_drain_timed_out),
    .seq_aborts_dropped     (seq_aborts_dropped),
    .port_late              (port_late),
    .port_bound             (port_bound),
    .port_host              (port_host),
    .port_vb                (port_vb),
    .port_quiesce           (port_quiesce),
    .count                  (count),
    .port_present           (port_present),
    .port_link_up           (port_link_up),
    .port_posted_empty      (port_posted_empty),
    .fm_op_valid            (fm_op_valid),
    .fm_op_write            (fm_op_write),
    .fm_op_vbg              (fm_op_vbg),
    .fm_op_word             (fm_op_word),
    .fm_op_data             (fm_op_data),
    .fm_op_mask             (fm_op_mask),
    .fm_op_ready            (fm_op_ready),
    .fm_resp_valid          (fm_resp_valid),
    .fm_resp_data           (fm_resp_data),
    .cnt_unexpected         (cnt_unexpected),
    .cnt_unexpected_port    (cnt_unexpected_port),
    .cnt_requester_mismatch (cnt_requester_mismatch),
    .cnt_port_mismatch      (cnt_port_mismatch),
    .cnt_late               (cnt_late),
    .cnt_tag_reuse          (cnt_tag_reuse),
    .cnt_unsupported        (cnt_unsupported),
    .cnt_parity_req         (cnt_parity_req),
    .cnt_parity_cpl         (cnt_parity_cpl),
    .cnt_abort_sent         (cnt_abort_sent),
    .cnt_abort_dropped      (cnt_abort_dropped),
    .age_valid              (age_valid),
    .age_port               (age_port),
    .age_value              (age_value)
  );

  // APB bridge, core side
  pbu_apb_bridge u_apb_bridge (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .apb_req    (apb_req),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata),
    .core_error (core_error),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata),
    .bus_error  (bus_error)
  );

  // APB slave
  pbu_apb_slave u_apb_slave (
    .pclk        (pclk),
    .prst_sync_n (prst_sync_n),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .apb_req     (apb_req),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .core_ack    (core_ack),
    .core_busy   (core_busy),
    .core_rdata  (core_rdata),
    .core_error  (core_error)
  );

endmodule
