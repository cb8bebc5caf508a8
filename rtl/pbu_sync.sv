// Two-flop level synchroniser

module pbu_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic sync_first_stage;
  logic sync_second_stage;

  // Leave both stages without reset, so that they track the far side through a reset of either domain.
  always_ff @(posedge clk) begin
    sync_first_stage <= async_in;
    sync_second_stage <= sync_first_stage;
  end

  assign sync_out = sync_second_stage;

endmodule
