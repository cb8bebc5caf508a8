// Request lane

module pbu_req_lane
  import pbu_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 16
) (
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_mode,
  input  logic [15:0]   tick,

  // ingress
  input  logic          req_in_valid,
  input  logic [127:0]  req_in_hdr,
  input  logic [15:0]   req_in_sb,
  output logic          req_in_ready,

  // egress
  output logic          req_out_valid,
  output logic [127:0]  req_out_hdr,
  output logic [15:0]   req_out_sb,
  input  logic          req_out_ready,

  // port status
  input  logic [15:0]   port_present,
  input  logic [15:0]   port_link_up,

  // tracker
  output logic          req_alloc_valid,
  output logic [1:0]    req_alloc_host,
  output logic [7:0]    req_alloc_tag,
  output logic [63:0]   req_alloc_entry,
  output logic          req_accept_valid,
  output logic [1:0]    req_accept_host,
  output logic [7:0]    req_accept_tag,
  output logic [4:0]    req_held_valid,
  output logic [9:0]    req_held_host,
  output logic [39:0]   req_held_tag,
  input  logic          wb_space_ok,

  // sequencer
  input  logic [15:0]   port_quiesce,
  input  logic [63:0]   vb_bound,
  input  logic [255:0]  vb_port,
  input  logic [79:0]   port_entry,
  input  logic [15:0]   port_bound,
  input  logic          rt_write_valid,
  input  logic [4:0]    rt_write_index,
  input  route_entry_t  rt_write_entry,
  input  logic          seq_op_valid,
  input  logic          seq_op_write,
  input  logic [5:0]    seq_op_vbg,
  input  logic [1:0]    seq_op_word,
  input  logic [63:0]   seq_op_data,
  input  logic [63:0]   seq_op_mask,
  output logic          seq_op_ready,
  output logic          seq_resp_valid,
  output logic [63:0]   seq_resp_data,
  output logic [15:0]   req_port_pending,

  // registers
  input  logic          fm_op_valid,
  input  logic          fm_op_write,
  input  logic [5:0]    fm_op_vbg,
  input  logic [1:0]    fm_op_word,
  input  logic [63:0]   fm_op_data,
  input  logic [63:0]   fm_op_mask,
  output logic          fm_op_ready,
  output logic          fm_resp_valid,
  output logic [63:0]   fm_resp_data,
  input  logic [31:0]   vs_bus,
  input  logic [31:0]   bridge_id,
  output logic          cnt_unsupported,
  output logic          cnt_parity_req
);

  // configuration dwords kept in a shadow word
  typedef struct packed {
    logic d04;
    logic d18;
    logic d20;
    logic d24;
    logic d28;
    logic d2c;
    logic d50;
    logic d58;
  } word_dword_t;

  // request class
  typedef struct packed {
    logic memory_read;
    logic memory_write;
    logic config0;
    logic config1;
    logic config_write;
    logic nonposted;
  } class_t;

  // configuration dwords with contents, by byte offset
  typedef struct packed {
    logic d00;
    logic d04;
    logic d08;
    logic d0c;
    logic d18;
    logic d20;
    logic d24;
    logic d28;
    logic d2c;
    logic d34;
    logic d40;
    logic d50;
    logic d54;
    logic d58;
  } dword_t;

  // test for a non-posted request
  function automatic logic nonposted(input logic [7:0] format_type);
    logic [2:0] format;
    logic [4:0] kind;
    logic       memory;
    logic       io;
    logic       config_any;
    logic       message;
    logic       completion;
    logic       atomic;
    logic       other;

    format = format_type[7:5];
    kind = format_type[4:0];
    memory = ~format[2] & (kind == 5'b00000);
    io = ~format[2] & ~format[0] & (kind == 5'b00010);
    config_any = ~format[2] & ~format[0] & (kind[4:1] == 4'b0010);
    message = ~format[2] & format[0] & (kind[4:3] == 2'b10);
    completion = ~format[2] & ~format[0] & (kind == 5'b01010);
    atomic = ~format[2] & format[1] & (kind[4:2] == 3'b011) & (kind[1:0] != 2'b11);
    other = ~(memory | io | config_any | message | completion | atomic);
    return (memory & ~format[1]) | io | config_any | atomic | (other & ~format[1]);
  endfunction

  // classify a header
  function automatic class_t classify(input logic [7:0] format_type);
    logic [2:0] format;
    logic [4:0] kind;
    logic       memory;
    logic       config_any;
    class_t     result;

    format = format_type[7:5];
    kind = format_type[4:0];
    memory = ~format[2] & (kind == 5'b00000);
    config_any = ~format[2] & ~format[0] & (kind[4:1] == 4'b0010);

    result.memory_read = memory & ~format[1];
    result.memory_write = memory & format[1];
    result.config0 = config_any & ~kind[0];
    result.config1 = config_any & kind[0];
    result.config_write = config_any & format[1];
    result.nonposted = nonposted(format_type);
    return result;
  endfunction

  // find first enabled byte
  function automatic logic [1:0] first_byte(input logic [3:0] first_be);
    return first_be[0] ? 2'd0 : first_be[1] ? 2'd1 : first_be[2] ? 2'd2 : first_be[3] ? 2'd3 : 2'd0;
  endfunction

  // count bytes of a memory read
  function automatic logic [11:0] read_byte_count(input logic [9:0] length, input logic [3:0] first_be,
                                                  input logic [3:0] last_be);
    logic [1:0]  leading;
    logic [1:0]  trailing;
    logic [11:0] count;

    leading = first_byte(first_be);
    trailing = last_be[3] ? 2'd0 : last_be[2] ? 2'd1 : last_be[1] ? 2'd2 : last_be[0] ? 2'd3 : 2'd0;

    if (length == 10'd1) begin
      casez (first_be)
        4'b1??1: count = 12'd4;
        4'b01?1: count = 12'd3;
        4'b1?10: count = 12'd3;
        4'b0011: count = 12'd2;
        4'b0110: count = 12'd2;
        4'b1100: count = 12'd2;
        default: count = 12'd1;
      endcase
    end else begin
      count = {length, 2'b00} - 12'(leading) - 12'(trailing);
    end
    return count;
  endfunction

  // widen byte enables
  function automatic logic [31:0] byte_mask(input logic [3:0] enables);
    return {{8{enables[3]}}, {8{enables[2]}}, {8{enables[1]}}, {8{enables[0]}}};
  endfunction

  // ingress skid
  logic         head_valid;
  logic [143:0] head_data;
  logic         spare_valid;
  logic [143:0] spare_data;
  logic [127:0] head_hdr;
  logic [15:0]  head_sb;
  logic         take;

  // Report each accepted non-posted request at its acceptance edge, so a queued abort of the same host and tag is
  // cancelled before the host can take it as the answer to the new request.
  assign req_accept_valid = req_in_valid & req_in_ready & nonposted(req_in_hdr[127:120]);
  assign req_accept_host = req_in_sb[1:0];
  assign req_accept_tag = req_in_hdr[79:72];

  pbu_skid_buffer #(
    .WIDTH(144)
  ) u_ingress (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .in_valid(req_in_valid),
    .in_data({req_in_hdr, req_in_sb}),
    .in_ready(req_in_ready),
    .accept_allow(wb_space_ok),
    .out_valid(head_valid),
    .out_data(head_data),
    .out_take(take),
    .spare_valid(spare_valid),
    .spare_data(spare_data)
  );

  assign head_hdr = head_data[143:16];
  assign head_sb = head_data[15:0];

  // stall from egress
  logic egress_full;
  logic advance;

  assign advance = ~egress_full;

  // choose slot source
  logic bubble_pending;
  logic op_request;
  logic op_slot;
  logic op_insert;
  logic op_from_seq;

  assign op_request = seq_op_valid | fm_op_valid;
  assign op_slot = advance & ~bubble_pending;
  assign op_insert = op_slot & op_request;
  assign op_from_seq = seq_op_valid;
  assign seq_op_ready = op_slot & seq_op_valid;
  assign fm_op_ready = op_slot & fm_op_valid & ~seq_op_valid;
  assign take = op_slot & ~op_request & head_valid;

  // Make the bubble at the skid output, so that it follows a configuration write even when the
  // skid is full and the ready pin plays no part.
  class_t head_class;

  assign head_class = classify(head_hdr[127:120]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bubble_pending <= 1'b0;
    end else if (advance) begin
      bubble_pending <= op_insert | (take & head_class.config0 & head_class.config_write);
    end
  end

  // stage 1 decode

  // check parity
  logic head_parity_error;

  assign head_parity_error = (^head_hdr[127:96] ^ head_sb[15])
                           | (^head_hdr[95:64] ^ head_sb[14])
                           | (^head_hdr[63:32] ^ head_sb[13])
                           | (^head_hdr[31:0] ^ head_sb[12]);

  // decode type 0 target
  logic   head_bridge_ok;
  logic   head_dword_base;
  dword_t head_dword;
  logic   head_word_backed;
  logic [1:0] head_word;

  assign head_bridge_ok = ~head_hdr[55] & (head_hdr[50:48] == 3'd0);
  assign head_dword_base = head_hdr[43:40] == 4'd0;
  assign head_dword.d00 = head_dword_base & (head_hdr[39:34] == 6'h00);
  assign head_dword.d04 = head_dword_base & (head_hdr[39:34] == 6'h01);
  assign head_dword.d08 = head_dword_base & (head_hdr[39:34] == 6'h02);
  assign head_dword.d0c = head_dword_base & (head_hdr[39:34] == 6'h03);
  assign head_dword.d18 = head_dword_base & (head_hdr[39:34] == 6'h06);
  assign head_dword.d20 = head_dword_base & (head_hdr[39:34] == 6'h08);
  assign head_dword.d24 = head_dword_base & (head_hdr[39:34] == 6'h09);
  assign head_dword.d28 = head_dword_base & (head_hdr[39:34] == 6'h0a);
  assign head_dword.d2c = head_dword_base & (head_hdr[39:34] == 6'h0b);
  assign head_dword.d34 = head_dword_base & (head_hdr[39:34] == 6'h0d);
  assign head_dword.d40 = head_dword_base & (head_hdr[39:34] == 6'h10);
  assign head_dword.d50 = head_dword_base & (head_hdr[39:34] == 6'h14);
  assign head_dword.d54 = head_dword_base & (head_hdr[39:34] == 6'h15);
  assign head_dword.d58 = head_dword_base & (head_hdr[39:34] == 6'h16);

  assign head_word_backed = head_dword.d04 | head_dword.d18 | head_dword.d20 | head_dword.d24
                          | head_dword.d28 | head_dword.d2c | head_dword.d50 | head_dword.d58;
  assign head_word[1] = head_dword.d28 | head_dword.d2c | head_dword.d50 | head_dword.d58;
  assign head_word[0] = head_dword.d20 | head_dword.d24 | head_dword.d50 | head_dword.d58;

  // form route key
  logic        head_four_dw;
  logic        head_memory;
  logic [43:0] head_address;
  logic        head_low;

  assign head_four_dw = head_hdr[125];
  assign head_memory = head_class.memory_read | head_class.memory_write;
  assign head_address = head_four_dw ? {head_hdr[63:32], head_hdr[31:20]} : {32'd0, head_hdr[63:52]};
  assign head_low = ~head_four_dw | (head_hdr[63:32] == 32'd0);

  logic        route_match;
  logic [3:0]  route_port;
  logic        route_secondary;
  logic        field_write_valid;
  logic [4:0]  field_write_index;
  logic [7:0]  s2_word;
  logic [63:0] shadow_new_word;

  pbu_route_lookup #(
    .WINDOW_ENTRIES(WINDOW_ENTRIES)
  ) u_route_lookup (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_mode(scan_mode),
    .advance(advance),
    .key_host(head_sb[1:0]),
    .key_memory(take & head_memory),
    .key_config(take & head_class.config1),
    .key_low(head_low),
    .key_address(head_address),
    .key_bus(head_hdr[63:56]),
    .port_quiesce(port_quiesce),
    .match(route_match),
    .match_port(route_port),
    .match_secondary(route_secondary),
    .rt_write_valid(rt_write_valid),
    .rt_write_index(rt_write_index),
    .rt_write_entry(rt_write_entry),
    .field_write_valid(field_write_valid),
    .field_write_index(field_write_index),
    .field_write_word(s2_word[1:0]),
    .field_write_data(shadow_new_word)
  );

  // stage 1 register
  logic         s1_valid;
  logic         s1_op;
  logic         s1_op_seq;
  logic         s1_op_write;
  logic         s1_access;
  logic [7:0]   s1_word;
  logic [127:0] s1_hdr;
  logic [11:0]  s1_sb;
  logic         s1_parity_error;
  class_t       s1_class;
  logic         s1_bridge_ok;
  dword_t       s1_dword;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid <= 1'b0;
      s1_op <= 1'b0;
      s1_access <= 1'b0;
    end else if (advance) begin
      s1_valid <= take;
      s1_op <= op_insert;
      s1_access <= op_insert | (take & head_class.config0 & head_bridge_ok & head_word_backed);
    end
  end

  always_ff @(posedge clk) begin
    if (op_insert) begin
      s1_word <= op_from_seq ? {seq_op_vbg, seq_op_word} : {fm_op_vbg, fm_op_word};
      s1_hdr <= op_from_seq ? {seq_op_mask, seq_op_data} : {fm_op_mask, fm_op_data};
      s1_sb <= 12'd0;
    end else if (take) begin
      s1_word <= {head_sb[1:0], head_hdr[54:51], head_word};
      s1_hdr <= head_hdr;
      s1_sb <= head_sb[11:0];
    end
  end

  // stage 1 flags
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_op_seq <= 1'b0;
      s1_op_write <= 1'b0;
      s1_parity_error <= 1'b0;
      s1_class <= '0;
      s1_bridge_ok <= 1'b0;
      s1_dword <= '0;
    end else if (op_insert) begin
      s1_op_seq <= op_from_seq;
      s1_op_write <= op_from_seq ? seq_op_write : fm_op_write;
      s1_parity_error <= 1'b0;
      s1_class <= '0;
      s1_bridge_ok <= 1'b0;
      s1_dword <= '0;
    end else if (take) begin
      s1_op_seq <= 1'b0;
      s1_op_write <= 1'b0;
      s1_parity_error <= head_parity_error;
      s1_class <= head_class;
      s1_bridge_ok <= head_bridge_ok;
      s1_dword <= head_dword;
    end
  end

  // stage 2 compare, shadow read and field preparation

  // look up bridge binding
  logic [5:0] s1_bridge;
  logic       s1_bound;
  logic [3:0] s1_bound_port;
  logic       s1_present;
  logic       s1_link;

  assign s1_bridge = s1_word[7:2];
  assign s1_bound = vb_bound[s1_bridge];
  assign s1_bound_port = vb_port[4 * s1_bridge +: 4];
  assign s1_present = s1_bound & port_present[s1_bound_port];
  assign s1_link = s1_bound & port_link_up[s1_bound_port];

  // find route entry of the bridge
  logic       s1_routed_bridge;
  logic [4:0] s1_route_index;

  assign s1_routed_bridge = s1_bound & port_bound[s1_bound_port] & (s1_word[1:0] != 2'd3);
  assign s1_route_index = port_entry[5 * s1_bound_port +: 5];

  // Decode the device and link capability dwords from the stage 1 register, which keeps them off the header
  // fan-out. Only a local configuration read returns them.
  logic s1_dword_base;
  logic s1_device_capabilities;
  logic s1_link_capabilities;
  logic s1_link_capabilities_2;

  assign s1_dword_base = s1_hdr[43:40] == 4'd0;
  assign s1_device_capabilities = s1_dword_base & (s1_hdr[39:34] == 6'h11);
  assign s1_link_capabilities = s1_dword_base & (s1_hdr[39:34] == 6'h13);
  assign s1_link_capabilities_2 = s1_dword_base & (s1_hdr[39:34] == 6'h1b);

  // build constant dwords
  logic [31:0] s1_constant;

  assign s1_constant = ({32{s1_dword.d00}} & bridge_id)
                     | ({32{s1_dword.d08}} & 32'h0604_0000)
                     | ({32{s1_dword.d0c}} & 32'h0001_0000)
                     | ({32{s1_dword.d34}} & 32'h0000_0040)
                     | ({32{s1_dword.d40}} & 32'h0162_0010)
                     | ({32{s1_device_capabilities}} & 32'h0000_8000)
                     | ({32{s1_link_capabilities}} & {4'd0, s1_word[5:2], 24'h50_0011})
                     | ({32{s1_dword.d54}} & {9'd0, s1_word[5:2], 19'h40040})
                     | ({32{s1_link_capabilities_2}} & 32'h0000_0002);

  // form completer identity
  logic [7:0]  s1_bus;
  logic [15:0] s1_completer;

  assign s1_bus = vs_bus[8 * s1_sb[1:0] +: 8];
  assign s1_completer = {s1_bus, (s1_class.config0 & s1_bridge_ok) ? {1'b0, s1_hdr[54:51]} : 5'd0, 3'd0};

  // count bytes of the request
  logic [11:0] s1_byte_count;
  logic [6:0]  s1_lower_address;
  logic [4:0]  s1_address_low;

  assign s1_address_low = s1_hdr[125] ? s1_hdr[6:2] : s1_hdr[38:34];
  assign s1_byte_count = s1_class.memory_read ? read_byte_count(s1_hdr[105:96], s1_hdr[67:64], s1_hdr[71:68])
                                              : 12'd4;
  assign s1_lower_address = s1_class.memory_read ? {s1_address_low, first_byte(s1_hdr[67:64])} : 7'd0;

  // stage 2 register
  logic         s2_valid;
  logic         s2_op;
  logic         s2_op_seq;
  logic         s2_op_write;
  logic         s2_access;
  logic [127:0] s2_hdr;
  logic [11:0]  s2_sb;
  logic         s2_parity_error;
  class_t       s2_class;
  logic         s2_bridge_ok;
  word_dword_t  s2_dword;
  logic [31:0]  s2_constant;
  logic         s2_present;
  logic         s2_link;
  logic [15:0]  s2_completer;
  logic [11:0]  s2_byte_count;
  logic [6:0]   s2_lower_address;
  logic         s2_routed_bridge;
  logic [4:0]   s2_route_index;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_valid <= 1'b0;
      s2_op <= 1'b0;
      s2_access <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_op <= s1_op;
      s2_access <= s1_access;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_word <= s1_word;
      s2_hdr <= s1_hdr;
      s2_sb <= s1_sb;
      s2_constant <= s1_constant;
      s2_present <= s1_present;
      s2_link <= s1_link;
      s2_completer <= s1_completer;
      s2_byte_count <= s1_byte_count;
      s2_lower_address <= s1_lower_address;
      s2_route_index <= s1_route_index;
    end
  end

  // stage 2 flags
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_op_seq <= 1'b0;
      s2_op_write <= 1'b0;
      s2_parity_error <= 1'b0;
      s2_class <= '0;
      s2_bridge_ok <= 1'b0;
      s2_dword <= '0;
      s2_routed_bridge <= 1'b0;
    end else if (advance) begin
      s2_op_seq <= s1_op_seq;
      s2_op_write <= s1_op_write;
      s2_parity_error <= s1_parity_error;
      s2_class <= s1_class;
      s2_bridge_ok <= s1_bridge_ok;
      s2_dword.d04 <= s1_dword.d04;
      s2_dword.d18 <= s1_dword.d18;
      s2_dword.d20 <= s1_dword.d20;
      s2_dword.d24 <= s1_dword.d24;
      s2_dword.d28 <= s1_dword.d28;
      s2_dword.d2c <= s1_dword.d2c;
      s2_dword.d50 <= s1_dword.d50;
      s2_dword.d58 <= s1_dword.d58;
      s2_routed_bridge <= s1_routed_bridge;
    end
  end

  // stage 3 decision, shadow merge and completion data

  // prepare host write
  logic [31:0] s2_rule;
  logic [31:0] s2_host_mask32;
  logic        s2_upper_half;
  logic [63:0] s2_host_mask;
  logic [63:0] s2_host_clear;
  logic [3:0]  s2_first_be;

  assign s2_first_be = s2_hdr[67:64];
  assign s2_rule = ({32{s2_dword.d04}} & 32'h0000_0546)
                 | ({32{s2_dword.d18}} & 32'h00ff_ffff)
                 | ({32{s2_dword.d20 | s2_dword.d24}} & 32'hfff0_fff0)
                 | ({32{s2_dword.d28 | s2_dword.d2c}} & 32'hffff_ffff)
                 | ({32{s2_dword.d50}} & 32'h0000_0003)
                 | ({32{s2_dword.d58}} & 32'h0000_1028);
  assign s2_host_mask32 = s2_rule & byte_mask(s2_first_be);
  assign s2_upper_half = s2_dword.d18 | s2_dword.d24 | s2_dword.d2c | s2_dword.d50;
  assign s2_host_mask = s2_upper_half ? {s2_host_mask32, 32'd0} : {32'd0, s2_host_mask32};

  // clear Slot Status change bits written as one
  assign s2_host_clear = {39'd0,
                          s2_dword.d58 & s2_first_be[3] & s2_hdr[24],
                          4'd0,
                          s2_dword.d58 & s2_first_be[2] & s2_hdr[19],
                          19'd0};

  // choose merge operands
  logic        s2_host_write;
  logic        s2_write;
  logic        s2_capture;
  logic [63:0] s2_mask;
  logic [63:0] s2_data;
  logic [63:0] s2_clear;
  logic [63:0] shadow_old_word;
  logic [63:0] shadow_hold_data;

  // drop the merge of a poisoned write
  logic s2_poisoned;

  assign s2_poisoned = s2_class.config_write & s2_hdr[110];
  assign s2_host_write = s2_valid & s2_access & s2_class.config_write & ~s2_parity_error & ~s2_poisoned;
  assign s2_write = (s2_op & s2_op_write) | s2_host_write;
  assign s2_capture = s2_op | s2_host_write;
  assign s2_mask = s2_op ? (s2_hdr[127:64] & {64{s2_op_write}}) : s2_host_mask;
  assign s2_data = s2_op ? s2_hdr[63:0] : {s2_hdr[31:0], s2_hdr[31:0]};
  assign s2_clear = s2_op ? 64'd0 : s2_host_clear;

  pbu_shadow u_shadow (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_mode(scan_mode),
    .advance(advance),
    .s1_access(s1_access),
    .s1_word(s1_word),
    .s2_access(s2_access),
    .s2_word(s2_word),
    .s2_capture(s2_capture),
    .s2_write(s2_write),
    .s2_mask(s2_mask),
    .s2_data(s2_data),
    .s2_clear(s2_clear),
    .s2_old_word(shadow_old_word),
    .s2_new_word(shadow_new_word),
    .hold_data(shadow_hold_data)
  );

  // The route entry takes the new fields at the edge that captures the merged word, so every
  // header behind the write in lane order is routed with them. The entry is the one bound to
  // the bridge when the write entered stage 2.
  assign field_write_valid = advance & s2_access & s2_write & s2_routed_bridge;
  assign field_write_index = s2_route_index;

  // format configuration dword
  logic [31:0] s2_low;
  logic [31:0] s2_high;
  logic [31:0] s2_dword_data;

  assign s2_low = shadow_old_word[31:0];
  assign s2_high = shadow_old_word[63:32];
  assign s2_dword_data = s2_constant
                       | ({32{s2_dword.d04}} & {16'h0010, s2_low[15:0]})
                       | ({32{s2_dword.d18}} & {8'd0, s2_high[23:0]})
                       | ({32{s2_dword.d20 | s2_dword.d28}} & s2_low)
                       | ({32{s2_dword.d24}} & (s2_high | 32'h0001_0001))
                       | ({32{s2_dword.d2c}} & s2_high)
                       | ({32{s2_dword.d50}} & {2'd0, s2_link, 8'd0, s2_link, 3'd0, s2_link, s2_high[15:0]})
                       | ({32{s2_dword.d58}} & {s2_low[31:23], s2_present, s2_low[21:0]});

  // Refuse devices 1 to 31 on a bridge's secondary bus, since no bridge has ARI Forwarding. The device test is
  // ready early, so the late secondary-bus match passes one gate.
  logic s2_other_device;
  logic s2_device_refused;

  assign s2_other_device = s2_class.config1 & (s2_hdr[55:51] != 5'd0);
  assign s2_device_refused = s2_other_device & route_secondary;

  // decide outcome
  logic s2_routed;
  logic s2_forward;
  logic s2_local_config;
  logic s2_unsupported;

  assign s2_routed = s2_class.memory_read | s2_class.memory_write | s2_class.config1;
  assign s2_forward = s2_valid & ~s2_parity_error & s2_routed & route_match & ~s2_device_refused;
  assign s2_local_config = s2_valid & ~s2_parity_error & s2_class.config0 & s2_bridge_ok & ~s2_poisoned;
  assign s2_unsupported = s2_valid & ~s2_parity_error & ~s2_forward & ~s2_local_config;

  // stage 3 register
  logic         s3_valid;
  logic         s3_nonposted;
  logic         s3_forward;
  logic         s3_local;
  logic         s3_with_data;
  logic         s3_success;
  logic [127:0] s3_hdr;
  logic [11:0]  s3_sb;
  logic [3:0]   s3_port;
  logic         s3_type0;
  logic [31:0]  s3_dword_data;
  logic [15:0]  s3_completer;
  logic [11:0]  s3_byte_count;
  logic [6:0]   s3_lower_address;
  logic [2:0]   s3_entry_kind;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s3_valid <= 1'b0;
      req_alloc_valid <= 1'b0;
      cnt_unsupported <= 1'b0;
      cnt_parity_req <= 1'b0;
      seq_resp_valid <= 1'b0;
      fm_resp_valid <= 1'b0;
    end else begin
      if (advance) begin
        s3_valid <= s2_valid;
      end
      req_alloc_valid <= advance & s2_forward & s2_class.nonposted;
      cnt_unsupported <= advance & s2_unsupported;
      cnt_parity_req <= advance & s2_valid & s2_parity_error;
      seq_resp_valid <= advance & s2_op & s2_op_seq;
      fm_resp_valid <= advance & s2_op & ~s2_op_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_hdr <= s2_hdr;
      s3_sb <= s2_sb;
      s3_port <= route_port;
      s3_dword_data <= s2_dword_data;
      s3_completer <= s2_completer;
      s3_byte_count <= s2_byte_count;
      s3_lower_address <= s2_lower_address;
      s3_entry_kind <= s2_class.memory_read ? ENTRY_KIND_MRD
                     : s2_class.config_write ? ENTRY_KIND_CFGWR : ENTRY_KIND_CFGRD;
    end
  end

  // stage 3 flags
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s3_nonposted <= 1'b0;
      s3_forward <= 1'b0;
      s3_local <= 1'b0;
      s3_with_data <= 1'b0;
      s3_success <= 1'b0;
      s3_type0 <= 1'b0;
    end else if (advance) begin
      s3_nonposted <= s2_class.nonposted;
      s3_forward <= s2_forward;
      s3_local <= s2_local_config | (s2_unsupported & s2_class.nonposted);
      s3_with_data <= s2_local_config & ~s2_class.config_write;
      s3_success <= s2_local_config;
      s3_type0 <= s2_class.config1 & route_secondary;
    end
  end

  // present allocation
  tracker_entry_t alloc_entry;

  assign alloc_entry.requester = s3_hdr[95:80];
  assign alloc_entry.port = s3_port;
  assign alloc_entry.byte_count = s3_byte_count;
  assign alloc_entry.lower_address = s3_lower_address;
  assign alloc_entry.attributes = {s3_hdr[114], s3_hdr[109:108]};
  assign alloc_entry.traffic_class = s3_hdr[118:116];
  assign alloc_entry.kind = s3_entry_kind;
  assign alloc_entry.issue_time = tick;

  assign req_alloc_entry = alloc_entry;
  assign req_alloc_host = s3_sb[1:0];
  assign req_alloc_tag = s3_hdr[79:72];

  // Report the non-posted requests from the skid to stage 3, since a host may send one with a tag that an abort
  // still carries. A forwarded one allocates one edge after it leaves stage 3, and the tracker sees that itself.
  assign req_held_valid = {s3_valid & s3_nonposted,
                           s2_valid & s2_class.nonposted,
                           s1_valid & s1_class.nonposted,
                           spare_valid & nonposted(spare_data[143:136]),
                           head_valid & nonposted(head_hdr[127:120])};
  assign req_held_host = {s3_sb[1:0], s2_sb[1:0], s1_sb[1:0], spare_data[1:0], head_sb[1:0]};
  assign req_held_tag = {s3_hdr[79:72], s2_hdr[79:72], s1_hdr[79:72], spare_data[95:88], head_hdr[79:72]};

  // answer operations
  assign seq_resp_data = shadow_hold_data;
  assign fm_resp_data = shadow_hold_data;

  // stage 4 egress

  // build completion
  logic [127:0] completion_hdr;
  logic [2:0]   completion_format;
  logic [2:0]   completion_status;

  assign completion_format = s3_with_data ? 3'b010 : 3'b000;
  assign completion_status = s3_success ? STATUS_SC : STATUS_UR;
  assign completion_hdr = {completion_format, 5'b01010, 1'b0, s3_hdr[118:116], 1'b0, s3_hdr[114], 4'd0,
                           s3_hdr[109:108], 2'd0, 9'd0, s3_with_data,
                           s3_completer, completion_status, 1'b0, 12'd4,
                           s3_hdr[95:72], 8'd0,
                           s3_with_data ? s3_dword_data : 32'd0};

  // choose egress header
  logic [127:0] egress_hdr;
  logic [15:0]  egress_sb;
  logic [127:0] forward_hdr;

  assign forward_hdr = {s3_hdr[127:121], s3_hdr[120] & ~s3_type0, s3_hdr[119:0]};
  assign egress_hdr = s3_local ? completion_hdr : s3_forward ? forward_hdr : s3_hdr;
  assign egress_sb = s3_forward ? {s3_sb[11:2], REQ_KIND_FORWARD, s3_port}
                   : s3_local ? {10'd0, REQ_KIND_LOCAL, 2'd0, s3_sb[1:0]}
                   : {s3_sb[11:2], REQ_KIND_DISCARD, 2'd0, s3_sb[1:0]};

  logic         egress_spare_valid;
  logic [143:0] egress_out;
  logic [143:0] egress_spare;

  pbu_egress_buffer #(
    .WIDTH(144)
  ) u_egress (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .push(advance & s3_valid),
    .push_data({egress_hdr, egress_sb}),
    .full(egress_full),
    .out_valid(req_out_valid),
    .out_data(egress_out),
    .out_ready(req_out_ready),
    .spare_valid(egress_spare_valid),
    .spare_data(egress_spare)
  );

  assign req_out_hdr = egress_out[143:16];
  assign req_out_sb = egress_out[15:0];

  // mark ports with requests past the decision
  logic stage3_pending;
  logic head_pending;
  logic spare_pending;

  assign stage3_pending = s3_valid & s3_forward;
  assign head_pending = req_out_valid & (egress_out[5:4] == REQ_KIND_FORWARD);
  assign spare_pending = egress_spare_valid & (egress_spare[5:4] == REQ_KIND_FORWARD);

  for (genvar p = 0; p < 16; p++) begin : pending
    assign req_port_pending[p] = (stage3_pending & (s3_port == 4'(p)))
                               | (head_pending & (egress_out[3:0] == 4'(p)))
                               | (spare_pending & (egress_spare[3:0] == 4'(p)));
  end

endmodule
