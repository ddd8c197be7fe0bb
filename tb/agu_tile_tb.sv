module agu_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import agu_pkg::*;
  import agu_model_pkg::*;

  typedef struct {
    logic [127:0] descriptor;
    logic [32*LANES-1:0] index;
    logic [32*LANES-1:0] offset;
    logic [LANES-1:0] mask;
    logic [11:0] imm;
    logic [31:0] soffset;
    lane_t [LANES-1:0] expected;
    longint unsigned step;
    longint unsigned cycle;
  } slice_t;

  localparam int OUT_W = 1 + (LINE_W + BYTE_W + 3) * LANES;

  // dut ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hold = 1'b0;
  logic in_valid = 1'b0;
  logic [32*LANES-1:0] in_index = '0;
  logic [32*LANES-1:0] in_offset = '0;
  logic [LANES-1:0] in_mask = '0;
  logic [11:0] in_imm = '0;
  logic [31:0] in_soffset = '0;
  logic [47:0] in_base = '0;
  logic [13:0] in_stride = '0;
  logic [23:0] in_booth = '0;
  logic [31:0] in_records = '0;
  logic in_swizzle = 1'b0;
  logic in_raw = 1'b1;
  logic [3:0] in_index_shift = 4'b0001;
  logic [3:0] in_elem_shift = 4'b0001;
  logic out_valid;
  logic [LINE_W*LANES-1:0] out_line;
  logic [BYTE_W*LANES-1:0] out_byte;
  logic [LANES-1:0] out_live;
  logic [LANES-1:0] out_oor;
  logic [LANES-1:0] out_straddle;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  agu_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_offset      (in_offset),
    .in_mask        (in_mask),
    .in_imm         (in_imm),
    .in_soffset     (in_soffset),
    .in_base        (in_base),
    .in_stride      (in_stride),
    .in_booth       (in_booth),
    .in_records     (in_records),
    .in_swizzle     (in_swizzle),
    .in_raw         (in_raw),
    .in_index_shift (in_index_shift),
    .in_elem_shift  (in_elem_shift),
    .out_valid      (out_valid),
    .out_line       (out_line),
    .out_byte       (out_byte),
    .out_live       (out_live),
    .out_oor        (out_oor),
    .out_straddle   (out_straddle),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  real period_ns = 1.0;
  string test = "random";
  int unsigned seed = 1;
  int traffic_cycles = 4000;

  // scoreboard
  slice_t inflight[$];
  slice_t applied_slice;
  logic applied_rst_n = 1'b0;
  logic applied_hold = 1'b0;
  logic applied_valid = 1'b0;
  logic ever_reset = 1'b0;
  logic have_snapshot = 1'b0;
  logic [OUT_W-1:0] snapshot = '0;
  longint unsigned cycle = 0;
  longint unsigned step = 0;
  longint unsigned slices_in = 0;
  longint unsigned slices_out = 0;
  longint unsigned hold_edges = 0;
  longint unsigned reset_count = 0;
  longint unsigned live_lanes = 0;
  longint unsigned oor_lanes = 0;
  longint unsigned straddle_lanes = 0;
  longint unsigned raw_slices = 0;
  longint unsigned swizzle_slices = 0;

  // latency measurement
  logic measuring = 1'b0;
  longint unsigned measure_cycle = 0;
  int measured_latency = -1;

  // stimulus state
  int hold_run = 0;
  int valid_run = 0;
  int reset_run = 0;
  int release_burst = 0;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [23:0] booth_digits(logic [13:0] stride);
    logic [16:0] s;
    logic [23:0] digits;
    s = {2'b00, stride, 1'b0};
    for (int j = 0; j < 8; j++) begin
      logic high;
      logic middle;
      logic low;
      low = s[2*j];
      middle = s[2*j+1];
      high = s[2*j+2];
      digits[3*j] = middle ^ low;
      digits[3*j+1] = (high & ~middle & ~low) | (~high & middle & low);
      digits[3*j+2] = high & ~(middle & low);
    end
    return digits;
  endfunction

  function automatic string describe(slice_t s);
    desc_t d;
    string text;
    d = decode_desc(s.descriptor);
    text = $sformatf("descriptor %h (base %h stride %0d records %h swizzle %0d is %0d es %0d) imm %h soffset %h mask %b",
                     s.descriptor, d.base, d.stride, d.records, d.swizzle, 8 << d.index_code, 2 << d.size_code,
                     s.imm, s.soffset, s.mask);
    for (int j = 0; j < LANES; j++)
      text = {text, $sformatf(" lane%0d index %h offset %h", j, s.index[32*j +: 32], s.offset[32*j +: 32])};
    return text;
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    #1;
    #((traffic_cycles + 2000) * period_ns * 4.0);
    fail($sformatf("watchdog at cycle %0d", cycle));
  end

  // descriptor fields
  function automatic logic [127:0] random_descriptor(logic extreme);
    logic [127:0] data;
    logic [13:0] stride;
    logic [31:0] records;
    logic [47:0] base;
    int pick;

    data = {random64(), random64()};

    pick = $urandom_range(extreme ? 5 : 9, 0);
    case (pick)
      0: stride = 14'd0;
      1: stride = 14'd1;
      2: stride = 14'd16383;
      3: stride = 14'd8192;
      4: stride = 14'd2;
      5: stride = 14'h2aaa;
      6: stride = 14'd0;
      7: stride = 14'(($urandom_range(64, 1)) * (2 << $urandom_range(3, 0)));
      default: stride = 14'($urandom);
    endcase

    pick = $urandom_range(extreme ? 5 : 11, 0);
    case (pick)
      0: records = 32'd0;
      1: records = 32'd1;
      2: records = 32'hffffffff;
      3: records = 32'hfffffffe;
      4: records = 32'h80000000;
      5: records = 32'(stride);
      6, 7: records = $urandom_range(64, 0);
      8, 9: records = $urandom_range(20000, 0);
      default: records = $urandom;
    endcase

    pick = $urandom_range(extreme ? 4 : 7, 0);
    case (pick)
      0: base = 48'hffffffffffff;
      1: base = 48'hffffffffffff - 48'($urandom_range(4095, 0));
      2: base = 48'd0;
      3: base = 48'h800000000000 - 48'($urandom_range(255, 0));
      4: base = 48'(random64()) & 48'hffffffffff80;
      default: base = 48'(random64());
    endcase

    data[47:0] = base;
    data[61:48] = stride;
    data[93:62] = records;
    return data;
  endfunction

  // lane values chosen around the range limits
  function automatic slice_t random_slice(logic extreme);
    slice_t s;
    desc_t d;
    logic [32:0] limit;
    logic [32:0] target;
    logic [31:0] record_limit;
    int pick;
    int es;
    logic consecutive;
    logic [31:0] start_index;
    logic [31:0] start_offset;

    s.descriptor = random_descriptor(extreme);
    d = decode_desc(s.descriptor);
    es = 2 << d.size_code;

    pick = $urandom_range(6, 0);
    case (pick)
      0, 1, 2: s.imm = 12'd0;
      3: s.imm = 12'hfff;
      default: s.imm = 12'($urandom);
    endcase

    pick = $urandom_range(5, 0);
    case (pick)
      0: s.soffset = 32'd0;
      1: s.soffset = 32'hffffffff;
      2: s.soffset = 32'h80000000;
      default: s.soffset = $urandom;
    endcase

    pick = $urandom_range(9, 0);
    case (pick)
      0: s.mask = '1;
      1: s.mask = '0;
      default: s.mask = LANES'($urandom);
    endcase

    limit = (d.stride == 0) ? 33'(d.records) : 33'(d.stride);
    record_limit = (d.records > 32'd4096) ? 32'd4096 : d.records;
    consecutive = ($urandom_range(3, 0) == 0);
    start_index = (d.records == 0) ? 32'd0 : $urandom_range(record_limit, 0);
    start_offset = 32'($urandom_range(255, 0));

    for (int j = 0; j < LANES; j++) begin
      logic [31:0] index;
      logic [31:0] offset;

      pick = $urandom_range(extreme ? 3 : 8, 0);
      case (pick)
        0: index = 32'd0;
        1: index = 32'hffffffff;
        2: index = d.records - 32'd1;
        3: index = d.records;
        4: index = 32'($urandom_range(255, 0));
        8: index = $urandom;
        default: index = 32'($urandom_range(record_limit + 1, 0));
      endcase

      pick = $urandom_range(extreme ? 4 : 9, 0);
      case (pick)
        0: offset = 32'd0;
        1: offset = 32'hffffffff;
        2: target = limit - 33'd1;
        3: target = limit;
        4: offset = 32'hffffffff - 32'(s.imm);
        9: offset = $urandom;
        default: target = 33'($urandom_range((limit > 33'd4096) ? 4096 : 32'(limit) + 1, 0));
      endcase
      if (pick == 2 || pick == 3 || (pick >= 5 && pick <= 8))
        offset = (target >= 33'(s.imm)) ? 32'(target - 33'(s.imm)) : 32'(target);

      if (consecutive) begin
        index = start_index + 32'(j);
        offset = start_offset + 32'(j * es);
      end

      s.index[32*j +: 32] = index;
      s.offset[32*j +: 32] = offset;
    end

    // place one lane at a chosen byte of its line
    if ($urandom_range(extreme ? 1 : 3, 0) == 0) begin
      lane_t lane;
      int j;
      logic [6:0] byte_target;
      logic [6:0] shift;
      j = $urandom_range(LANES - 1, 0);
      case ($urandom_range(9, 0))
        0: byte_target = 7'd120;
        1: byte_target = 7'd121;
        2: byte_target = 7'd124;
        3: byte_target = 7'd126;
        4: byte_target = 7'd127;
        5: byte_target = 7'd112;
        6: byte_target = 7'd125;
        7: byte_target = 7'd0;
        8: byte_target = 7'd64;
        default: byte_target = 7'(128 - es);
      endcase
      lane = lane_model(d, s.index[32*j +: 32], s.offset[32*j +: 32], s.imm, s.soffset);
      shift = byte_target - lane.addr[6:0];
      s.descriptor[47:0] = s.descriptor[47:0] + 48'(shift);
    end

    d = decode_desc(s.descriptor);
    for (int j = 0; j < LANES; j++)
      s.expected[j] = lane_model(d, s.index[32*j +: 32], s.offset[32*j +: 32], s.imm, s.soffset);
    return s;
  endfunction

  task automatic drive_slice(slice_t s);
    desc_t d;
    d = decode_desc(s.descriptor);
    in_index = s.index;
    in_offset = s.offset;
    in_mask = s.mask;
    in_imm = s.imm;
    in_soffset = s.soffset;
    in_base = d.base;
    in_stride = d.stride;
    in_booth = booth_digits(d.stride);
    in_records = d.records;
    in_swizzle = d.swizzle;
    in_raw = (d.stride == 14'd0);
    in_index_shift = 4'b0001 << d.index_code;
    in_elem_shift = 4'b0001 << d.size_code;
  endtask

  // values no edge may sample
  task automatic drive_garbage();
    for (int j = 0; j < LANES; j++) begin
      in_index[32*j +: 32] = $urandom;
      in_offset[32*j +: 32] = $urandom;
    end
    in_mask = LANES'($urandom);
    in_imm = 12'($urandom);
    in_soffset = $urandom;
    in_base = 48'(random64());
    in_stride = 14'($urandom);
    in_booth = 24'($urandom);
    in_records = $urandom;
    in_swizzle = 1'($urandom);
    in_raw = 1'($urandom);
    in_index_shift = 4'b0001 << $urandom_range(3, 0);
    in_elem_shift = 4'b0001 << $urandom_range(3, 0);
  endtask

  task automatic check_slice(slice_t s);
    for (int j = 0; j < LANES; j++) begin
      lane_t e;
      logic [40:0] line;
      logic [6:0] offset_in_line;
      logic live;
      logic oor;
      e = s.expected[j];
      line = out_line[LINE_W*j +: LINE_W];
      offset_in_line = out_byte[BYTE_W*j +: BYTE_W];
      live = s.mask[j] & e.in_range;
      oor = s.mask[j] & ~e.in_range;
      if (line !== e.addr[47:7])
        fail($sformatf("lane %0d out_line expected %h got %h at cycle %0d, %s", j, e.addr[47:7], line, cycle,
                       describe(s)));
      if (offset_in_line !== e.addr[6:0])
        fail($sformatf("lane %0d out_byte expected %h got %h at cycle %0d, %s", j, e.addr[6:0], offset_in_line,
                       cycle, describe(s)));
      if (out_live[j] !== live)
        fail($sformatf("lane %0d out_live expected %b got %b at cycle %0d, %s", j, live, out_live[j], cycle,
                       describe(s)));
      if (out_oor[j] !== oor)
        fail($sformatf("lane %0d out_oor expected %b got %b at cycle %0d, %s", j, oor, out_oor[j], cycle,
                       describe(s)));
      if (s.mask[j] && out_straddle[j] !== e.straddle)
        fail($sformatf("lane %0d out_straddle expected %b got %b at cycle %0d, %s", j, e.straddle,
                       out_straddle[j], cycle, describe(s)));
    end
  endtask

  // account for the edge that has just passed, then check what it left at the outputs
  task automatic observe();
    logic expect_valid;
    logic hold_edge;

    cycle++;
    hold_edge = 1'b0;
    if (!applied_rst_n) begin
      inflight.delete();
      ever_reset = 1'b1;
    end else if (applied_hold) begin
      hold_edge = 1'b1;
      hold_edges++;
    end else begin
      step++;
      if (applied_valid) begin
        slice_t s;
        s = applied_slice;
        s.step = step;
        s.cycle = cycle;
        inflight.push_back(s);
        slices_in++;
        raw_slices += (s.descriptor[61:48] == 14'd0);
        swizzle_slices += s.descriptor[94];
        for (int j = 0; j < LANES; j++) begin
          if (s.mask[j] && s.expected[j].in_range)
            live_lanes++;
          if (s.mask[j] && !s.expected[j].in_range)
            oor_lanes++;
          if (s.mask[j] && s.expected[j].straddle)
            straddle_lanes++;
        end
      end
    end

    if (!ever_reset)
      return;

    if (measuring && out_valid === 1'b1) begin
      measured_latency = int'(cycle + 1 - measure_cycle);
      measuring = 1'b0;
      if (measured_latency != 4) begin
        $display("FIGURE tile_latency_cycles %0d", measured_latency);
        fail($sformatf("tile latency measured %0d cycles, 4 specified", measured_latency));
      end
    end

    if (!applied_rst_n) begin
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid %b after a reset edge at cycle %0d", out_valid, cycle));
    end else begin
      while (inflight.size() != 0 && step - inflight[0].step >= 4) begin
        void'(inflight.pop_front());
        slices_out++;
      end
      expect_valid = (inflight.size() != 0) && (step - inflight[0].step == 3);
      if (out_valid !== expect_valid) begin
        if (expect_valid)
          fail($sformatf("out_valid 0 at cycle %0d for the slice sampled at cycle %0d, which has had 4 edges without hold, %s",
                         cycle, inflight[0].cycle, describe(inflight[0])));
        else if (inflight.size() != 0)
          fail($sformatf("out_valid %b at cycle %0d, but the oldest slice in flight was sampled at cycle %0d and has had %0d edges without hold",
                         out_valid, cycle, inflight[0].cycle, step - inflight[0].step + 1));
        else
          fail($sformatf("out_valid %b at cycle %0d with no slice in flight", out_valid, cycle));
      end
      if (expect_valid)
        check_slice(inflight[0]);
      if (hold_edge && have_snapshot && snapshot !== {out_valid, out_line, out_byte, out_live, out_oor, out_straddle})
        fail($sformatf("outputs changed under hold at cycle %0d: before %h after %h", cycle, snapshot,
                       {out_valid, out_line, out_byte, out_live, out_oor, out_straddle}));
    end

    snapshot = {out_valid, out_line, out_byte, out_live, out_oor, out_straddle};
    have_snapshot = 1'b1;
  endtask

  // controls for the next edge
  task automatic choose_controls(output logic reset_next, output logic hold_next, output logic valid_next);
    reset_next = 1'b0;
    if (test == "reset" && reset_run == 0 && $urandom_range(150, 0) == 0) begin
      reset_run = $urandom_range(4, 1);
      reset_count++;
    end
    if (reset_run > 0) begin
      reset_run--;
      reset_next = 1'b1;
      if (reset_run == 0)
        release_burst = $urandom_range(6, 1);
    end

    hold_next = 1'b0;
    if (hold_run > 0) begin
      hold_run--;
      hold_next = 1'b1;
    end else if (test == "hold") begin
      case ($urandom_range(79, 0))
        0: begin
          hold_run = $urandom_range(200, 20) - 1;
          hold_next = 1'b1;
        end
        1, 2, 3, 4, 5, 6, 7, 8: begin
          hold_run = $urandom_range(12, 2) - 1;
          hold_next = 1'b1;
        end
        default: hold_next = ($urandom_range(9, 0) < 3);
      endcase
    end else if ($urandom_range(11, 0) == 0) begin
      hold_next = 1'b1;
      if ($urandom_range(3, 0) == 0)
        hold_run = $urandom_range(8, 1);
    end

    // in a reset, hold may be either value and valid is ignored
    if (reset_next) begin
      hold_next = 1'($urandom);
      valid_next = 1'($urandom);
    end else if (release_burst > 0) begin
      release_burst--;
      valid_next = 1'b1;
      if ($urandom_range(1, 0) == 0)
        hold_next = 1'b0;
    end else if (valid_run > 0) begin
      valid_run--;
      valid_next = 1'b1;
    end else begin
      case ($urandom_range(9, 0))
        0: begin
          valid_run = $urandom_range(40, 4);
          valid_next = 1'b1;
        end
        1, 2: valid_next = 1'b0;
        default: valid_next = 1'b1;
      endcase
    end
  endtask

  task automatic apply(logic reset_next, logic hold_next, logic valid_next, logic extreme);
    rst_n = ~reset_next;
    hold = hold_next;
    in_valid = valid_next;
    if (valid_next) begin
      applied_slice = random_slice(extreme);
      drive_slice(applied_slice);
    end else begin
      drive_garbage();
    end
    applied_rst_n = rst_n;
    applied_hold = hold;
    applied_valid = in_valid;
  endtask

  initial begin
    logic reset_next;
    logic hold_next;
    logic valid_next;
    logic extreme;

    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (test == "hold")
      traffic_cycles = 6000;
    extreme = (test == "extremes");
    if (test != "random" && test != "extremes" && test != "hold" && test != "reset")
      fail($sformatf("unknown test %s", test));

    // reset
    apply(1'b1, 1'b0, 1'b0, extreme);
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      observe();
      apply(1'b1, 1'b0, 1'b0, extreme);
    end

    // latency of one slice without hold
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      observe();
      apply(1'b0, 1'b0, 1'b0, extreme);
    end
    @(negedge clk);
    observe();
    apply(1'b0, 1'b0, 1'b1, extreme);
    measuring = 1'b1;
    measure_cycle = cycle + 1;
    for (int i = 0; i < 12 && measuring; i++) begin
      @(negedge clk);
      observe();
      apply(1'b0, 1'b0, 1'b0, extreme);
    end
    if (measuring)
      fail("no out_valid within 12 cycles of the latency slice");

    // traffic
    for (int i = 0; i < traffic_cycles; i++) begin
      @(negedge clk);
      observe();
      choose_controls(reset_next, hold_next, valid_next);
      apply(reset_next, hold_next, valid_next, extreme);
    end

    // drain
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      observe();
      apply(1'b0, 1'b0, 1'b0, extreme);
    end
    @(negedge clk);
    observe();
    if (inflight.size() != 0)
      fail($sformatf("%0d slices never came out", inflight.size()));

    $display("run %s seed %0d: %0d cycles, %0d slices in, %0d out, %0d hold edges, %0d resets", test, seed, cycle,
             slices_in, slices_out, hold_edges, reset_count);
    $display("lanes: %0d live, %0d out of range, %0d straddling; slices: %0d raw, %0d swizzled", live_lanes,
             oor_lanes, straddle_lanes, raw_slices, swizzle_slices);
    $display("FIGURE tile_latency_cycles %0d", measured_latency);
    $display("BENCH PASS");
    $finish;
  end

endmodule
