module fanout_wide (clk, d, y);
  input clk;
  input d;
  output y;
  wire wide_q, wide_buffered, wide_inverted, narrow_q, gated_clk;

  // 25 sinks behind a buffer and an inverter, the clock pin not counted
  DFFHQNx1_ASAP7_75t_R wide (.CLK(clk), .D(d), .QN(wide_q));
  DFFHQNx1_ASAP7_75t_R clocked (.CLK(wide_q), .D(d), .QN());
  BUFx2_ASAP7_75t_R wide_buffer (.A(wide_q), .Y(wide_buffered));
  INVx1_ASAP7_75t_R wide_inverter (.A(wide_buffered), .Y(wide_inverted));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(wide_inverted), .SE(1'b0), .GCLK(gated_clk));

  // 24 sinks, the output port among them
  DFFHQNx1_ASAP7_75t_R narrow (.CLK(gated_clk), .D(d), .QN(narrow_q));

  NAND2x1_ASAP7_75t_R sink0 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink1 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink2 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink3 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink4 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink5 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink6 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink7 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink8 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink9 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink10 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink11 (.A(wide_buffered), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink12 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink13 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink14 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink15 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink16 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink17 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink18 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink19 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink20 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink21 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink22 (.A(wide_inverted), .B(narrow_q), .Y());
  NAND2x1_ASAP7_75t_R sink23 (.A(wide_inverted), .B(d), .Y());
  assign y = narrow_q;

endmodule
