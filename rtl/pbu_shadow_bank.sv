// Shadow state bank

module pbu_shadow_bank (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        read_valid,
  input  logic [6:0]  read_row,

  input  logic        write_valid,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,

  output logic [63:0] read_data
);

  logic [127:0] word_valid;
  logic         read_word_valid;
  logic [63:0]  macro_data;

  // mark written words
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      word_valid <= '0;
    end else if (write_valid) begin
      word_valid[write_row] <= 1'b1;
    end
  end

  // Sample the word-valid bit with the read, so that it stays paired with the macro's held
  // read data.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_word_valid <= 1'b0;
    end else if (read_valid) begin
      read_word_valid <= word_valid[read_row];
    end
  end

  pbu_sram_128x64 u_sram (
    .clk(clk),
    .ce_in(read_valid | write_valid),
    .we_in(write_valid & ~read_valid),
    .addr_in(read_valid ? read_row : write_row),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  // read unwritten words as zero
  assign read_data = macro_data & {64{read_word_valid}};

  // check port use
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(read_valid & write_valid))
    else $error("shadow bank read and write at one edge");

endmodule
