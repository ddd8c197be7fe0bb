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
  localparam int ENTRY_W     = SIZE_LO + 2;

  function automatic logic [WAVE-2:0] suffix_or(input logic [WAVE-2:0] lanes);
    logic [WAVE-2:0] result;
    result = lanes;
    for (int step = 1; step < WAVE - 1; step = step * 2) begin
      result = result | (result >> step);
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

  logic [WAVE-1:0]    zero_lanes;
  logic [ENTRY_W-1:0] incoming;

  assign zero_lanes = collect_oor & {WAVE{~collect_store}};
  assign incoming = {collect_size, collect_store, collect_tag, zero_lanes, below_last, join_lanes, collect_straddle, collect_live, collect_byte, collect_line, one_run};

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
  logic               head_clk;
  logic               tail_clk;
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] tail_entry;

  agu_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  agu_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= full ? tail_entry : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= incoming;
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
