// Fabric manager registers

module pbu_regs
  import pbu_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 16
) (
  input  logic          clk,
  input  logic          rst_sync_n,

  // register bus from the APB bridge
  input  logic          bus_valid,
  input  logic          bus_write,
  input  logic [11:0]   bus_addr,
  input  logic [31:0]   bus_wdata,
  output logic          bus_done,
  output logic [31:0]   bus_rdata,
  output logic          bus_error,

  // time base
  output logic [15:0]   tick,

  // commands to the sequencer
  output logic          cmd_valid,
  output logic [1:0]    cmd_op,
  output logic [3:0]    cmd_port,
  output logic [1:0]    cmd_host,
  output logic [3:0]    cmd_vb,
  input  logic [2:0]    cmd_result,

  // settings
  output logic [15:0]   drain_timeout,
  output logic [15:0]   posted_timeout,
  output logic [127:0]  msi_addr,
  output logic [127:0]  msi_data,
  output logic [31:0]   vs_bus,
  output logic [31:0]   bridge_id,

  // sequencer and port status
  input  logic          seq_busy,
  input  logic [3:0]    seq_state,
  input  logic          seq_drain_timed_out,
  input  logic          seq_aborts_dropped,
  input  logic [15:0]   port_late,
  input  logic [15:0]   port_bound,
  input  logic [31:0]   port_host,
  input  logic [63:0]   port_vb,
  input  logic [15:0]   port_quiesce,
  input  logic [175:0]  count,
  input  logic [15:0]   port_present,
  input  logic [15:0]   port_link_up,
  input  logic [15:0]   port_posted_empty,

  // shadow word access through the request lane
  output logic          fm_op_valid,
  output logic          fm_op_write,
  output logic [5:0]    fm_op_vbg,
  output logic [1:0]    fm_op_word,
  output logic [63:0]   fm_op_data,
  output logic [63:0]   fm_op_mask,
  input  logic          fm_op_ready,
  input  logic          fm_resp_valid,
  input  logic [63:0]   fm_resp_data,

  // counter events
  input  logic          cnt_unexpected,
  input  logic [3:0]    cnt_unexpected_port,
  input  logic          cnt_requester_mismatch,
  input  logic          cnt_port_mismatch,
  input  logic          cnt_late,
  input  logic          cnt_tag_reuse,
  input  logic          cnt_unsupported,
  input  logic          cnt_parity_req,
  input  logic          cnt_parity_cpl,
  input  logic          cnt_abort_sent,
  input  logic          cnt_abort_dropped,

  // completion ages
  input  logic          age_valid,
  input  logic [3:0]    age_port,
  input  logic [15:0]   age_value
);

  localparam int COUNTERS = 10;
  localparam logic [7:0] VERSION = 8'h02;

  // word offsets in the first 128 bytes
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CMD = 5'd1;
  localparam logic [4:0] WORD_STATUS = 5'd2;
  localparam logic [4:0] WORD_DRAIN = 5'd3;
  localparam logic [4:0] WORD_POSTED = 5'd4;
  localparam logic [4:0] WORD_TICK = 5'd5;
  localparam logic [4:0] WORD_BRIDGE_ID = 5'd6;
  localparam logic [4:0] WORD_SHADOW_INDEX = 5'd20;
  localparam logic [4:0] WORD_SHADOW_LO = 5'd21;
  localparam logic [4:0] WORD_SHADOW_HI = 5'd22;
  localparam logic [4:0] WORD_SHADOW_CTRL = 5'd23;

  // word offset in the counter region
  localparam logic [4:0] WORD_UNEXPECTED_SOURCE = 5'd10;

  // SHADOW_CTRL codes
  localparam logic [31:0] SHADOW_READ = 32'd1;
  localparam logic [31:0] SHADOW_WRITE = 32'd2;

  // stored registers
  logic [15:0] cmd_value;
  logic [2:0]  result;
  logic [29:0] msi_address [4];
  logic [31:0] msi_value [4];
  logic [7:0]  bus_number [4];
  logic [5:0]  shadow_bridge;
  logic [1:0]  shadow_word;
  logic [31:0] shadow_lo;
  logic [31:0] shadow_hi;
  logic        fm_waiting;
  logic [15:0] port_age [PORTS];
  logic [15:0] counter [COUNTERS];
  logic [9:0]  prescale;
  logic        source_held;
  logic [3:0]  source_port;

  // decode
  logic [4:0]  word;
  logic        aligned;
  logic        region_low;
  logic        region_port;
  logic        region_counter;
  logic        low_mapped;
  logic        counter_mapped;
  logic        mapped;
  logic        write_access;
  logic        low_write;
  logic        shadow_start;
  logic        fm_done;
  logic [31:0] low_data;
  logic [31:0] port_data;
  logic [31:0] counter_data;
  logic [31:0] read_data;
  logic [31:0] status;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic        source_clear;
  logic        source_load;
  logic [15:0] age_current;
  logic        age_raise;

  // decode the address
  // Treat an address with a byte offset as unmapped, so the offset bits are decoded rather than ignored.
  assign word = bus_addr[6:2];
  assign aligned = (bus_addr[1:0] == 2'b00);
  assign region_low = aligned & (bus_addr[11:7] == 5'd0);
  assign region_port = aligned & (bus_addr[11:7] == 5'd1);
  assign region_counter = aligned & (bus_addr[11:7] == 5'd2);
  assign counter_mapped = (word <= WORD_UNEXPECTED_SOURCE);
  assign mapped = (region_low & low_mapped) | region_port | (region_counter & counter_mapped);
  assign write_access = bus_valid & bus_write & mapped;
  assign low_write = write_access & region_low;
  assign shadow_start = low_write & (word == WORD_SHADOW_CTRL) & ((bus_wdata == SHADOW_READ) | (bus_wdata == SHADOW_WRITE));

  // status word
  assign status = {port_late, 4'd0, seq_state, 2'd0, seq_aborts_dropped, seq_drain_timed_out, result, seq_busy};

  // read the first 128 bytes
  always_comb begin
    low_mapped = 1'b1;
    low_data = 32'd0;
    case (word)
      WORD_ID: low_data = {VERSION, 8'(PORTS), 8'(HOSTS), 8'(WINDOW_ENTRIES)};
      WORD_CMD: low_data = {16'd0, cmd_value};
      WORD_STATUS: low_data = status;
      WORD_DRAIN: low_data = {16'd0, drain_timeout};
      WORD_POSTED: low_data = {16'd0, posted_timeout};
      WORD_TICK: low_data = {16'd0, tick};
      WORD_BRIDGE_ID: low_data = bridge_id;
      5'd8, 5'd10, 5'd12, 5'd14: low_data = {msi_address[word[2:1]], 2'b00};
      5'd9, 5'd11, 5'd13, 5'd15: low_data = msi_value[word[2:1]];
      5'd16, 5'd17, 5'd18, 5'd19: low_data = {24'd0, bus_number[word[1:0]]};
      WORD_SHADOW_INDEX: low_data = {22'd0, shadow_word, 2'd0, shadow_bridge};
      WORD_SHADOW_LO: low_data = shadow_lo;
      WORD_SHADOW_HI: low_data = shadow_hi;
      WORD_SHADOW_CTRL: low_data = 32'd0;
      default: low_mapped = 1'b0;
    endcase
  end

  // read the port status and ages
  always_comb begin
    if (!word[4]) begin
      port_data = {9'd0, port_posted_empty[word[3:0]], port_link_up[word[3:0]], port_present[word[3:0]], port_late[word[3:0]], port_quiesce[word[3:0]], port_vb[4*word[3:0] +: 4], port_host[2*word[3:0] +: 2], port_bound[word[3:0]], count[COUNT_BITS*word[3:0] +: COUNT_BITS]};
    end else begin
      port_data = {16'd0, port_age[word[3:0]]};
    end
  end

  // read the counters
  always_comb begin
    counter_data = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (word == 5'(i)) begin
        counter_data = {16'd0, counter[i]};
      end
    end
    if (word == WORD_UNEXPECTED_SOURCE) begin
      counter_data = {source_held, 27'd0, source_port};
    end
  end

  // choose the region
  always_comb begin
    read_data = 32'd0;
    if (region_low) begin
      read_data = low_data;
    end else if (region_port) begin
      read_data = port_data;
    end else if (region_counter) begin
      read_data = counter_data;
    end
  end

  // answer the bus
  // A shadow transfer answers only when the request lane returns the word.
  assign fm_done = fm_resp_valid & (fm_waiting | (fm_op_valid & fm_op_ready));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bus_done <= 1'b0;
      bus_rdata <= 32'd0;
      bus_error <= 1'b0;
    end else begin
      bus_done <= (bus_valid & ~shadow_start) | fm_done;
      if (bus_valid) begin
        bus_rdata <= bus_write ? 32'd0 : read_data;
        bus_error <= ~mapped;
      end
    end
  end

  // command and its result
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cmd_value <= 16'd0;
      cmd_valid <= 1'b0;
      result <= RESULT_ACCEPTED;
    end else begin
      cmd_valid <= low_write & (word == WORD_CMD);
      if (low_write && (word == WORD_CMD)) begin
        cmd_value <= {bus_wdata[15:12], 2'd0, bus_wdata[9:8], bus_wdata[7:4], 2'd0, bus_wdata[1:0]};
      end
      if (cmd_valid) begin
        result <= cmd_result;
      end
    end
  end

  assign cmd_op = cmd_value[1:0];
  assign cmd_port = cmd_value[7:4];
  assign cmd_host = cmd_value[9:8];
  assign cmd_vb = cmd_value[15:12];

  // settings
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_timeout <= 16'd64;
      posted_timeout <= 16'd64;
      bridge_id <= 32'd0;
      shadow_bridge <= 6'd0;
      shadow_word <= 2'd0;
      for (int h = 0; h < HOSTS; h++) begin
        msi_address[h] <= 30'd0;
        msi_value[h] <= 32'd0;
        bus_number[h] <= 8'd0;
      end
    end else if (low_write) begin
      case (word)
        WORD_DRAIN: drain_timeout <= bus_wdata[15:0];
        WORD_POSTED: posted_timeout <= bus_wdata[15:0];
        WORD_BRIDGE_ID: bridge_id <= bus_wdata;
        5'd8, 5'd10, 5'd12, 5'd14: msi_address[word[2:1]] <= bus_wdata[31:2];
        5'd9, 5'd11, 5'd13, 5'd15: msi_value[word[2:1]] <= bus_wdata;
        5'd16, 5'd17, 5'd18, 5'd19: bus_number[word[1:0]] <= bus_wdata[7:0];
        WORD_SHADOW_INDEX: begin
          shadow_bridge <= bus_wdata[5:0];
          shadow_word <= bus_wdata[9:8];
        end
        default: begin
        end
      endcase
    end
  end

  // flatten the host settings
  always_comb begin
    for (int h = 0; h < HOSTS; h++) begin
      msi_addr[32*h +: 32] = {msi_address[h], 2'b00};
      msi_data[32*h +: 32] = msi_value[h];
      vs_bus[8*h +: 8] = bus_number[h];
    end
  end

  // shadow word access
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fm_op_valid <= 1'b0;
      fm_op_write <= 1'b0;
      fm_waiting <= 1'b0;
      shadow_lo <= 32'd0;
      shadow_hi <= 32'd0;
    end else begin
      if (shadow_start) begin
        fm_op_valid <= 1'b1;
        fm_op_write <= (bus_wdata == SHADOW_WRITE);
      end else if (fm_op_valid && fm_op_ready) begin
        fm_op_valid <= 1'b0;
        fm_waiting <= 1'b1;
      end
      if (fm_done) begin
        fm_waiting <= 1'b0;
      end
      if (low_write && (word == WORD_SHADOW_LO)) begin
        shadow_lo <= bus_wdata;
      end else if (fm_done && !fm_op_write) begin
        shadow_lo <= fm_resp_data[31:0];
      end
      if (low_write && (word == WORD_SHADOW_HI)) begin
        shadow_hi <= bus_wdata;
      end else if (fm_done && !fm_op_write) begin
        shadow_hi <= fm_resp_data[63:32];
      end
    end
  end

  assign fm_op_vbg = shadow_bridge;
  assign fm_op_word = shadow_word;
  assign fm_op_data = {shadow_hi, shadow_lo};
  assign fm_op_mask = {64{1'b1}};

  // port ages
  // A final completion in the cycle of a clearing write is kept, so the clear never hides it.
  assign age_current = port_age[age_port];
  assign age_raise = age_valid & (age_value > age_current);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int p = 0; p < PORTS; p++) begin
        port_age[p] <= 16'd0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (write_access && region_port && word[4] && (word[3:0] == 4'(p))) begin
          port_age[p] <= (age_valid && (age_port == 4'(p))) ? age_value : 16'd0;
        end else if (age_raise && (age_port == 4'(p))) begin
          port_age[p] <= age_value;
        end
      end
    end
  end

  // event counters
  // An event in the cycle of a clearing write is counted after the clear.
  assign counter_event = {cnt_abort_dropped, cnt_abort_sent, cnt_parity_cpl, cnt_parity_req, cnt_unsupported, cnt_tag_reuse, cnt_late, cnt_port_mismatch, cnt_requester_mismatch, cnt_unexpected};

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = write_access & region_counter & (word == 5'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= {15'd0, counter_event[i]};
        end else if (counter_event[i] && (counter[i] != 16'hFFFF)) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

  // source port of the first unexpected completion
  // The clear is decoded from the bus alone, because a write to this word is always mapped, and registered, so that
  // it acts one edge after the write is decoded. No port shows that edge, since the write crosses from pclk. A
  // completion counted at the edge where the clear acts is kept after it, as the counters do.
  always_ff @(posedge clk) begin
    source_clear <= bus_valid & bus_write & region_counter & (word == WORD_UNEXPECTED_SOURCE);
  end

  assign source_load = cnt_unexpected & (source_clear | ~source_held);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      source_held <= 1'b0;
      source_port <= 4'd0;
    end else begin
      source_held <= cnt_unexpected | (source_held & ~source_clear);
      if (source_load) begin
        source_port <= cnt_unexpected_port;
      end else if (source_clear) begin
        source_port <= 4'd0;
      end
    end
  end

  // tick, one advance every 1,024 cycles
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      prescale <= 10'd0;
      tick <= 16'd0;
    end else begin
      prescale <= prescale + 10'd1;
      if (prescale == 10'd1023) begin
        tick <= tick + 16'd1;
      end
    end
  end

endmodule
