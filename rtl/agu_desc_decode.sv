module agu_desc_decode (
  input  logic [127:0] descriptor,
  output logic [47:0]  base,
  output logic [13:0]  stride,
  output logic [23:0]  booth,
  output logic [31:0]  records,
  output logic         swizzle,
  output logic         raw,
  output logic [3:0]   index_shift,
  output logic [3:0]   elem_shift,
  output logic [1:0]   size
);

  logic [16:0] stride_ext;
  logic [1:0]  index_code;

  // fields
  assign base = descriptor[47:0];
  assign stride = descriptor[61:48];
  assign records = descriptor[93:62];
  assign swizzle = descriptor[94];
  assign index_code = descriptor[96:95];
  assign size = descriptor[98:97];

  assign raw = ~|stride;

  // one-hot shift codes
  assign index_shift = 4'b0001 << index_code;
  assign elem_shift = 4'b0001 << size;

  // radix-4 booth digits, bit 0 of stride_ext stands for s[-1]
  assign stride_ext = {2'b00, stride, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : gen_digit
    logic low;
    logic middle;
    logic high;

    assign low = stride_ext[2*j];
    assign middle = stride_ext[2*j+1];
    assign high = stride_ext[2*j+2];

    assign booth[3*j] = middle ^ low;
    assign booth[3*j+1] = (high & ~middle & ~low) | (~high & middle & low);
    assign booth[3*j+2] = high & ~(middle & low);
  end

endmodule
