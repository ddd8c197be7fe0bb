module agu_queue
  import agu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_en,
  input  logic scan_en,

  input  logic                   take,
  output logic                   can_take,
  input  logic [LINE_W-1:0]      request_line,
  input  logic [WAVE-1:0]        request_lanes,
  input  logic [WAVE*BYTE_W-1:0] request_offset,
  input  logic [WAVE-1:0]        request_zero,
  input  logic [1:0]             request_size,
  input  logic                   request_store,
  input  logic [7:0]             request_tag,
  input  logic                   request_first,
  input  logic                   request_last,
  input  logic                   request_split,

  output logic                   rq_valid,
  input  logic                   rq_ready,
  output logic [LINE_W-1:0]      rq_line,
  output logic [WAVE-1:0]        rq_lanes,
  output logic [WAVE*BYTE_W-1:0] rq_offset,
  output logic [WAVE-1:0]        rq_zero,
  output logic [1:0]             rq_size,
  output logic                   rq_store,
  output logic [7:0]             rq_tag,
  output logic                   rq_first,
  output logic                   rq_last,
  output logic                   rq_split
);

  // entry layout, low macro holds bits 255:0 and high macro the rest
  localparam int LINE_LO   = 0;
  localparam int LANES_LO  = LINE_LO + LINE_W;
  localparam int OFFSET_LO = LANES_LO + WAVE;
  localparam int ZERO_LO   = OFFSET_LO + WAVE * BYTE_W;
  localparam int TAG_LO    = ZERO_LO + WAVE;
  localparam int SIZE_LO   = TAG_LO + 8;
  localparam int STORE_BIT = SIZE_LO + 2;
  localparam int FIRST_BIT = STORE_BIT + 1;
  localparam int LAST_BIT  = FIRST_BIT + 1;
  localparam int SPLIT_BIT = LAST_BIT + 1;
  localparam int ENTRY_W   = SPLIT_BIT + 1;
  localparam int WORD_W    = 256;
  localparam int HIGH_W    = ENTRY_W - WORD_W;

  logic [ENTRY_W-1:0] request;

  assign request = {request_split, request_last, request_first, request_store, request_size, request_tag, request_zero, request_offset, request_lanes, request_line};

  // queue state
  logic [1:0] buffered;
  logic       write_bank;
  logic [5:0] write_row0;
  logic [5:0] write_row1;
  logic [6:0] read_ptr;
  logic [7:0] used;
  logic       fetch_valid;
  logic       fetch_bank;
  logic [1:0] prefetch_count;
  logic       prefetch_head;

  // read decision, from registers only
  logic [1:0] buffered_count;
  logic       unread;
  logic [2:0] outstanding;
  logic       read_issue;

  assign buffered_count = {1'b0, buffered[0]} + {1'b0, buffered[1]};
  assign unread = used > {6'd0, buffered_count};
  assign outstanding = {1'b0, prefetch_count} + {2'd0, rq_valid} + {2'd0, fetch_valid};
  assign read_issue = unread & (outstanding < 3'd3);

  // write buffer, one entry a bank. entries reach the macros in order and a
  // read goes first in its bank. the buffer is full only after a read in the
  // older entry's bank, so that entry always leaves in the next cycle.
  logic [1:0] write_go;
  logic       take_bank;

  assign write_go[0] = buffered[0] & (~read_issue | read_ptr[0] & ~write_bank);
  assign write_go[1] = buffered[1] & (~read_issue | ~read_ptr[0] & write_bank);
  assign take_bank = write_bank ^ buffered[0] ^ buffered[1];
  assign can_take = ~used[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered    <= '0;
      write_bank  <= 1'b0;
      write_row0  <= '0;
      write_row1  <= '0;
      read_ptr    <= '0;
      used        <= '0;
      fetch_valid <= 1'b0;
    end else begin
      buffered[0] <= buffered[0] & ~write_go[0] | take & ~take_bank;
      buffered[1] <= buffered[1] & ~write_go[1] | take & take_bank;
      write_bank  <= write_bank ^ write_go[0] ^ write_go[1];
      write_row0  <= write_row0 + {5'd0, write_go[0]};
      write_row1  <= write_row1 + {5'd0, write_go[1]};
      read_ptr    <= read_ptr + {6'd0, read_issue};
      used        <= used + {7'd0, take} - {7'd0, read_issue};
      fetch_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_ptr[0];
  end

  logic [1:0][ENTRY_W-1:0] write_entry;

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    logic gated_clk;

    agu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take & (take_bank == 1'(bank))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      write_entry[bank] <= request;
    end
  end

  // banks
  logic [2*WORD_W-1:0] write_word0;
  logic [2*WORD_W-1:0] write_word1;
  logic              read0;
  logic              read1;
  logic [5:0]        addr0;
  logic [5:0]        addr1;
  logic [WORD_W-1:0] rdata0_low;
  logic [WORD_W-1:0] rdata0_high;
  logic [WORD_W-1:0] rdata1_low;
  logic [WORD_W-1:0] rdata1_high;

  assign write_word0 = {{(2*WORD_W-ENTRY_W){1'b0}}, write_entry[0]};
  assign write_word1 = {{(2*WORD_W-ENTRY_W){1'b0}}, write_entry[1]};
  assign read0 = read_issue & ~read_ptr[0];
  assign read1 = read_issue & read_ptr[0];
  assign addr0 = read0 ? read_ptr[6:1] : write_row0;
  assign addr1 = read1 ? read_ptr[6:1] : write_row1;

  agu_sram_queue u_bank0_low (
    .clk   (clk),
    .ce    (read0 | write_go[0]),
    .we    (write_go[0]),
    .addr  (addr0),
    .wdata (write_word0[WORD_W-1:0]),
    .rdata (rdata0_low)
  );

  agu_sram_queue u_bank0_high (
    .clk   (clk),
    .ce    (read0 | write_go[0]),
    .we    (write_go[0]),
    .addr  (addr0),
    .wdata (write_word0[2*WORD_W-1:WORD_W]),
    .rdata (rdata0_high)
  );

  agu_sram_queue u_bank1_low (
    .clk   (clk),
    .ce    (read1 | write_go[1]),
    .we    (write_go[1]),
    .addr  (addr1),
    .wdata (write_word1[WORD_W-1:0]),
    .rdata (rdata1_low)
  );

  agu_sram_queue u_bank1_high (
    .clk   (clk),
    .ce    (read1 | write_go[1]),
    .we    (write_go[1]),
    .addr  (addr1),
    .wdata (write_word1[2*WORD_W-1:WORD_W]),
    .rdata (rdata1_high)
  );

  logic [ENTRY_W-1:0] fetch_entry;

  assign fetch_entry = fetch_bank ? {rdata1_high[HIGH_W-1:0], rdata1_low} : {rdata0_high[HIGH_W-1:0], rdata0_low};

  // prefetch and output register
  logic prefetch_empty;
  logic prefetch_tail;
  logic output_free;
  logic prefetch_push;
  logic prefetch_pop;
  logic output_load;

  assign prefetch_empty = prefetch_count == 2'd0;
  assign prefetch_tail = prefetch_head ^ prefetch_count[0];
  assign output_free = ~rq_valid | rq_ready;
  assign prefetch_push = fetch_valid & ~(prefetch_empty & output_free);
  assign prefetch_pop = output_free & ~prefetch_empty;
  assign output_load = output_free & (fetch_valid | ~prefetch_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      prefetch_head  <= 1'b0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, prefetch_push} - {1'b0, prefetch_pop};
      prefetch_head  <= prefetch_head ^ prefetch_pop;
    end
  end

  // every read lands in the free slot, which the tail pointer only claims when the output register cannot take it
  logic [1:0][ENTRY_W-1:0] prefetch_entry;

  for (genvar slot = 0; slot < 2; slot++) begin : g_prefetch
    logic enable;
    logic gated_clk;

    assign enable = fetch_valid & (prefetch_tail == 1'(slot));

    agu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge gated_clk) begin
      entry <= fetch_entry;
    end

    assign prefetch_entry[slot] = entry;
  end

  logic               output_clk;
  logic [ENTRY_W-1:0] output_entry;

  agu_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_entry <= prefetch_empty ? fetch_entry : prefetch_entry[prefetch_head];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else begin
      rq_valid <= port_en & (rq_valid & ~rq_ready | fetch_valid | ~prefetch_empty);
    end
  end

  assign rq_line = output_entry[LINE_LO +: LINE_W];
  assign rq_lanes = output_entry[LANES_LO +: WAVE];
  assign rq_offset = output_entry[OFFSET_LO +: WAVE*BYTE_W];
  assign rq_zero = output_entry[ZERO_LO +: WAVE];
  assign rq_tag = output_entry[TAG_LO +: 8];
  assign rq_size = output_entry[SIZE_LO +: 2];
  assign rq_store = output_entry[STORE_BIT];
  assign rq_first = output_entry[FIRST_BIT];
  assign rq_last = output_entry[LAST_BIT];
  assign rq_split = output_entry[SPLIT_BIT];

endmodule
