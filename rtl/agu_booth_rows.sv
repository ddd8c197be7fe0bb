module agu_booth_rows (
  input  logic [31:0]      multiplicand,
  input  logic [21:0]      booth,
  output logic [7:0][46:0] rows
);

  logic [33:0] extended;
  logic [6:0]  negative;

  // extended[i + 1] is multiplicand bit i, with zero below and above
  assign extended = {1'b0, multiplicand, 1'b0};

  // digits 0 to 6 as signed rows
  for (genvar digit = 0; digit < 7; digit++) begin : g_digit
    logic        one;
    logic        two;
    logic [32:0] magnitude;

    assign one = booth[3*digit];
    assign two = booth[3*digit+1];
    assign negative[digit] = booth[3*digit+2];

    for (genvar position = 0; position < 33; position++) begin : g_position
      assign magnitude[position] = (one & extended[position+1]) | (two & extended[position]);
    end

    // sign extension folded into constant ones, exact modulo 2^47
    logic [46:0] extension;

    if (digit == 0) begin : g_first
      assign extension = 47'({~negative[digit], negative[digit], negative[digit]}) << 33;
    end else begin : g_next
      assign extension = (47'({1'b1, ~negative[digit]}) << (2*digit + 33)) | (47'(negative[digit-1]) << (2*digit - 2));
    end

    assign rows[digit] = (47'(magnitude ^ {33{negative[digit]}}) << (2*digit)) | extension;
  end

  // the top digit of a 14-bit stride is 0 or +1
  assign rows[7] = (47'(multiplicand & {32{booth[21]}}) << 14) | (47'(negative[6]) << 12);

endmodule
