module repaired (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire [5:0] n;

  NAND2x1_ASAP7_75t_L g0 (.A(a), .B(b), .Y(n[0]));
  NAND2x1_ASAP7_75t_L g1 (.A(b), .B(c), .Y(n[1]));
  INVx2_ASAP7_75t_SL g2 (.A(n[0]), .Y(n[2]));
  INVx2_ASAP7_75t_SL g3 (.A(n[1]), .Y(n[3]));
  BUFx4_ASAP7_75t_SL g4 (.A(n[3]), .Y(n[4]));
  AND2x2_ASAP7_75t_L g5 (.A(n[2]), .B(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_L g6 (.A(n[5]), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
  TAPCELL_ASAP7_75t_L tap1 ();
  TAPCELL_ASAP7_75t_L tap2 ();
endmodule
