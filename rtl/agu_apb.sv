module agu_apb (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        port_en,
  input  logic        scan_en,
  input  logic        core_in_reset,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic [11:0] address,
  output logic        write,
  output logic        write_bit,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error
);

  logic acknowledge_sync;
  logic pending;
  logic start;
  logic refuse;
  logic grant;
  logic raise;
  logic hold_clk;

  agu_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .clear (~rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // an access starts on select alone, so one whose setup cycle fell in the apb
  // reset is taken up from its access phase instead of waiting forever
  assign start = apb_sel & ~pending & ~apb_ready;

  // an access that meets the core in reset ends at once and is never performed later
  assign refuse = core_in_reset & (start | pending);
  assign grant = request & acknowledge_sync & ~core_in_reset;
  assign raise = ~core_in_reset & ~request & ~acknowledge_sync & (start | pending);

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= (pending | start) & ~refuse & ~grant;
      request <= (request | raise) & ~refuse & ~grant;
    end
  end

  // address and data held for the core
  agu_clock_gate u_hold_gate (
    .clk         (apb_clk),
    .enable      (start & rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    address <= apb_addr;
    write <= apb_write;
    write_bit <= apb_wdata[0];
  end

  // response
  always_ff @(posedge apb_clk) begin
    apb_ready <= port_en & (refuse | grant);
    apb_slverr <= port_en & (refuse | (grant & error));
    apb_rdata <= {32{port_en & grant}} & read_data;
  end

endmodule
