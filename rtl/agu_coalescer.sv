module agu_coalescer
  import agu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic                   head_valid,
  input  logic [WAVE*LINE_W-1:0] head_line,
  input  logic [WAVE*BYTE_W-1:0] head_byte,
  input  logic [WAVE-1:0]        head_live,
  input  logic [WAVE-1:0]        head_straddle,
  input  logic [WAVE-1:0]        head_join,
  input  logic [WAVE-1:0]        head_below_last,
  input  logic                   head_one_run,
  input  logic [WAVE-1:0]        head_first_start,
  input  logic [WAVE-1:0]        head_zero,
  input  logic [7:0]             head_tag,
  input  logic                   head_store,
  input  logic [1:0]             head_size,

  input  logic can_take,
  output logic take,
  output logic pop,

  output logic [LINE_W-1:0]      request_line,
  output logic [WAVE-1:0]        request_lanes,
  output logic [WAVE*BYTE_W-1:0] request_offset,
  output logic [WAVE-1:0]        request_zero,
  output logic [1:0]             request_size,
  output logic                   request_store,
  output logic [7:0]             request_tag,
  output logic                   request_first,
  output logic                   request_last,
  output logic                   request_split
);

  function automatic logic [WAVE-1:0] prefix_or(input logic [WAVE-1:0] lanes);
    logic [WAVE-1:0] result;
    result = lanes;
    for (int step = 1; step < WAVE; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  logic            first;
  logic [WAVE-1:0] remaining;
  logic [WAVE-1:0] remaining_start;
  logic [WAVE-1:0] pending;

  assign pending = first ? head_live : remaining;

  // next run
  // The start lane is held in flops, the first run's from the skid buffer and
  // later ones from the previous cycle. Derived from the pending lanes in the
  // same cycle, the one-hot select let synthesis turn the line select into a
  // priority chain of 32 gates along the band.
  logic [WAVE-1:0] start;
  logic [WAVE-1:0] from_start;
  logic [WAVE-1:0] past_start;
  logic [WAVE-1:0] cut;
  logic [WAVE-1:0] run;
  logic            last;

  assign start = first ? head_first_start : remaining_start;
  assign from_start = prefix_or(start);
  assign past_start = from_start << 1;
  assign cut = prefix_or(~head_join & past_start);
  assign run = from_start & ~cut;

  // last run when no pending lane lies below the final run start
  // the first run reads a bit prepared at the skid input, which keeps hold_next short
  assign last = first ? head_one_run : ~|(remaining & head_below_last);

  assign take = head_valid & can_take;
  assign pop = take & last;

  // lanes past the run stay pending
  logic [WAVE-1:0] next_remaining;
  logic [WAVE-1:0] next_start;

  assign next_remaining = pending & cut;
  assign next_start = next_remaining & ~(prefix_or(next_remaining) << 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first           <= 1'b1;
      remaining       <= '0;
      remaining_start <= '0;
    end else if (take) begin
      first           <= last;
      remaining       <= next_remaining;
      remaining_start <= next_start;
    end
  end

  // line of the run's first lane, as a balanced and-or tree
  logic [LINE_W-1:0] line_tree [2*WAVE-1];

  for (genvar k = 0; k < WAVE; k++) begin : g_line_leaf
    assign line_tree[WAVE-1+k] = head_line[k*LINE_W +: LINE_W] & {LINE_W{start[k]}};
  end

  for (genvar node = 0; node < WAVE - 1; node++) begin : g_line_node
    assign line_tree[node] = line_tree[2*node+1] | line_tree[2*node+2];
  end

  // request fields
  assign request_line = line_tree[0];

  for (genvar k = 0; k < WAVE; k++) begin : g_offset
    assign request_offset[k*BYTE_W +: BYTE_W] = head_byte[k*BYTE_W +: BYTE_W] & {BYTE_W{run[k]}};
  end

  assign request_lanes = run;
  assign request_zero = head_zero & {WAVE{first}};
  assign request_size = head_size;
  assign request_store = head_store;
  assign request_tag = head_tag;
  assign request_first = first;
  assign request_last = last;
  assign request_split = |(start & head_straddle);

endmodule
