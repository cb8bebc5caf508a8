// Port-binding unit stand-in with unreset ready flops

module pbu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         req_in_valid,
  input  logic [127:0] req_in_hdr,
  input  logic [15:0]  req_in_sb,
  output logic         req_in_ready,
  input  logic         cpl_in_valid,
  input  logic [127:0] cpl_in_hdr,
  input  logic [15:0]  cpl_in_sb,
  output logic         cpl_in_ready,
  output logic         req_out_valid,
  output logic [127:0] req_out_hdr,
  output logic [15:0]  req_out_sb,
  input  logic         req_out_ready,
  output logic         cpl_out_valid,
  output logic [127:0] cpl_out_hdr,
  output logic [15:0]  cpl_out_sb,
  input  logic         cpl_out_ready,
  input  logic [15:0]  port_present,
  input  logic [15:0]  port_link_up,
  input  logic [15:0]  port_posted_empty,
  output logic [15:0]  port_quiesce,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // hold the lane readies without a reset, so they stay unknown
  always_ff @(posedge clk) begin
    req_in_ready <= req_in_ready;
    cpl_in_ready <= cpl_in_ready;
  end

  // drive the rest to known values
  assign req_out_valid = 1'b0;
  assign req_out_hdr = '0;
  assign req_out_sb = '0;
  assign cpl_out_valid = 1'b0;
  assign cpl_out_hdr = '0;
  assign cpl_out_sb = '0;
  assign port_quiesce = '0;
  assign prdata = '0;
  assign pready = psel & penable;
  assign pslverr = 1'b0;
  assign scan_out = '0;

endmodule
