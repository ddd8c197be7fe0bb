module agu_carry_save #(
  parameter int WIDTH = 47
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  assign sum = a ^ b ^ c;

  // the carry out of the top bit is dropped, sums are kept modulo 2^WIDTH
  assign carry[0] = 1'b0;
  assign carry[WIDTH-1:1] = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

endmodule
