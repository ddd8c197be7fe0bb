module slvt_heavy (a, b, y);
  input a;
  input b;
  output [9:0] y;

  // four of ten cells in the slvt flavour, the taps not counted
  NAND2x1_ASAP7_75t_SL fast0 (.A(a), .B(b), .Y(y[0]));
  NAND2x1_ASAP7_75t_SL fast1 (.A(a), .B(b), .Y(y[1]));
  NAND2x1_ASAP7_75t_SL fast2 (.A(a), .B(b), .Y(y[2]));
  NAND2x1_ASAP7_75t_SL fast3 (.A(a), .B(b), .Y(y[3]));
  NAND2x1_ASAP7_75t_R slow4 (.A(a), .B(b), .Y(y[4]));
  NAND2x1_ASAP7_75t_R slow5 (.A(a), .B(b), .Y(y[5]));
  NAND2x1_ASAP7_75t_R slow6 (.A(a), .B(b), .Y(y[6]));
  NAND2x1_ASAP7_75t_R slow7 (.A(a), .B(b), .Y(y[7]));
  NAND2x1_ASAP7_75t_R slow8 (.A(a), .B(b), .Y(y[8]));
  NAND2x1_ASAP7_75t_R slow9 (.A(a), .B(b), .Y(y[9]));
  TAPCELL_ASAP7_75t_L tap0 ();
  TAPCELL_ASAP7_75t_L tap1 ();

endmodule
