module agu_operand import agu_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_en,
  input  logic                 scan_en,
  input  logic                 hold_next,
  input  logic                 hold_front,
  input  logic                 write_pending,
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [32*WAVE-1:0]   op_index,
  input  logic [32*WAVE-1:0]   op_offset,
  input  logic [WAVE-1:0]      op_mask,
  input  logic [11:0]          op_imm,
  input  logic [31:0]          op_soffset,
  input  logic                 op_store,
  input  logic [7:0]           op_tag,
  output logic                 accept,
  output logic                 valid,
  output logic [32*WAVE-1:0]   index,
  output logic [32*WAVE-1:0]   offset,
  output logic [WAVE-1:0]      mask,
  output logic [11:0]          imm,
  output logic [31:0]          soffset,
  output logic                 store,
  output logic [7:0]           tag
);

  localparam int SLICE_W = 32 * LANES;

  assign accept = op_valid & op_ready;

  // ready and valid
  always_ff @(posedge clk) begin
    op_ready <= port_en & ~hold_next & ~write_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else if (!hold_front)
      valid <= accept;
  end

  // lane registers, one gate for each tile slice
  for (genvar t = 0; t < TILES; t++) begin : gen_slice
    logic                slice_clk;
    logic [SLICE_W-1:0]  slice_index;
    logic [SLICE_W-1:0]  slice_offset;
    logic [LANES-1:0]    slice_mask;

    agu_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_index <= op_index[SLICE_W*t +: SLICE_W];
      slice_offset <= op_offset[SLICE_W*t +: SLICE_W];
      slice_mask <= op_mask[LANES*t +: LANES];
    end

    assign index[SLICE_W*t +: SLICE_W] = slice_index;
    assign offset[SLICE_W*t +: SLICE_W] = slice_offset;
    assign mask[LANES*t +: LANES] = slice_mask;
  end

  // scalar fields
  logic shared_clk;

  agu_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  always_ff @(posedge shared_clk) begin
    imm <= op_imm;
    soffset <= op_soffset;
    store <= op_store;
    tag <= op_tag;
  end

endmodule
