// Shadow state of the virtual bridges

module pbu_shadow (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_mode,
  input  logic        advance,

  // stage 1 access, read at the next advance edge
  input  logic        s1_access,
  input  logic [7:0]  s1_word,

  // stage 2 access, merged at the next advance edge
  input  logic        s2_access,
  input  logic [7:0]  s2_word,
  input  logic        s2_capture,
  input  logic        s2_write,
  input  logic [63:0] s2_mask,
  input  logic [63:0] s2_data,
  input  logic [63:0] s2_clear,
  output logic [63:0] s2_old_word,
  output logic [63:0] s2_new_word,

  // holding register
  output logic [63:0] hold_data
);

  logic        hold_valid;
  logic [7:0]  hold_word;
  logic        hold_load;
  logic        hold_gate_enable;
  logic        hold_clk;
  logic [1:0]  read_bank;
  logic [1:0]  write_bank;
  logic [63:0] bank_data [2];
  logic        forward;

  // claim banks for reads
  assign read_bank[0] = advance & s1_access & ~s1_word[1];
  assign read_bank[1] = advance & s1_access & s1_word[1];

  // Write the held word only at an advance edge, so that a read held in stage 2 by a stall
  // never sees its word move from the holding register into the bank behind its back.
  assign write_bank[0] = advance & hold_valid & ~hold_word[1] & ~read_bank[0];
  assign write_bank[1] = advance & hold_valid & hold_word[1] & ~read_bank[1];

  pbu_shadow_bank u_bank_0 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .read_valid(read_bank[0]),
    .read_row({s1_word[7:2], s1_word[0]}),
    .write_valid(write_bank[0]),
    .write_row({hold_word[7:2], hold_word[0]}),
    .write_data(hold_data),
    .read_data(bank_data[0])
  );

  pbu_shadow_bank u_bank_1 (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .read_valid(read_bank[1]),
    .read_row({s1_word[7:2], s1_word[0]}),
    .write_valid(write_bank[1]),
    .write_row({hold_word[7:2], hold_word[0]}),
    .write_data(hold_data),
    .read_data(bank_data[1])
  );

  // forward held word
  assign forward = hold_valid & (hold_word == s2_word);
  assign s2_old_word = forward ? hold_data : bank_data[s2_word[1]];

  // merge under mask
  assign s2_new_word = ((s2_old_word & ~s2_mask) | (s2_data & s2_mask)) & ~s2_clear;

  // track held word
  assign hold_load = advance & s2_access & s2_capture;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= s2_write;
    end else if (write_bank[0] | write_bank[1]) begin
      hold_valid <= 1'b0;
    end
  end

  assign hold_gate_enable = hold_load;

  pbu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_gate_enable),
    .test_enable(scan_mode),
    .gated_clk(hold_clk)
  );

  // load holding register
  always_ff @(posedge hold_clk) begin
    hold_word <= s2_word;
    hold_data <= s2_new_word;
  end

  // A capture edge is always a bubble behind the merging access, so the bank is free and a
  // waiting word leaves at that same edge.
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(hold_load & s1_access))
    else $error("shadow merge without a bubble behind it");
  assert property (@(posedge clk) disable iff (!rst_sync_n)
    !(hold_load & hold_valid & ~(write_bank[0] | write_bank[1])))
    else $error("shadow merge would replace a waiting word");

endmodule
