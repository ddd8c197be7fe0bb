module agu_skid
  import agu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic                   collect_valid,
  input  logic [WAVE*LINE_W-1:0] collect_line,
  input  logic [WAVE*BYTE_W-1:0] collect_byte,
  input  logic [WAVE-1:0]        collect_live,
  input  logic [WAVE-1:0]        collect_oor,
  input  logic [WAVE-1:0]        collect_straddle,
  input  logic [7:0]             collect_tag,
  input  logic                   collect_store,
  input  logic [1:0]             collect_size,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [WAVE*LINE_W-1:0] head_line,
  output logic [WAVE*BYTE_W-1:0] head_byte,
  output logic [WAVE-1:0]        head_live,
  output logic [WAVE-1:0]        head_straddle,
  output logic [WAVE-1:0]        head_join,
  output logic [WAVE-1:0]        head_below_last,
  output logic                   head_one_run,
  output logic [WAVE-1:0]        head_first_start,
  output logic [WAVE-1:0]        head_zero,
  output logic [7:0]             head_tag,
  output logic                   head_store,
  output logic [1:0]             head_size,

  output logic             hold_next,
  output logic             hold_collect,
  output logic [TILES-1:0] hold_tile,
  output logic             hold_front,

  output logic       count_valid,
  output logic [5:0] count_load,
  output logic [5:0] count_store
);

  // entry layout, join kept for lanes 1 to 31 and below_last for lanes 0 to 30
  localparam int ONE_RUN_BIT = 0;
  localparam int LINE_LO     = ONE_RUN_BIT + 1;
  localparam int BYTE_LO     = LINE_LO + WAVE * LINE_W;
  localparam int LIVE_LO     = BYTE_LO + WAVE * BYTE_W;
  localparam int STRADDLE_LO = LIVE_LO + WAVE;
  localparam int JOIN_LO     = STRADDLE_LO + WAVE;
  localparam int BELOW_LO    = JOIN_LO + WAVE - 1;
  localparam int ZERO_LO     = BELOW_LO + WAVE - 1;
  localparam int TAG_LO      = ZERO_LO + WAVE;
  localparam int STORE_BIT   = TAG_LO + 8;
  localparam int SIZE_LO     = STORE_BIT + 1;
  localparam int START_LO    = SIZE_LO + 2;
  localparam int ENTRY_W     = START_LO + WAVE;

  function automatic logic [WAVE-2:0] suffix_or(input logic [WAVE-2:0] lanes);
    logic [WAVE-2:0] result;
    result = lanes;
    for (int step = 1; step < WAVE - 1; step = step * 2) begin
      result = result | (result >> step);
    end
    return result;
  endfunction

  function automatic logic [WAVE-1:0] prefix_or(input logic [WAVE-1:0] lanes);
    logic [WAVE-1:0] result;
    result = lanes;
    for (int step = 1; step < WAVE; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [5:0] count_ones(input logic [WAVE-1:0] lanes);
    logic [WAVE-1:0][5:0] sum;
    for (int k = 0; k < WAVE; k++) begin
      sum[k] = {5'd0, lanes[k]};
    end
    for (int step = 1; step < WAVE; step = step * 2) begin
      for (int k = 0; k < WAVE; k = k + 2 * step) begin
        sum[k] = sum[k] + sum[k + step];
      end
    end
    return sum[0];
  endfunction

  // neighbour compare
  logic [WAVE-1:1] join_lanes;

  for (genvar k = 1; k < WAVE; k++) begin : g_join
    logic same_line;

    assign same_line = collect_line[k*LINE_W +: LINE_W] == collect_line[(k-1)*LINE_W +: LINE_W];
    assign join_lanes[k] = collect_live[k] & collect_live[k-1] & ~collect_straddle[k] & ~collect_straddle[k-1] & same_line;
  end

  // lanes below the last run start
  logic [WAVE-1:1] run_start;
  logic [WAVE-2:0] below_last;
  logic            one_run;

  assign run_start = collect_live[WAVE-1:1] & ~join_lanes;
  assign below_last = suffix_or(run_start);
  assign one_run = ~|(collect_live[WAVE-2:0] & below_last);

  // lowest live lane, where the first run starts
  logic [WAVE-1:0] first_start;

  assign first_start = collect_live & ~(prefix_or(collect_live) << 1);

  logic [WAVE-1:0]    zero_lanes;
  logic [ENTRY_W-1:0] incoming;

  assign zero_lanes = collect_oor & {WAVE{~collect_store}};
  assign incoming = {first_start, collect_size, collect_store, collect_tag, zero_lanes, below_last, join_lanes, collect_straddle, collect_live, collect_byte, collect_line, one_run};

  // occupancy, full is entry 1 valid and is the band's own hold
  logic full;
  logic push;
  logic load_head;
  logic load_tail;

  assign push = collect_valid & ~full;
  assign load_head = push & (~head_valid | pop) | pop & full;
  assign load_tail = push & head_valid & ~pop;
  assign hold_next = rst_n & ~pop & (full | head_valid & push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= full | push | head_valid & ~pop;
    end
  end

  // hold clones, one always block each so that synthesis keeps them apart
  (* keep *)
  always_ff @(posedge clk) begin
    full <= hold_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    hold_collect <= hold_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    hold_front <= hold_next;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_hold_tile
    logic hold;

    (* keep *)
    always_ff @(posedge clk) begin
      hold <= hold_next;
    end

    assign hold_tile[t] = hold;
  end

  // entries
  // Each tile's lanes have their own pair of clock gates, so that every gated
  // tree stays within one tile's width. One gate for the whole entry drove
  // 1,700 flops along the band, and its clock pin then sat 400 ps ahead of
  // the flops that time its enable. Fields shared by all lanes go with the
  // centre gate.
  function automatic int lane_group(input int position);
    if (position >= LINE_LO && position < BYTE_LO) return (position - LINE_LO) / LINE_W / LANES;
    if (position >= BYTE_LO && position < LIVE_LO) return (position - BYTE_LO) / BYTE_W / LANES;
    if (position >= LIVE_LO && position < STRADDLE_LO) return (position - LIVE_LO) / LANES;
    if (position >= STRADDLE_LO && position < JOIN_LO) return (position - STRADDLE_LO) / LANES;
    if (position >= JOIN_LO && position < BELOW_LO) return (position - JOIN_LO + 1) / LANES;
    if (position >= BELOW_LO && position < ZERO_LO) return (position - BELOW_LO) / LANES;
    if (position >= ZERO_LO && position < TAG_LO) return (position - ZERO_LO) / LANES;
    if (position >= START_LO) return (position - START_LO) / LANES;
    return TILES / 2;
  endfunction

  logic [TILES-1:0]   head_clk;
  logic [TILES-1:0]   tail_clk;
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] tail_entry;

  for (genvar group = 0; group < TILES; group++) begin : g_gate
    agu_clock_gate u_gate_head (
      .clk         (clk),
      .enable      (load_head),
      .test_enable (scan_en),
      .gated_clk   (head_clk[group])
    );

    agu_clock_gate u_gate_tail (
      .clk         (clk),
      .enable      (load_tail),
      .test_enable (scan_en),
      .gated_clk   (tail_clk[group])
    );
  end

  for (genvar position = 0; position < ENTRY_W; position++) begin : g_entry
    localparam int GROUP = lane_group(position);
    logic head_bit;
    logic tail_bit;

    always_ff @(posedge head_clk[GROUP]) begin
      head_bit <= full ? tail_entry[position] : incoming[position];
    end

    always_ff @(posedge tail_clk[GROUP]) begin
      tail_bit <= incoming[position];
    end

    assign head_entry[position] = head_bit;
    assign tail_entry[position] = tail_bit;
  end

  assign head_one_run = head_entry[ONE_RUN_BIT];
  assign head_line = head_entry[LINE_LO +: WAVE*LINE_W];
  assign head_byte = head_entry[BYTE_LO +: WAVE*BYTE_W];
  assign head_live = head_entry[LIVE_LO +: WAVE];
  assign head_straddle = head_entry[STRADDLE_LO +: WAVE];
  assign head_join = {head_entry[JOIN_LO +: WAVE-1], 1'b0};
  assign head_below_last = {1'b0, head_entry[BELOW_LO +: WAVE-1]};
  assign head_zero = head_entry[ZERO_LO +: WAVE];
  assign head_tag = head_entry[TAG_LO +: 8];
  assign head_store = head_entry[STORE_BIT];
  assign head_size = head_entry[SIZE_LO +: 2];
  assign head_first_start = head_entry[START_LO +: WAVE];

  // out-of-range counts of each wave written
  logic [5:0] oor_count;

  assign oor_count = count_ones(collect_oor);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    count_load  <= push & ~collect_store ? oor_count : 6'd0;
    count_store <= push & collect_store ? oor_count : 6'd0;
  end

endmodule
