module pbu (clk, req_out_valid, scan_out);
  input clk;
  output req_out_valid;
  output [0:0] scan_out;
endmodule
