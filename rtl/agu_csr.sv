module agu_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [11:0] address,
  input  logic        write,
  input  logic        write_bit,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,
  input  logic        count_valid,
  input  logic [5:0]  count_load,
  input  logic [5:0]  count_store
);

  localparam logic [31:0] ID = 32'h41475501;

  logic        request_sync;
  logic        perform;
  logic        aligned;
  logic        select_id;
  logic        select_ctrl;
  logic        select_load;
  logic        select_store;
  logic        bad;
  logic [31:0] value;
  logic        hold_clk;
  logic        count_enable;
  logic [32:0] load_sum;
  logic [32:0] store_sum;
  logic [31:0] load_count;
  logic [31:0] store_count;

  // handshake
  agu_sync u_request_sync (
    .clk   (clk),
    .clear (~rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // the access is performed once, at the rising synchronized request
  assign perform = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  // address decode
  assign aligned = address[1:0] == 2'b00;
  assign select_id = aligned & (address[11:2] == 10'd0);
  assign select_ctrl = aligned & (address[11:2] == 10'd1);
  assign select_load = aligned & (address[11:2] == 10'd2);
  assign select_store = aligned & (address[11:2] == 10'd3);

  assign bad = ~(select_ctrl | select_load | select_store | (select_id & ~write));

  assign value = ({32{select_id & ~write}} & ID)
               | ({32{select_ctrl & ~write}} & {31'd0, count_enable})
               | ({32{select_load & ~write}} & load_count)
               | ({32{select_store & ~write}} & store_count);

  // read data and error, held for the apb side
  agu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_data <= value;
    error <= bad;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_enable <= 1'b1;
    else if (perform & write & select_ctrl)
      count_enable <= write_bit;
  end

  // counters
  assign load_sum = {1'b0, load_count} + {27'd0, count_load};
  assign store_sum = {1'b0, store_count} + {27'd0, count_store};

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_count <= '0;
    else if (perform & write & select_load)
      load_count <= '0;
    else if (count_valid & count_enable)
      load_count <= load_sum[32] ? '1 : load_sum[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_count <= '0;
    else if (perform & write & select_store)
      store_count <= '0;
    else if (count_valid & count_enable)
      store_count <= store_sum[32] ? '1 : store_sum[31:0];
  end

endmodule
