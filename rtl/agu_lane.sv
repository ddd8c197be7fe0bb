module agu_lane
  import agu_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic [3:0]        enable,
  input  logic [31:0]       in_index,
  input  logic [31:0]       in_offset,
  input  logic              in_mask,
  input  logic [11:0]       s1_imm,
  input  logic [13:0]       s1_stride,
  input  logic [21:0]       s1_booth,
  input  logic [31:0]       s1_records,
  input  logic              s1_swizzle,
  input  logic              s1_raw,
  input  logic [3:0]        s1_index_shift,
  input  logic [3:0]        s1_elem_shift,
  input  logic              s2_raw,
  input  logic [ADDR_W-1:0] s3_scalar_base,
  input  logic [3:0]        s3_elem_shift,
  output logic [LINE_W-1:0] out_line,
  output logic [BYTE_W-1:0] out_byte,
  output logic              out_live,
  output logic              out_oor,
  output logic              out_straddle
);

  logic [3:0] gated_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : g_gate
    agu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[stage])
    );
  end

  // input register
  logic [31:0] s1_index;
  logic [31:0] s1_offset;
  logic        s1_mask;

  always_ff @(posedge gated_clk[0]) begin
    s1_index <= in_index;
    s1_offset <= in_offset;
    s1_mask <= in_mask;
  end

  // offset sum
  // the upper bits are selected by the carry of the immediate add, which keeps them off the carry chain
  logic [12:0] offset_low;
  logic [20:0] offset_incremented;
  logic [32:0] offset;

  assign offset_low = {1'b0, s1_offset[11:0]} + {1'b0, s1_imm};
  assign offset_incremented = {1'b0, s1_offset[31:12]} + 21'd1;
  assign offset = {offset_low[12] ? offset_incremented : {1'b0, s1_offset[31:12]}, offset_low[11:0]};

  // range compares
  // off < S is taken from the low offset bits, off < records from the carry of offset + imm - records,
  // so that neither waits for the upper bits of the offset sum
  logic        index_below;
  logic        offset_below_stride;
  logic        offset_below_records;
  logic [32:0] records_sum;
  logic [32:0] records_carry;
  logic [33:0] records_difference;

  assign index_below = s1_index < s1_records;
  assign offset_below_stride = ~|s1_offset[31:14] & ~offset[14] & (offset[13:0] < s1_stride);

  agu_carry_save #(
    .WIDTH (33)
  ) u_records_compare (
    .a     ({1'b0, s1_offset}),
    .b     ({21'b0, s1_imm}),
    .c     ({1'b1, ~s1_records}),
    .sum   (records_sum),
    .carry (records_carry)
  );

  assign records_difference = {1'b0, records_sum} + {1'b0, records_carry} + 34'd1;
  assign offset_below_records = records_difference < {1'b1, 33'b0};

  // is - 1 and es - 1
  logic [5:0] index_mask;
  logic [3:0] elem_mask;

  assign index_mask = {s1_index_shift[3], |s1_index_shift[3:2], |s1_index_shift[3:1], 3'b111};
  assign elem_mask = {s1_elem_shift[3], |s1_elem_shift[3:2], |s1_elem_shift[3:1], 1'b1};

  // multiplicand
  // (idx / is) * S * is is computed as (idx with its low bits cleared) * S, so no product shift is needed
  logic [31:0] multiplicand;

  assign multiplicand = {s1_index[31:6], s1_index[5:0] & ~({6{s1_swizzle}} & index_mask)};

  // offset row
  // when swizzled the fields ((off / es) * es) * is, (idx % is) * es and off % es do not overlap
  logic [32:0] offset_high;
  logic [5:0]  index_low;
  logic [46:0] offset_shifted;
  logic [9:0]  index_shifted;
  logic [46:0] offset_row;

  assign offset_high = {offset[32:4], offset[3:0] & ~elem_mask};
  assign index_low = s1_index[5:0] & index_mask & {6{~s1_raw}};

  always_comb begin
    offset_shifted = '0;
    index_shifted = '0;
    for (int k = 0; k < 4; k++) begin
      offset_shifted = offset_shifted | ({47{s1_index_shift[k]}} & ({14'b0, offset_high} << (k + 3)));
      index_shifted = index_shifted | ({10{s1_elem_shift[k]}} & ({4'b0, index_low} << (k + 1)));
    end
  end

  assign offset_row = s1_swizzle ? offset_shifted | {37'b0, index_shifted} | {43'b0, offset[3:0] & elem_mask} : {14'b0, offset};

  // booth rows
  logic [7:0][46:0] product_row;

  agu_booth_rows u_booth_rows (
    .multiplicand (multiplicand),
    .booth        (s1_booth),
    .rows         (product_row)
  );

  // first three carry-save levels, nine rows to three
  logic [5:0][46:0] level1_row;
  logic [3:0][46:0] level2_row;
  logic [2:0][46:0] level3_row;

  for (genvar group = 0; group < 2; group++) begin : g_level1
    agu_carry_save u_level1 (
      .a     (product_row[3*group]),
      .b     (product_row[3*group+1]),
      .c     (product_row[3*group+2]),
      .sum   (level1_row[2*group]),
      .carry (level1_row[2*group+1])
    );
  end

  agu_carry_save u_level1_offset (
    .a     (product_row[6]),
    .b     (product_row[7]),
    .c     (offset_row),
    .sum   (level1_row[4]),
    .carry (level1_row[5])
  );

  for (genvar group = 0; group < 2; group++) begin : g_level2
    agu_carry_save u_level2 (
      .a     (level1_row[3*group]),
      .b     (level1_row[3*group+1]),
      .c     (level1_row[3*group+2]),
      .sum   (level2_row[2*group]),
      .carry (level2_row[2*group+1])
    );
  end

  agu_carry_save u_level3 (
    .a     (level2_row[0]),
    .b     (level2_row[1]),
    .c     (level2_row[2]),
    .sum   (level3_row[0]),
    .carry (level3_row[1])
  );

  assign level3_row[2] = level2_row[3];

  // stage 2
  logic [2:0][46:0] s2_row;
  logic             s2_mask;
  logic             s2_index_below;
  logic             s2_offset_below_stride;
  logic             s2_offset_below_records;

  always_ff @(posedge gated_clk[1]) begin
    s2_row <= level3_row;
    s2_mask <= s1_mask;
    s2_index_below <= index_below;
    s2_offset_below_stride <= offset_below_stride;
    s2_offset_below_records <= offset_below_records;
  end

  // range check
  logic in_range;

  assign in_range = s2_raw ? s2_offset_below_records : s2_index_below & s2_offset_below_stride;

  // last carry-save level and product sum
  logic [46:0] level4_sum;
  logic [46:0] level4_carry;
  logic [46:0] partial;

  agu_carry_save u_level4 (
    .a     (s2_row[0]),
    .b     (s2_row[1]),
    .c     (s2_row[2]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // index product plus offset row, below 2^47
  assign partial = level4_sum + level4_carry;

  // stage 3
  logic [46:0] s3_partial;
  logic        s3_live;
  logic        s3_oor;

  always_ff @(posedge gated_clk[2]) begin
    s3_partial <= partial;
    s3_live <= s2_mask & in_range;
    s3_oor <= s2_mask & ~in_range;
  end

  // address and straddle
  logic [ADDR_W-1:0] address;
  logic              straddle;

  assign address = s3_scalar_base + {1'b0, s3_partial};
  assign straddle = ({1'b0, address[BYTE_W-1:0]} + {3'b0, s3_elem_shift, 1'b0}) > 8'd128;

  // output register
  always_ff @(posedge gated_clk[3]) begin
    out_line <= address[ADDR_W-1:BYTE_W];
    out_byte <= address[BYTE_W-1:0];
    out_live <= s3_live;
    out_oor <= s3_oor;
    out_straddle <= straddle;
  end

endmodule
