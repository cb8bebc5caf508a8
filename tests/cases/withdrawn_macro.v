// Netlist that names a withdrawn memory shape
module pbu (clk, address, data_in, data_out, write);
  input clk;
  input [7:0] address;
  input [63:0] data_in;
  output [63:0] data_out;
  input write;
  fakeram_256x64 u_macro (.clk(clk), .ce_in(1'b1), .we_in(write), .addr_in(address), .wd_in(data_in), .rd_out(data_out));
endmodule
