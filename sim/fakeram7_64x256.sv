// behavioural model of the kit's queue macro, for simulation of the rtl
module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input [5:0] addr_in,
   input we_in,
   input [255:0] wd_in,
   input clk,
   input ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
