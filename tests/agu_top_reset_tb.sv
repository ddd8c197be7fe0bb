`timescale 1ns / 1ps

module agu_top_reset_tb;

  localparam real RESET_NS = 40.0;
  localparam logic [31:0] ID_VALUE = 32'h4147_5501;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  logic op_valid = 1'b0;
  logic op_ready;
  logic [1023:0] op_index = '0;
  logic [1023:0] op_offset = '0;
  logic [31:0] op_mask = '0;
  logic [6:0] op_desc = '0;
  logic [11:0] op_imm = '0;
  logic [31:0] op_soffset = '0;
  logic op_store = 1'b0;
  logic [7:0] op_tag = '0;

  logic dw_valid = 1'b0;
  logic dw_ready;
  logic [6:0] dw_index = '0;
  logic [127:0] dw_data = '0;

  logic rq_valid;
  logic rq_ready = 1'b1;
  logic [40:0] rq_line;
  logic [31:0] rq_lanes;
  logic [223:0] rq_offset;
  logic [31:0] rq_zero;
  logic [1:0] rq_size;
  logic rq_store;
  logic [7:0] rq_tag;
  logic rq_first;
  logic rq_last;
  logic rq_split;

  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  agu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_index   (op_index),
    .op_offset  (op_offset),
    .op_mask    (op_mask),
    .op_desc    (op_desc),
    .op_imm     (op_imm),
    .op_soffset (op_soffset),
    .op_store   (op_store),
    .op_tag     (op_tag),
    .dw_valid   (dw_valid),
    .dw_ready   (dw_ready),
    .dw_index   (dw_index),
    .dw_data    (dw_data),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_line    (rq_line),
    .rq_lanes   (rq_lanes),
    .rq_offset  (rq_offset),
    .rq_zero    (rq_zero),
    .rq_size    (rq_size),
    .rq_store   (rq_store),
    .rq_tag     (rq_tag),
    .rq_first   (rq_first),
    .rq_last    (rq_last),
    .rq_split   (rq_split),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  // clocks, apb_clk offset from clk since the two are asynchronous
  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #5 apb_clk = ~apb_clk;
  end

  // control outputs after both resets end
  logic checking = 1'b0;
  int unknowns = 0;

  always @(checking or op_ready or dw_ready or rq_valid or apb_ready or apb_slverr) begin
    // a reduction rather than $isunknown, which this simulator gets wrong on a concatenation
    if (checking && (^{op_ready, dw_ready, rq_valid, apb_ready, apb_slverr}) === 1'bx) begin
      unknowns++;
      if (unknowns <= 10)
        $display("X at %0.1f ns: op_ready %b dw_ready %b rq_valid %b apb_ready %b apb_slverr %b",
                 $realtime, op_ready, dw_ready, rq_valid, apb_ready, apb_slverr);
    end
  end

  // transfers
  int requests = 0;
  bit last_seen = 1'b0;
  bit apb_done = 1'b0;
  logic [31:0] apb_data;
  logic apb_error;

  always @(posedge clk) begin
    if (checking && rq_valid === 1'b1 && rq_ready) begin
      requests++;
      if (rq_last === 1'b1)
        last_seen = 1'b1;
    end
  end

  task automatic write_descriptor();
    @(negedge clk);
    dw_valid = 1'b1;
    dw_index = 7'd5;
    // base 0x1000, stride 16, 100 records, 4-byte elements
    dw_data = '0;
    dw_data[47:0] = 48'h1000;
    dw_data[61:48] = 14'd16;
    dw_data[93:62] = 32'd100;
    dw_data[98:97] = 2'd1;
    do @(posedge clk); while (dw_ready !== 1'b1);
    @(negedge clk);
    dw_valid = 1'b0;
  endtask

  task automatic send_instruction();
    @(negedge clk);
    op_valid = 1'b1;
    op_desc = 7'd5;
    op_mask = '1;
    op_tag = 8'h2a;
    for (int lane = 0; lane < 32; lane++)
      op_index[32*lane +: 32] = lane;
    do @(posedge clk); while (op_ready !== 1'b1);
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  // the setup cycle comes four apb_clk edges after the release, when an access is performed
  task automatic read_id();
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_addr = 12'h000;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    do @(posedge apb_clk); while (apb_ready !== 1'b1);
    apb_data = apb_rdata;
    apb_error = apb_slverr;
    apb_done = 1'b1;
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  string run;

  initial begin
    if (!$value$plusargs("run=%s", run))
      run = "idle";

    // both resets at the minimum length, every state bit unknown
    #(RESET_NS);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    if (run == "traffic") begin
      fork
        begin
          write_descriptor();
          send_instruction();
        end
        read_id();
      join
      repeat (100) begin
        @(posedge clk);
        if (last_seen)
          break;
      end
      repeat (20) @(posedge clk);
      $display("%0d requests, last %0b, apb read 0x%h error %b", requests, last_seen, apb_data, apb_error);
      if (!last_seen || requests == 0)
        $display("RESET FAIL the instruction's requests did not leave");
      else if (!apb_done || apb_data !== ID_VALUE || apb_error !== 1'b0)
        $display("RESET FAIL the apb read did not return the identifier");
      else if (unknowns)
        $display("RESET FAIL %0d unknown values on control outputs", unknowns);
      else
        $display("RESET PASS");
    end else begin
      repeat (300) @(posedge clk);
      if (unknowns)
        $display("RESET FAIL %0d unknown values on control outputs", unknowns);
      else
        $display("RESET PASS");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("RESET FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
