// Two-entry lane egress

module pbu_egress_buffer #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic             rst_sync_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             spare_valid,
  output logic [WIDTH-1:0] spare_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;

  logic pop;
  logic head_from_input;
  logic head_from_spare;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  // classify this edge
  assign pop = out_ready & head_valid;
  assign head_from_spare = pop & spare_valid;
  assign head_from_input = push & (~head_valid | (pop & ~spare_valid));
  assign spare_load = push & head_valid & ~(pop & ~spare_valid);

  // count after this edge
  assign head_valid_next = head_from_input | head_from_spare | (head_valid & ~pop);
  assign spare_valid_next = spare_load | (spare_valid & ~pop);

  // Clear valid at once when the reset asserts, so that no header leaves at an edge where the
  // logic in front of the egress is already held in reset.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  // track spare entry
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  // Load a free or freed entry at every edge, whether a header arrives or not. The valid flops
  // alone say what an entry holds, so the ready pin only opens the head's load.
  assign head_load = pop | ~head_valid;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : push_data;
    end
  end

  // load spare entry
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= push_data;
    end
  end

  // Stall the lane on the registered spare entry, so that the crossbar's ready reaches only
  // this buffer and never the pipeline.
  assign full = spare_valid;

  assign out_valid = head_valid;
  assign out_data = head_data;

  // check occupancy
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(push & full))
    else $error("egress push while full");
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(spare_valid & ~head_valid))
    else $error("egress spare entry without head entry");

endmodule
