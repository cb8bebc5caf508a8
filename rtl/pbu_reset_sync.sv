// Reset synchroniser

module pbu_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic reset_first_stage;
  logic reset_second_stage;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      reset_first_stage <= 1'b0;
      reset_second_stage <= 1'b0;
    end else begin
      reset_first_stage <= 1'b1;
      reset_second_stage <= reset_first_stage;
    end
  end

  // Hold the output released in test mode, so that shift and capture never see a reset.
  assign sync_reset_n = reset_second_stage | scan_mode;

endmodule
