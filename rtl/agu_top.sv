module agu_top import agu_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic [32*WAVE-1:0]    op_index,
  input  logic [32*WAVE-1:0]    op_offset,
  input  logic [WAVE-1:0]       op_mask,
  input  logic [6:0]            op_desc,
  input  logic [11:0]           op_imm,
  input  logic [31:0]           op_soffset,
  input  logic                  op_store,
  input  logic [7:0]            op_tag,

  input  logic                  dw_valid,
  output logic                  dw_ready,
  input  logic [6:0]            dw_index,
  input  logic [127:0]          dw_data,

  output logic                  rq_valid,
  input  logic                  rq_ready,
  output logic [LINE_W-1:0]     rq_line,
  output logic [WAVE-1:0]       rq_lanes,
  output logic [WAVE*BYTE_W-1:0] rq_offset,
  output logic [WAVE-1:0]       rq_zero,
  output logic [1:0]            rq_size,
  output logic                  rq_store,
  output logic [7:0]            rq_tag,
  output logic                  rq_first,
  output logic                  rq_last,
  output logic                  rq_split,

  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic [11:0]           apb_addr,
  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr
);

  // resets
  logic core_rst_n;
  logic core_port_en;
  logic apb_side_rst_n;
  logic apb_port_en;
  logic core_in_reset_apb;

  agu_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .core_rst_n        (core_rst_n),
    .core_port_en      (core_port_en),
    .apb_side_rst_n    (apb_side_rst_n),
    .apb_port_en       (apb_port_en),
    .core_in_reset_apb (core_in_reset_apb)
  );

  // operand registers
  logic                hold_next;
  logic [TILES-1:0]    hold_tile;
  logic                hold_front;
  logic                write_pending;
  logic                accept;
  logic                operand_valid;
  logic [32*WAVE-1:0]  operand_index;
  logic [32*WAVE-1:0]  operand_offset;
  logic [WAVE-1:0]     operand_mask;
  logic [11:0]         operand_imm;
  logic [31:0]         operand_soffset;
  logic                operand_store;
  logic [7:0]          operand_tag;

  agu_operand u_operand (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_en       (core_port_en),
    .scan_en       (scan_en),
    .hold_next     (hold_next),
    .hold_front    (hold_front),
    .write_pending (write_pending),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_index      (op_index),
    .op_offset     (op_offset),
    .op_mask       (op_mask),
    .op_imm        (op_imm),
    .op_soffset    (op_soffset),
    .op_store      (op_store),
    .op_tag        (op_tag),
    .accept        (accept),
    .valid         (operand_valid),
    .index         (operand_index),
    .offset        (operand_offset),
    .mask          (operand_mask),
    .imm           (operand_imm),
    .soffset       (operand_soffset),
    .store         (operand_store),
    .tag           (operand_tag)
  );

  // descriptor table and decode
  logic [127:0] descriptor;
  logic [47:0]  desc_base;
  logic [13:0]  desc_stride;
  logic [23:0]  desc_booth;
  logic [31:0]  desc_records;
  logic         desc_swizzle;
  logic         desc_raw;
  logic [3:0]   desc_index_shift;
  logic [3:0]   desc_elem_shift;
  logic [1:0]   desc_size;

  agu_desc_table u_desc_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_en       (core_port_en),
    .scan_en       (scan_en),
    .dw_valid      (dw_valid),
    .dw_ready      (dw_ready),
    .dw_index      (dw_index),
    .dw_data       (dw_data),
    .read          (accept),
    .read_index    (op_desc),
    .operand_valid (operand_valid),
    .hold_front    (hold_front),
    .write_pending (write_pending),
    .descriptor    (descriptor)
  );

  agu_desc_decode u_desc_decode (
    .descriptor  (descriptor),
    .base        (desc_base),
    .stride      (desc_stride),
    .booth       (desc_booth),
    .records     (desc_records),
    .swizzle     (desc_swizzle),
    .raw         (desc_raw),
    .index_shift (desc_index_shift),
    .elem_shift  (desc_elem_shift),
    .size        (desc_size)
  );

  // tiles, west to east
  logic [TILES-1:0]             tile_valid;
  logic [WAVE*LINE_W-1:0]       tile_line;
  logic [WAVE*BYTE_W-1:0]       tile_byte;
  logic [WAVE-1:0]              tile_live;
  logic [WAVE-1:0]              tile_oor;
  logic [WAVE-1:0]              tile_straddle;
  logic [TILES:0][TILE_CHAINS-1:0] chain;

  assign chain[0] = scan_in[TILE_CHAINS-1:0];

  agu_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_tile[0]),
    .in_valid       (operand_valid),
    .in_index       (operand_index[0*32*LANES +: 32*LANES]),
    .in_offset      (operand_offset[0*32*LANES +: 32*LANES]),
    .in_mask        (operand_mask[0*LANES +: LANES]),
    .in_imm         (operand_imm),
    .in_soffset     (operand_soffset),
    .in_base        (desc_base),
    .in_stride      (desc_stride),
    .in_booth       (desc_booth),
    .in_records     (desc_records),
    .in_swizzle     (desc_swizzle),
    .in_raw         (desc_raw),
    .in_index_shift (desc_index_shift),
    .in_elem_shift  (desc_elem_shift),
    .out_valid      (tile_valid[0]),
    .out_line       (tile_line[0*LINE_W*LANES +: LINE_W*LANES]),
    .out_byte       (tile_byte[0*BYTE_W*LANES +: BYTE_W*LANES]),
    .out_live       (tile_live[0*LANES +: LANES]),
    .out_oor        (tile_oor[0*LANES +: LANES]),
    .out_straddle   (tile_straddle[0*LANES +: LANES]),
    .scan_en        (scan_en),
    .scan_in        (chain[0]),
    .scan_out       (chain[1])
  );

  agu_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_tile[1]),
    .in_valid       (operand_valid),
    .in_index       (operand_index[1*32*LANES +: 32*LANES]),
    .in_offset      (operand_offset[1*32*LANES +: 32*LANES]),
    .in_mask        (operand_mask[1*LANES +: LANES]),
    .in_imm         (operand_imm),
    .in_soffset     (operand_soffset),
    .in_base        (desc_base),
    .in_stride      (desc_stride),
    .in_booth       (desc_booth),
    .in_records     (desc_records),
    .in_swizzle     (desc_swizzle),
    .in_raw         (desc_raw),
    .in_index_shift (desc_index_shift),
    .in_elem_shift  (desc_elem_shift),
    .out_valid      (tile_valid[1]),
    .out_line       (tile_line[1*LINE_W*LANES +: LINE_W*LANES]),
    .out_byte       (tile_byte[1*BYTE_W*LANES +: BYTE_W*LANES]),
    .out_live       (tile_live[1*LANES +: LANES]),
    .out_oor        (tile_oor[1*LANES +: LANES]),
    .out_straddle   (tile_straddle[1*LANES +: LANES]),
    .scan_en        (scan_en),
    .scan_in        (chain[1]),
    .scan_out       (chain[2])
  );

  agu_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_tile[2]),
    .in_valid       (operand_valid),
    .in_index       (operand_index[2*32*LANES +: 32*LANES]),
    .in_offset      (operand_offset[2*32*LANES +: 32*LANES]),
    .in_mask        (operand_mask[2*LANES +: LANES]),
    .in_imm         (operand_imm),
    .in_soffset     (operand_soffset),
    .in_base        (desc_base),
    .in_stride      (desc_stride),
    .in_booth       (desc_booth),
    .in_records     (desc_records),
    .in_swizzle     (desc_swizzle),
    .in_raw         (desc_raw),
    .in_index_shift (desc_index_shift),
    .in_elem_shift  (desc_elem_shift),
    .out_valid      (tile_valid[2]),
    .out_line       (tile_line[2*LINE_W*LANES +: LINE_W*LANES]),
    .out_byte       (tile_byte[2*BYTE_W*LANES +: BYTE_W*LANES]),
    .out_live       (tile_live[2*LANES +: LANES]),
    .out_oor        (tile_oor[2*LANES +: LANES]),
    .out_straddle   (tile_straddle[2*LANES +: LANES]),
    .scan_en        (scan_en),
    .scan_in        (chain[2]),
    .scan_out       (chain[3])
  );

  agu_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_tile[3]),
    .in_valid       (operand_valid),
    .in_index       (operand_index[3*32*LANES +: 32*LANES]),
    .in_offset      (operand_offset[3*32*LANES +: 32*LANES]),
    .in_mask        (operand_mask[3*LANES +: LANES]),
    .in_imm         (operand_imm),
    .in_soffset     (operand_soffset),
    .in_base        (desc_base),
    .in_stride      (desc_stride),
    .in_booth       (desc_booth),
    .in_records     (desc_records),
    .in_swizzle     (desc_swizzle),
    .in_raw         (desc_raw),
    .in_index_shift (desc_index_shift),
    .in_elem_shift  (desc_elem_shift),
    .out_valid      (tile_valid[3]),
    .out_line       (tile_line[3*LINE_W*LANES +: LINE_W*LANES]),
    .out_byte       (tile_byte[3*BYTE_W*LANES +: BYTE_W*LANES]),
    .out_live       (tile_live[3*LANES +: LANES]),
    .out_oor        (tile_oor[3*LANES +: LANES]),
    .out_straddle   (tile_straddle[3*LANES +: LANES]),
    .scan_en        (scan_en),
    .scan_in        (chain[3]),
    .scan_out       (chain[4])
  );

  agu_tile u_tile4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_tile[4]),
    .in_valid       (operand_valid),
    .in_index       (operand_index[4*32*LANES +: 32*LANES]),
    .in_offset      (operand_offset[4*32*LANES +: 32*LANES]),
    .in_mask        (operand_mask[4*LANES +: LANES]),
    .in_imm         (operand_imm),
    .in_soffset     (operand_soffset),
    .in_base        (desc_base),
    .in_stride      (desc_stride),
    .in_booth       (desc_booth),
    .in_records     (desc_records),
    .in_swizzle     (desc_swizzle),
    .in_raw         (desc_raw),
    .in_index_shift (desc_index_shift),
    .in_elem_shift  (desc_elem_shift),
    .out_valid      (tile_valid[4]),
    .out_line       (tile_line[4*LINE_W*LANES +: LINE_W*LANES]),
    .out_byte       (tile_byte[4*BYTE_W*LANES +: BYTE_W*LANES]),
    .out_live       (tile_live[4*LANES +: LANES]),
    .out_oor        (tile_oor[4*LANES +: LANES]),
    .out_straddle   (tile_straddle[4*LANES +: LANES]),
    .scan_en        (scan_en),
    .scan_in        (chain[4]),
    .scan_out       (chain[5])
  );

  agu_tile u_tile5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_tile[5]),
    .in_valid       (operand_valid),
    .in_index       (operand_index[5*32*LANES +: 32*LANES]),
    .in_offset      (operand_offset[5*32*LANES +: 32*LANES]),
    .in_mask        (operand_mask[5*LANES +: LANES]),
    .in_imm         (operand_imm),
    .in_soffset     (operand_soffset),
    .in_base        (desc_base),
    .in_stride      (desc_stride),
    .in_booth       (desc_booth),
    .in_records     (desc_records),
    .in_swizzle     (desc_swizzle),
    .in_raw         (desc_raw),
    .in_index_shift (desc_index_shift),
    .in_elem_shift  (desc_elem_shift),
    .out_valid      (tile_valid[5]),
    .out_line       (tile_line[5*LINE_W*LANES +: LINE_W*LANES]),
    .out_byte       (tile_byte[5*BYTE_W*LANES +: BYTE_W*LANES]),
    .out_live       (tile_live[5*LANES +: LANES]),
    .out_oor        (tile_oor[5*LANES +: LANES]),
    .out_straddle   (tile_straddle[5*LANES +: LANES]),
    .scan_en        (scan_en),
    .scan_in        (chain[5]),
    .scan_out       (chain[6])
  );

  agu_tile u_tile6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_tile[6]),
    .in_valid       (operand_valid),
    .in_index       (operand_index[6*32*LANES +: 32*LANES]),
    .in_offset      (operand_offset[6*32*LANES +: 32*LANES]),
    .in_mask        (operand_mask[6*LANES +: LANES]),
    .in_imm         (operand_imm),
    .in_soffset     (operand_soffset),
    .in_base        (desc_base),
    .in_stride      (desc_stride),
    .in_booth       (desc_booth),
    .in_records     (desc_records),
    .in_swizzle     (desc_swizzle),
    .in_raw         (desc_raw),
    .in_index_shift (desc_index_shift),
    .in_elem_shift  (desc_elem_shift),
    .out_valid      (tile_valid[6]),
    .out_line       (tile_line[6*LINE_W*LANES +: LINE_W*LANES]),
    .out_byte       (tile_byte[6*BYTE_W*LANES +: BYTE_W*LANES]),
    .out_live       (tile_live[6*LANES +: LANES]),
    .out_oor        (tile_oor[6*LANES +: LANES]),
    .out_straddle   (tile_straddle[6*LANES +: LANES]),
    .scan_en        (scan_en),
    .scan_in        (chain[6]),
    .scan_out       (chain[7])
  );

  agu_tile u_tile7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold_tile[7]),
    .in_valid       (operand_valid),
    .in_index       (operand_index[7*32*LANES +: 32*LANES]),
    .in_offset      (operand_offset[7*32*LANES +: 32*LANES]),
    .in_mask        (operand_mask[7*LANES +: LANES]),
    .in_imm         (operand_imm),
    .in_soffset     (operand_soffset),
    .in_base        (desc_base),
    .in_stride      (desc_stride),
    .in_booth       (desc_booth),
    .in_records     (desc_records),
    .in_swizzle     (desc_swizzle),
    .in_raw         (desc_raw),
    .in_index_shift (desc_index_shift),
    .in_elem_shift  (desc_elem_shift),
    .out_valid      (tile_valid[7]),
    .out_line       (tile_line[7*LINE_W*LANES +: LINE_W*LANES]),
    .out_byte       (tile_byte[7*BYTE_W*LANES +: BYTE_W*LANES]),
    .out_live       (tile_live[7*LANES +: LANES]),
    .out_oor        (tile_oor[7*LANES +: LANES]),
    .out_straddle   (tile_straddle[7*LANES +: LANES]),
    .scan_en        (scan_en),
    .scan_in        (chain[7]),
    .scan_out       (chain[8])
  );

  // scan outputs, chains are stitched after placement
  assign scan_out = {1'b0, chain[TILES]};

  // sideband, aligned with the tile output stage
  logic       sb_valid;
  logic [7:0] sb_tag;
  logic       sb_store;
  logic [1:0] sb_size;

  agu_sideband u_sideband (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .hold     (hold_front),
    .in_valid (operand_valid),
    .in_tag   (operand_tag),
    .in_store (operand_store),
    .in_size  (desc_size),
    .sb_valid (sb_valid),
    .sb_tag   (sb_tag),
    .sb_store (sb_store),
    .sb_size  (sb_size)
  );

  // collection, coalescer and request queue
  logic       count_valid;
  logic [5:0] count_load;
  logic [5:0] count_store;

  agu_band u_band (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_en       (core_port_en),
    .scan_en       (scan_en),
    .tile_valid    (tile_valid),
    .tile_line     (tile_line),
    .tile_byte     (tile_byte),
    .tile_live     (tile_live),
    .tile_oor      (tile_oor),
    .tile_straddle (tile_straddle),
    .sb_valid      (sb_valid),
    .sb_tag        (sb_tag),
    .sb_store      (sb_store),
    .sb_size       (sb_size),
    .hold_next     (hold_next),
    .hold_tile     (hold_tile),
    .hold_front    (hold_front),
    .count_valid   (count_valid),
    .count_load    (count_load),
    .count_store   (count_store),
    .rq_valid      (rq_valid),
    .rq_ready      (rq_ready),
    .rq_line       (rq_line),
    .rq_lanes      (rq_lanes),
    .rq_offset     (rq_offset),
    .rq_zero       (rq_zero),
    .rq_size       (rq_size),
    .rq_store      (rq_store),
    .rq_tag        (rq_tag),
    .rq_first      (rq_first),
    .rq_last       (rq_last),
    .rq_split      (rq_split)
  );

  // configuration registers
  logic        csr_request;
  logic [11:0] csr_address;
  logic        csr_write;
  logic        csr_write_bit;
  logic        csr_acknowledge;
  logic [31:0] csr_read_data;
  logic        csr_error;

  agu_apb u_apb (
    .apb_clk       (apb_clk),
    .rst_n         (apb_side_rst_n),
    .port_en       (apb_port_en),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset_apb),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .request       (csr_request),
    .address       (csr_address),
    .write         (csr_write),
    .write_bit     (csr_write_bit),
    .acknowledge   (csr_acknowledge),
    .read_data     (csr_read_data),
    .error         (csr_error)
  );

  agu_csr u_csr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .request      (csr_request),
    .address      (csr_address),
    .write        (csr_write),
    .write_bit    (csr_write_bit),
    .acknowledge  (csr_acknowledge),
    .read_data    (csr_read_data),
    .error        (csr_error),
    .count_valid  (count_valid),
    .count_load   (count_load),
    .count_store  (count_store)
  );

endmodule
