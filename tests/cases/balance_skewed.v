module balance_skewed (clk, d, y);
  input clk;
  input d;
  output y;
  wire s1_q, s2_q, s3_q;
  wire [20:0] long_path;
  wire short_path, last_path;

  // twenty buffers from S1 to S2, one in each later stage
  DFFHQNx1_ASAP7_75t_R s1_a (.CLK(clk), .D(d), .QN(s1_q));
  assign long_path[0] = s1_q;
  BUFx2_ASAP7_75t_R long0 (.A(long_path[0]), .Y(long_path[1]));
  BUFx2_ASAP7_75t_R long1 (.A(long_path[1]), .Y(long_path[2]));
  BUFx2_ASAP7_75t_R long2 (.A(long_path[2]), .Y(long_path[3]));
  BUFx2_ASAP7_75t_R long3 (.A(long_path[3]), .Y(long_path[4]));
  BUFx2_ASAP7_75t_R long4 (.A(long_path[4]), .Y(long_path[5]));
  BUFx2_ASAP7_75t_R long5 (.A(long_path[5]), .Y(long_path[6]));
  BUFx2_ASAP7_75t_R long6 (.A(long_path[6]), .Y(long_path[7]));
  BUFx2_ASAP7_75t_R long7 (.A(long_path[7]), .Y(long_path[8]));
  BUFx2_ASAP7_75t_R long8 (.A(long_path[8]), .Y(long_path[9]));
  BUFx2_ASAP7_75t_R long9 (.A(long_path[9]), .Y(long_path[10]));
  BUFx2_ASAP7_75t_R long10 (.A(long_path[10]), .Y(long_path[11]));
  BUFx2_ASAP7_75t_R long11 (.A(long_path[11]), .Y(long_path[12]));
  BUFx2_ASAP7_75t_R long12 (.A(long_path[12]), .Y(long_path[13]));
  BUFx2_ASAP7_75t_R long13 (.A(long_path[13]), .Y(long_path[14]));
  BUFx2_ASAP7_75t_R long14 (.A(long_path[14]), .Y(long_path[15]));
  BUFx2_ASAP7_75t_R long15 (.A(long_path[15]), .Y(long_path[16]));
  BUFx2_ASAP7_75t_R long16 (.A(long_path[16]), .Y(long_path[17]));
  BUFx2_ASAP7_75t_R long17 (.A(long_path[17]), .Y(long_path[18]));
  BUFx2_ASAP7_75t_R long18 (.A(long_path[18]), .Y(long_path[19]));
  BUFx2_ASAP7_75t_R long19 (.A(long_path[19]), .Y(long_path[20]));
  DFFHQNx1_ASAP7_75t_R s2_a (.CLK(clk), .D(long_path[20]), .QN(s2_q));
  BUFx2_ASAP7_75t_R short (.A(s2_q), .Y(short_path));
  DFFHQNx1_ASAP7_75t_R s3_a (.CLK(clk), .D(short_path), .QN(s3_q));
  BUFx2_ASAP7_75t_R last (.A(s3_q), .Y(last_path));
  DFFHQNx1_ASAP7_75t_R out_a (.CLK(clk), .D(last_path), .QN(y));

endmodule
