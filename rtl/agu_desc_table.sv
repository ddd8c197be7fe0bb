module agu_desc_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_en,
  input  logic         scan_en,
  input  logic         dw_valid,
  output logic         dw_ready,
  input  logic [6:0]   dw_index,
  input  logic [127:0] dw_data,
  input  logic         read,
  input  logic [6:0]   read_index,
  input  logic         operand_valid,
  input  logic         hold_front,
  output logic         write_pending,
  output logic [127:0] descriptor
);

  logic         write_accept;
  logic         read_waits;
  logic         write;
  logic         full;
  logic         write_clk;
  logic [6:0]   write_index;
  logic [127:0] write_data;
  logic         ram_ce;
  logic [6:0]   ram_addr;

  assign write_accept = dw_valid & dw_ready;

  // macro write waits while a read result is held for the tiles
  assign read_waits = operand_valid & hold_front;

  // a write still pending at reset is dropped with the write register
  assign write = full & ~read_waits & rst_n;

  assign write_pending = write_accept | (full & ~write);

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n)
      full <= 1'b0;
    else
      full <= write_pending;
  end

  always_ff @(posedge clk) begin
    dw_ready <= port_en & ~write_pending;
  end

  agu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= dw_index;
    write_data <= dw_data;
  end

  // table macros
  // op_ready is low while the write register is full, so read and write never meet
  assign ram_ce = read | write;
  assign ram_addr = write ? write_index : read_index;

  agu_sram_desc u_ram_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write),
    .addr  (ram_addr),
    .wdata (write_data[63:0]),
    .rdata (descriptor[63:0])
  );

  agu_sram_desc u_ram_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write),
    .addr  (ram_addr),
    .wdata (write_data[127:64]),
    .rdata (descriptor[127:64])
  );

endmodule
