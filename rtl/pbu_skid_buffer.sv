// Two-entry ingress skid

module pbu_skid_buffer #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic             rst_sync_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             accept_allow,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take,

  output logic             spare_valid,
  output logic [WIDTH-1:0] spare_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;

  logic accept;
  logic take;
  logic head_from_input;
  logic head_from_spare;
  logic head_load;
  logic spare_open;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;

  // classify this edge
  assign accept = in_valid & in_ready;
  assign take = out_take & head_valid;
  assign head_from_spare = take & spare_valid;
  assign head_from_input = accept & (~head_valid | (take & ~spare_valid));
  assign spare_load = accept & head_valid & ~(take & ~spare_valid);

  // count after this edge
  assign head_valid_next = head_from_input | head_from_spare | (head_valid & ~take);
  assign spare_valid_next = spare_load | (spare_valid & ~take);

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Clear ready at once when the reset asserts, so that no header is taken at an edge where the
  // logic behind the skid is already held in reset.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_allow & ~spare_valid_next;
    end
  end

  // Load a free or freed entry at every edge, whether a header arrives or not. The valid flops
  // alone say what an entry holds, so the valid pin never reaches a load enable.
  assign head_load = take | ~head_valid;
  assign spare_open = take | ~spare_valid;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
  end

  // load spare entry
  always_ff @(posedge clk) begin
    if (spare_open) begin
      spare_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

  // check occupancy
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(accept & spare_valid & ~take))
    else $error("skid buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_sync_n) !(spare_valid & ~head_valid))
    else $error("skid spare entry without head entry");

endmodule
