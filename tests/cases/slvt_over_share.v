// Netlist with two SLVT cells of four
module pbu (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_first (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_second (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buffer (.A(n3), .Y(y));
endmodule
