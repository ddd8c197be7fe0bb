module agu_collect
  import agu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic scan_en,

  input  logic [TILES-1:0]       tile_valid,
  input  logic [WAVE*LINE_W-1:0] tile_line,
  input  logic [WAVE*BYTE_W-1:0] tile_byte,
  input  logic [WAVE-1:0]        tile_live,
  input  logic [WAVE-1:0]        tile_oor,
  input  logic [WAVE-1:0]        tile_straddle,

  input  logic       sb_valid,
  input  logic [7:0] sb_tag,
  input  logic       sb_store,
  input  logic [1:0] sb_size,

  output logic                   collect_valid,
  output logic [WAVE*LINE_W-1:0] collect_line,
  output logic [WAVE*BYTE_W-1:0] collect_byte,
  output logic [WAVE-1:0]        collect_live,
  output logic [WAVE-1:0]        collect_oor,
  output logic [WAVE-1:0]        collect_straddle,
  output logic [7:0]             collect_tag,
  output logic                   collect_store,
  output logic [1:0]             collect_size
);

  localparam int SLICE_LINE_W = LANES * LINE_W;
  localparam int SLICE_BYTE_W = LANES * BYTE_W;

  // valid bit on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else if (!hold) begin
      collect_valid <= sb_valid;
    end
  end

  // one gated slice per tile, captured straight from its pins
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                    enable;
    logic                    gated_clk;
    logic [SLICE_LINE_W-1:0] line;
    logic [SLICE_BYTE_W-1:0] byte_offset;
    logic [LANES-1:0]        live;
    logic [LANES-1:0]        oor;
    logic [LANES-1:0]        straddle;

    assign enable = tile_valid[t] & ~hold;

    agu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line        <= tile_line[t*SLICE_LINE_W +: SLICE_LINE_W];
      byte_offset <= tile_byte[t*SLICE_BYTE_W +: SLICE_BYTE_W];
      live        <= tile_live[t*LANES +: LANES];
      oor         <= tile_oor[t*LANES +: LANES];
      straddle    <= tile_straddle[t*LANES +: LANES];
    end

    assign collect_line[t*SLICE_LINE_W +: SLICE_LINE_W] = line;
    assign collect_byte[t*SLICE_BYTE_W +: SLICE_BYTE_W] = byte_offset;
    assign collect_live[t*LANES +: LANES] = live;
    assign collect_oor[t*LANES +: LANES] = oor;
    assign collect_straddle[t*LANES +: LANES] = straddle;
  end

  // instruction fields from the sideband
  logic sideband_enable;
  logic sideband_clk;

  assign sideband_enable = sb_valid & ~hold;

  agu_clock_gate u_gate_sideband (
    .clk         (clk),
    .enable      (sideband_enable),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    collect_tag   <= sb_tag;
    collect_store <= sb_store;
    collect_size  <= sb_size;
  end

endmodule
