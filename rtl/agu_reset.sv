module agu_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  output logic core_rst_n,
  output logic core_port_en,
  output logic apb_side_rst_n,
  output logic apb_port_en,
  output logic core_in_reset_apb
);

  logic core_sync_n;
  logic apb_sync_n;
  logic core_seen_n;

  // core reset
  agu_sync u_core_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  // ports close with the synchronizer output, one edge ahead of the reset itself
  assign core_port_en = core_sync_n & core_rst_n;

  // apb reset
  agu_sync u_apb_sync (
    .clk   (apb_clk),
    .clear (1'b0),
    .d     (apb_rst_n),
    .q     (apb_sync_n)
  );

  always_ff @(posedge apb_clk) begin
    apb_side_rst_n <= apb_sync_n;
  end

  assign apb_port_en = apb_sync_n & apb_side_rst_n;

  // core reset as seen from the apb side
  agu_sync u_core_seen_sync (
    .clk   (apb_clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_seen_n)
  );

  assign core_in_reset_apb = ~core_seen_n;

endmodule
