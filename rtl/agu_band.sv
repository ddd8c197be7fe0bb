module agu_band
  import agu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_en,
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

  output logic             hold_next,
  output logic [TILES-1:0] hold_tile,
  output logic             hold_front,

  output logic       count_valid,
  output logic [5:0] count_load,
  output logic [5:0] count_store,

  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [40:0]  rq_line,
  output logic [31:0]  rq_lanes,
  output logic [223:0] rq_offset,
  output logic [31:0]  rq_zero,
  output logic [1:0]   rq_size,
  output logic         rq_store,
  output logic [7:0]   rq_tag,
  output logic         rq_first,
  output logic         rq_last,
  output logic         rq_split
);

  // collect register
  logic                   hold_collect;
  logic                   collect_valid;
  logic [WAVE*LINE_W-1:0] collect_line;
  logic [WAVE*BYTE_W-1:0] collect_byte;
  logic [WAVE-1:0]        collect_live;
  logic [WAVE-1:0]        collect_oor;
  logic [WAVE-1:0]        collect_straddle;
  logic [7:0]             collect_tag;
  logic                   collect_store;
  logic [1:0]             collect_size;

  agu_collect u_collect (
    .clk              (clk),
    .rst_n            (rst_n),
    .hold             (hold_collect),
    .scan_en          (scan_en),
    .tile_valid       (tile_valid),
    .tile_line        (tile_line),
    .tile_byte        (tile_byte),
    .tile_live        (tile_live),
    .tile_oor         (tile_oor),
    .tile_straddle    (tile_straddle),
    .sb_valid         (sb_valid),
    .sb_tag           (sb_tag),
    .sb_store         (sb_store),
    .sb_size          (sb_size),
    .collect_valid    (collect_valid),
    .collect_line     (collect_line),
    .collect_byte     (collect_byte),
    .collect_live     (collect_live),
    .collect_oor      (collect_oor),
    .collect_straddle (collect_straddle),
    .collect_tag      (collect_tag),
    .collect_store    (collect_store),
    .collect_size     (collect_size)
  );

  // skid buffer and hold
  logic                   pop;
  logic                   head_valid;
  logic [WAVE*LINE_W-1:0] head_line;
  logic [WAVE*BYTE_W-1:0] head_byte;
  logic [WAVE-1:0]        head_live;
  logic [WAVE-1:0]        head_straddle;
  logic [WAVE-1:0]        head_join;
  logic [WAVE-1:0]        head_below_last;
  logic                   head_one_run;
  logic [WAVE-1:0]        head_first_start;
  logic [WAVE-1:0]        head_zero;
  logic [7:0]             head_tag;
  logic                   head_store;
  logic [1:0]             head_size;

  agu_skid u_skid (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .collect_valid    (collect_valid),
    .collect_line     (collect_line),
    .collect_byte     (collect_byte),
    .collect_live     (collect_live),
    .collect_oor      (collect_oor),
    .collect_straddle (collect_straddle),
    .collect_tag      (collect_tag),
    .collect_store    (collect_store),
    .collect_size     (collect_size),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_line        (head_line),
    .head_byte        (head_byte),
    .head_live        (head_live),
    .head_straddle    (head_straddle),
    .head_join        (head_join),
    .head_below_last  (head_below_last),
    .head_one_run     (head_one_run),
    .head_first_start (head_first_start),
    .head_zero        (head_zero),
    .head_tag         (head_tag),
    .head_store       (head_store),
    .head_size        (head_size),
    .hold_next        (hold_next),
    .hold_collect     (hold_collect),
    .hold_tile        (hold_tile),
    .hold_front       (hold_front),
    .count_valid      (count_valid),
    .count_load       (count_load),
    .count_store      (count_store)
  );

  // coalescer
  logic                   can_take;
  logic                   take;
  logic [LINE_W-1:0]      request_line;
  logic [WAVE-1:0]        request_lanes;
  logic [WAVE*BYTE_W-1:0] request_offset;
  logic [WAVE-1:0]        request_zero;
  logic [1:0]             request_size;
  logic                   request_store;
  logic [7:0]             request_tag;
  logic                   request_first;
  logic                   request_last;
  logic                   request_split;

  agu_coalescer u_coalescer (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_line        (head_line),
    .head_byte        (head_byte),
    .head_live        (head_live),
    .head_straddle    (head_straddle),
    .head_join        (head_join),
    .head_below_last  (head_below_last),
    .head_one_run     (head_one_run),
    .head_first_start (head_first_start),
    .head_zero        (head_zero),
    .head_tag         (head_tag),
    .head_store       (head_store),
    .head_size        (head_size),
    .can_take         (can_take),
    .take             (take),
    .pop              (pop),
    .request_line     (request_line),
    .request_lanes    (request_lanes),
    .request_offset   (request_offset),
    .request_zero     (request_zero),
    .request_size     (request_size),
    .request_store    (request_store),
    .request_tag      (request_tag),
    .request_first    (request_first),
    .request_last     (request_last),
    .request_split    (request_split)
  );

  // request queue
  agu_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_en        (port_en),
    .scan_en        (scan_en),
    .take           (take),
    .can_take       (can_take),
    .request_line   (request_line),
    .request_lanes  (request_lanes),
    .request_offset (request_offset),
    .request_zero   (request_zero),
    .request_size   (request_size),
    .request_store  (request_store),
    .request_tag    (request_tag),
    .request_first  (request_first),
    .request_last   (request_last),
    .request_split  (request_split),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_line        (rq_line),
    .rq_lanes       (rq_lanes),
    .rq_offset      (rq_offset),
    .rq_zero        (rq_zero),
    .rq_size        (rq_size),
    .rq_store       (rq_store),
    .rq_tag         (rq_tag),
    .rq_first       (rq_first),
    .rq_last        (rq_last),
    .rq_split       (rq_split)
  );

endmodule
