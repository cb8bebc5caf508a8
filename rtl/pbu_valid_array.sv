// Tracker valid bits

module pbu_valid_array
  import pbu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_sync_n,
  input  logic          scan_mode,

  input  logic          set_valid,
  input  logic [9:0]    set_index,
  input  logic          clear_valid,
  input  logic          clear_possible,
  input  logic [9:0]    clear_index,
  input  logic [7:0]    scan_clear,
  input  logic [7:0]    scan_clear_possible,
  input  logic [55:0]   scan_clear_row,

  output logic [1023:0] valid
);

  localparam int GROUPS = 32;
  localparam int GROUP_BITS = 32;

  logic [1023:0] set_vector;
  logic [1023:0] clear_vector;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_touched;

  // Decode the events into one bit each
  always_comb begin
    set_vector = '0;
    clear_vector = '0;
    set_vector[set_index] = set_valid;
    clear_vector[clear_index] = clear_valid;
    for (int b = 0; b < BANKS; b++) begin
      clear_vector[{scan_clear_row[7*b +: 7], b[2:0]}] = clear_vector[{scan_clear_row[7*b +: 7], b[2:0]}] | scan_clear[b];
    end
  end

  // Open a group's clock for any event that may touch it, and for the reset. The clears are decided late in the
  // cycle, so the gates open on the stages that may clear rather than on the clears themselves.
  always_comb begin
    group_touched = '0;
    group_touched[set_index[9:5]] = set_valid;
    group_touched[clear_index[9:5]] = group_touched[clear_index[9:5]] | clear_possible;
    for (int b = 0; b < BANKS; b++) begin
      group_touched[scan_clear_row[7*b+2 +: 5]] = group_touched[scan_clear_row[7*b+2 +: 5]] | scan_clear_possible[b];
    end
    group_enable = group_touched | {GROUPS{~rst_sync_n}};
  end

  // groups of 32 behind clock gates
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic gated_clk;
    logic [GROUP_BITS-1:0] group_valid;

    pbu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    // Set wins over a clear of the same entry at one edge
    always_ff @(posedge gated_clk) begin
      if (!rst_sync_n) begin
        group_valid <= '0;
      end else begin
        group_valid <= set_vector[GROUP_BITS*g +: GROUP_BITS] | (group_valid & ~clear_vector[GROUP_BITS*g +: GROUP_BITS]);
      end
    end

    assign valid[GROUP_BITS*g +: GROUP_BITS] = group_valid;
  end

endmodule
