module agu_tile
  import agu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hold,
  input  logic                     in_valid,
  input  logic [32*LANES-1:0]      in_index,
  input  logic [32*LANES-1:0]      in_offset,
  input  logic [LANES-1:0]         in_mask,
  input  logic [11:0]              in_imm,
  input  logic [31:0]              in_soffset,
  input  logic [ADDR_W-1:0]        in_base,
  input  logic [13:0]              in_stride,
  input  logic [23:0]              in_booth,
  input  logic [31:0]              in_records,
  input  logic                     in_swizzle,
  input  logic                     in_raw,
  input  logic [3:0]               in_index_shift,
  input  logic [3:0]               in_elem_shift,
  output logic                     out_valid,
  output logic [LINE_W*LANES-1:0]  out_line,
  output logic [BYTE_W*LANES-1:0]  out_byte,
  output logic [LANES-1:0]         out_live,
  output logic [LANES-1:0]         out_oor,
  output logic [LANES-1:0]         out_straddle,
  input  logic                     scan_en,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  output logic [TILE_CHAINS-1:0]   scan_out
);

  // valid bits, clocked every cycle
  logic [3:0] valid;
  logic [3:0] incoming;
  logic [3:0] enable;

  assign incoming = {valid[2:0], in_valid};
  assign enable = incoming & {4{~hold}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!hold) begin
      valid <= incoming;
    end
  end

  assign out_valid = valid[3];

  // gates of the shared registers
  logic [2:0] gated_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    agu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[stage])
    );
  end

  // instruction and descriptor fields
  logic [11:0]       s1_imm;
  logic [31:0]       s1_soffset;
  logic [ADDR_W-1:0] s1_base;
  logic [13:0]       s1_stride;
  logic [21:0]       s1_booth;
  logic [31:0]       s1_records;
  logic              s1_swizzle;
  logic              s1_raw;
  logic [3:0]        s1_index_shift;
  logic [3:0]        s1_elem_shift;

  // the top booth digit of a 14-bit stride is never negative or two, so in_booth[23:22] is not kept
  always_ff @(posedge gated_clk[0]) begin
    s1_imm <= in_imm;
    s1_soffset <= in_soffset;
    s1_base <= in_base;
    s1_stride <= in_stride;
    s1_booth <= in_booth[21:0];
    s1_records <= in_records;
    s1_swizzle <= in_swizzle;
    s1_raw <= in_raw;
    s1_index_shift <= in_index_shift;
    s1_elem_shift <= in_elem_shift;
  end

  // scalar base and late descriptor fields
  logic [ADDR_W-1:0] s2_scalar_base;
  logic [3:0]        s2_elem_shift;
  logic              s2_raw;
  logic [ADDR_W-1:0] s3_scalar_base;
  logic [3:0]        s3_elem_shift;

  always_ff @(posedge gated_clk[1]) begin
    s2_scalar_base <= s1_base + {16'b0, s1_soffset};
    s2_elem_shift <= s1_elem_shift;
    s2_raw <= s1_raw;
  end

  always_ff @(posedge gated_clk[2]) begin
    s3_scalar_base <= s2_scalar_base;
    s3_elem_shift <= s2_elem_shift;
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    agu_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .enable            (enable),
      .in_index          (in_index[32*lane +: 32]),
      .in_offset         (in_offset[32*lane +: 32]),
      .in_mask           (in_mask[lane]),
      .s1_imm            (s1_imm),
      .s1_stride         (s1_stride),
      .s1_booth          (s1_booth),
      .s1_records        (s1_records),
      .s1_swizzle        (s1_swizzle),
      .s1_raw            (s1_raw),
      .s1_index_shift    (s1_index_shift),
      .s1_elem_shift     (s1_elem_shift),
      .s2_raw            (s2_raw),
      .s3_scalar_base    (s3_scalar_base),
      .s3_elem_shift     (s3_elem_shift),
      .out_line          (out_line[LINE_W*lane +: LINE_W]),
      .out_byte          (out_byte[BYTE_W*lane +: BYTE_W]),
      .out_live          (out_live[lane]),
      .out_oor           (out_oor[lane]),
      .out_straddle      (out_straddle[lane])
    );
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
