// Route lookup table

module pbu_route_lookup
  import pbu_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_mode,
  input  logic         advance,

  // lookup key, taken into the address copies at edge 1
  input  logic [1:0]   key_host,
  input  logic         key_memory,
  input  logic         key_config,
  input  logic         key_low,
  input  logic [43:0]  key_address,
  input  logic [7:0]   key_bus,

  // result at stage 3
  input  logic [15:0]  port_quiesce,
  output logic         match,
  output logic [3:0]   match_port,
  output logic         match_secondary,

  // whole-entry write from the sequencer
  input  logic         rt_write_valid,
  input  logic [4:0]   rt_write_index,
  input  route_entry_t rt_write_entry,

  // field write from a shadow word
  input  logic         field_write_valid,
  input  logic [4:0]   field_write_index,
  input  logic [1:0]   field_write_word,
  input  logic [63:0]  field_write_data
);

  localparam int GROUPS = (WINDOW_ENTRIES + 3) / 4;

  // address copy of one group
  typedef struct packed {
    logic [1:0]  host;
    logic        memory;
    logic        config_type1;
    logic        low;
    logic [43:0] address;
    logic [7:0]  bus;
  } key_t;

  // Compare by a balanced tree of greater and equal terms, because a ripple compare of the
  // 44-bit window does not fit the cycle.
  function automatic logic greater(input logic [63:0] left, input logic [63:0] right);
    logic [63:0] above;
    logic [63:0] same;

    above = left & ~right;
    same = ~(left ^ right);
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        above[i] = above[i + span] | (same[i + span] & above[i]);
        same[i] = same[i + span] & same[i];
      end
    end
    return above[0];
  endfunction

  route_entry_t                entry [WINDOW_ENTRIES];
  logic [WINDOW_ENTRIES-1:0]   entry_write;
  logic [WINDOW_ENTRIES-1:0]   compare_hit;
  logic [WINDOW_ENTRIES-1:0]   compare_secondary;
  logic [WINDOW_ENTRIES-1:0]   hit;
  logic [WINDOW_ENTRIES-1:0]   secondary_equal;
  logic [WINDOW_ENTRIES-1:0]   quiesced;
  logic [WINDOW_ENTRIES-1:0]   live;
  logic [WINDOW_ENTRIES-1:0]   select;

  key_t key_in;

  assign key_in.host = key_host;
  assign key_in.memory = key_memory;
  assign key_in.config_type1 = key_config;
  assign key_in.low = key_low;
  assign key_in.address = key_address;
  assign key_in.bus = key_bus;

  // Each group keeps its own copy of the key so that one register drives at most four
  // comparators. Synthesis must keep the copies apart.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    key_t address_copy;

    // load key copy
    always_ff @(posedge clk) begin
      if (advance) begin
        address_copy <= key_in;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : slot
      localparam int I = 4 * g + k;

      if (I < WINDOW_ENTRIES) begin : used
        logic host_ok;
        logic memory_window;
        logic prefetch_window;
        logic bus_window;

        // compare windows
        assign host_ok = entry[I].valid & (entry[I].host == address_copy.host);
        assign memory_window = address_copy.low
                             & ~greater(64'(entry[I].mem_base), 64'(address_copy.address[11:0]))
                             & ~greater(64'(address_copy.address[11:0]), 64'(entry[I].mem_limit));
        assign prefetch_window = ~greater(64'(entry[I].pref_base), 64'(address_copy.address))
                               & ~greater(64'(address_copy.address), 64'(entry[I].pref_limit));
        assign bus_window = ~greater(64'(entry[I].secondary), 64'(address_copy.bus))
                          & ~greater(64'(address_copy.bus), 64'(entry[I].subordinate));

        // combine by request kind
        assign compare_hit[I] = host_ok
                              & ((address_copy.memory & entry[I].mse & (memory_window | prefetch_window))
                              | (address_copy.config_type1 & bus_window));
        assign compare_secondary[I] = address_copy.bus == entry[I].secondary;
      end
    end
  end

  // An entry written at the edge that registers the hit vector, or at an edge that holds it,
  // takes no part in that lookup, because its port and quiesce bit at stage 3 would no longer
  // belong to the compared fields.
  always_ff @(posedge clk) begin
    if (advance) begin
      hit <= compare_hit & ~entry_write;
      secondary_equal <= compare_secondary;
    end else begin
      hit <= hit & ~entry_write;
    end
  end

  // mask quiesced ports
  for (genvar i = 0; i < WINDOW_ENTRIES; i++) begin : mask
    assign quiesced[i] = port_quiesce[entry[i].port];
  end

  assign live = hit & ~quiesced;

  // pick lowest live index
  for (genvar i = 0; i < WINDOW_ENTRIES; i++) begin : priority_select
    if (i == 0) begin : first
      assign select[i] = live[i];
    end else begin : later
      assign select[i] = live[i] & ~(|live[i-1:0]);
    end
  end

  // select port of match
  always_comb begin
    match_port = 4'd0;
    for (int i = 0; i < WINDOW_ENTRIES; i++) begin
      match_port = match_port | ({4{select[i]}} & entry[i].port);
    end
  end

  assign match = |live;
  assign match_secondary = |(select & secondary_equal);

  // entry storage
  for (genvar i = 0; i < WINDOW_ENTRIES; i++) begin : table_entry
    logic         whole_write;
    logic         field_write;
    logic         gate_enable;
    logic         entry_clk;
    route_entry_t stored;
    route_entry_t written;
    route_entry_t next;

    assign whole_write = rt_write_valid & (rt_write_index == 5'(i));
    assign field_write = field_write_valid & (field_write_index == 5'(i));
    assign entry_write[i] = whole_write | field_write;

    // Keep the gate open during reset, so that the synchronous clear of the valid bit
    // reaches the entry.
    assign gate_enable = entry_write[i] | ~rst_sync_n;

    pbu_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    // take whole entry
    assign written = whole_write ? rt_write_entry : entry[i];

    // overlay fields of a shadow word
    always_comb begin
      next = written;
      if (field_write) begin
        case (field_write_word)
          2'd0: begin
            next.mse = field_write_data[1];
            next.secondary = field_write_data[47:40];
            next.subordinate = field_write_data[55:48];
          end
          2'd1: begin
            next.mem_base = field_write_data[15:4];
            next.mem_limit = field_write_data[31:20];
            next.pref_base[11:0] = field_write_data[47:36];
            next.pref_limit[11:0] = field_write_data[63:52];
          end
          2'd2: begin
            next.pref_base[43:12] = field_write_data[31:0];
            next.pref_limit[43:12] = field_write_data[63:32];
          end
          default: begin
          end
        endcase
      end
    end

    // store entry
    always_ff @(posedge entry_clk) begin
      if (!rst_sync_n) begin
        stored.valid <= 1'b0;
      end else begin
        stored.valid <= next.valid;
      end
      stored.host <= next.host;
      stored.port <= next.port;
      stored.mse <= next.mse;
      stored.secondary <= next.secondary;
      stored.subordinate <= next.subordinate;
      stored.mem_base <= next.mem_base;
      stored.mem_limit <= next.mem_limit;
      stored.pref_base <= next.pref_base;
      stored.pref_limit <= next.pref_limit;
    end

    assign entry[i] = stored;
  end

  // check writes
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(field_write_valid & (field_write_word == 2'd3)))
    else $error("route field write from the binding word");

endmodule
