module agu_sideband (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       hold,
  input  logic       in_valid,
  input  logic [7:0] in_tag,
  input  logic       in_store,
  input  logic [1:0] in_size,
  output logic       sb_valid,
  output logic [7:0] sb_tag,
  output logic       sb_store,
  output logic [1:0] sb_size
);

  localparam int STAGES = 4;
  localparam int DATA_W = 11;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;
  logic [STAGES-1:0] stage_clk;
  logic [DATA_W-1:0] stage1;
  logic [DATA_W-1:0] stage2;
  logic [DATA_W-1:0] stage3;
  logic [DATA_W-1:0] stage4;

  // valid bits, one for each tile stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else if (!hold)
      valid <= {valid[STAGES-2:0], in_valid};
  end

  // data stages
  assign load = {valid[STAGES-2:0], in_valid} & {STAGES{~hold}};

  for (genvar k = 0; k < STAGES; k++) begin : gen_gate
    agu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage1 <= {in_tag, in_store, in_size};
  end

  always_ff @(posedge stage_clk[1]) begin
    stage2 <= stage1;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage3 <= stage2;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage4 <= stage3;
  end

  assign sb_valid = valid[STAGES-1];
  assign {sb_tag, sb_store, sb_size} = stage4;

endmodule
