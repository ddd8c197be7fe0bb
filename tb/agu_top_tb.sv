`timescale 1ns / 1ps

module agu_top_tb;

  import agu_model_pkg::*;

  localparam int WAVE = agu_pkg::WAVE;
  localparam int LANES_PER_TILE = agu_pkg::WAVE / agu_pkg::TILES;
  localparam int BLOCK_LATENCY = 11;
  localparam real APB_PERIOD_NS = 10.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LOAD_OOR = 12'h008;
  localparam logic [11:0] ADDR_STORE_OOR = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h4147_5501;

  typedef enum int {
    GEN_UNIT,
    GEN_SCATTER,
    GEN_RANDOM,
    GEN_COALESCE,
    GEN_EXTREME,
    GEN_SINGLE
  } gen_kind_t;

  typedef enum int {
    RQ_ON,
    RQ_OFF,
    RQ_RANDOM,
    RQ_TOGGLE,
    RQ_PATTERN,
    RQ_SCRIPT
  } rq_mode_t;

  typedef struct packed {
    logic [1023:0] index;
    logic [1023:0] offset;
    logic [31:0] mask;
    logic [6:0] desc;
    logic [11:0] imm;
    logic [31:0] soffset;
    logic store;
    logic [7:0] tag;
  } instr_t;

  typedef struct packed {
    int unsigned instr;
    longint accept;
    bit clean;
    bit head;
    int unsigned zero_lanes;
    int unsigned dropped_lanes;
  } track_t;

  // ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [agu_pkg::TOP_CHAINS-1:0] scan_in;
  logic [agu_pkg::TOP_CHAINS-1:0] scan_out;

  logic op_valid;
  logic op_ready;
  logic [1023:0] op_index;
  logic [1023:0] op_offset;
  logic [31:0] op_mask;
  logic [6:0] op_desc;
  logic [11:0] op_imm;
  logic [31:0] op_soffset;
  logic op_store;
  logic [7:0] op_tag;

  logic dw_valid;
  logic dw_ready;
  logic [6:0] dw_index;
  logic [127:0] dw_data;

  logic rq_valid;
  logic rq_ready;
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

  logic apb_clk;
  logic apb_rst_n;
  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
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

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real apb_phase_ns;
  longint unsigned rng_state;
  bit failed;

  // reference state
  desc_t model_table [128];
  bit table_written [128];
  request_t expected [$];
  track_t expected_track [$];
  bit ctrl_model;
  longint unsigned expected_load_oor;
  longint unsigned expected_store_oor;
  longint unsigned counted_load_oor;
  longint unsigned counted_store_oor;
  int unsigned reset_epoch;

  // core monitor state
  longint cycle;
  bit [7:0] core_samples;
  bit core_acted;
  bit prev_rq_stalled;
  request_t prev_request;
  longint last_rq_low_cycle;
  longint last_transfer_cycle;
  longint last_dw_accept;
  bit dw_pending;
  int unsigned instr_count;
  longint total_accepts;
  longint total_lanes;
  longint total_requests;
  longint total_writes;
  int gapless_edges;
  bit log_accepts;
  longint accept_log [$];
  int lanes_log [$];
  int latency_log [$];
  bit latency_clean [$];
  longint core_release_cycle;
  int idle_edges;
  int unsigned prev_transfer_instr;
  longint prev_transfer_cycle;
  int clean_checks;
  int run_checks;
  bit ready_watch;
  int ready_checks;
  int ready_low_edges;
  int allocated_last;
  int allocated_before;
  int allocated_peak;

  bit s_op_ready;
  bit s_dw_ready;
  bit s_rq_valid;
  bit s_op_fire;
  bit s_dw_fire;
  bit s_rq_fire;
  bit s_core_release;
  event clk_sampled;
  event core_released;

  // apb monitor state
  longint apb_cycle;
  bit [7:0] apb_samples;
  int core_high_run;
  int core_low_run;
  bit apb_acted;
  bit access_open;
  bit access_in_reset;
  int access_edges;
  bit access_setup_core_low;
  bit access_quiet;
  bit access_core_down;
  logic [11:0] access_addr;
  bit access_write;

  bit s_apb_ready;
  bit s_apb_slverr;
  logic [31:0] s_apb_rdata;
  bit s_apb_abort;
  bit s_apb_release;
  event apb_sampled;

  // apb master
  bit apb_busy;
  bit offer_busy;
  bit apb_done;
  bit apb_error;
  logic [31:0] apb_data;

  // traffic control
  bit op_auto;
  bit op_stop_request;
  int op_permille;
  gen_kind_t op_kind;
  int op_fixed_desc;
  int op_desc_lo;
  int op_desc_hi;
  rq_mode_t rq_mode;
  int rq_permille;
  int rq_on_len;
  int rq_off_len;
  int rq_phase;
  bit dw_auto;
  bit dw_stop_request;
  int dw_permille;
  int dw_desc_lo;
  int dw_desc_hi;
  gen_kind_t dw_kind;

  // failure

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, apb cycle %0d, time %0.3f ns)", reason, test_name, cycle,
               apb_cycle, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  // random numbers

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int unsigned rand_below(longint unsigned n);
    if (n == 0)
      return 0;
    return int'(longint'(rand32()) % n);
  endfunction

  function automatic bit chance(int permille);
    return rand_below(1000) < permille;
  endfunction

  function automatic logic [47:0] rand48();
    return {rand32(), rand32()};
  endfunction

  // printing

  function automatic string request_text(request_t r);
    return $sformatf("line %011h lanes %08h offset %056h zero %08h size %0d store %0b tag %02h first %0b last %0b split %0b",
                     r.line, r.lanes, r.offset, r.zero, r.size, r.store, r.tag, r.first, r.last, r.split);
  endfunction

  function automatic string mismatch_fields(request_t want, request_t got);
    string s;
    s = "";
    if (want.line !== got.line) s = {s, " line"};
    if (want.lanes !== got.lanes) s = {s, " lanes"};
    if (want.offset !== got.offset) s = {s, " offset"};
    if (want.zero !== got.zero) s = {s, " zero"};
    if (want.size !== got.size) s = {s, " size"};
    if (want.store !== got.store) s = {s, " store"};
    if (want.tag !== got.tag) s = {s, " tag"};
    if (want.first !== got.first) s = {s, " first"};
    if (want.last !== got.last) s = {s, " last"};
    if (want.split !== got.split) s = {s, " split"};
    return s;
  endfunction

  function automatic request_t port_request();
    request_t r;
    r.line = rq_line;
    r.lanes = rq_lanes;
    r.offset = rq_offset;
    r.zero = rq_zero;
    r.size = rq_size;
    r.store = rq_store;
    r.tag = rq_tag;
    r.first = rq_first;
    r.last = rq_last;
    r.split = rq_split;
    return r;
  endfunction

  function automatic longint unsigned saturate(longint unsigned value);
    return (value > 64'hffff_ffff) ? 64'hffff_ffff : value;
  endfunction

  // core clock monitor

  task automatic flush_expected();
    expected.delete();
    expected_track.delete();
    expected_load_oor = 0;
    expected_store_oor = 0;
    counted_load_oor = 0;
    counted_store_oor = 0;
    ctrl_model = 1'b1;
    prev_rq_stalled = 1'b0;
    gapless_edges = 0;
  endtask

  task automatic check_transfer(request_t got);
    request_t want;
    track_t track;
    int latency;
    if (expected.size() == 0) begin
      $display("unexpected request at cycle %0d: %s", cycle, request_text(got));
      fail("request transferred with none expected");
      return;
    end
    want = expected.pop_front();
    track = expected_track.pop_front();
    if (got !== want) begin
      $display("request mismatch at cycle %0d, instruction %0d accepted at cycle %0d, fields:%s", cycle,
               track.instr, track.accept, mismatch_fields(want, got));
      $display("  expected %s", request_text(want));
      $display("  got      %s", request_text(got));
      fail($sformatf("request of instruction %0d differs from the model", track.instr));
    end
    if (want.last) begin
      counted_load_oor += track.zero_lanes;
      counted_store_oor += track.dropped_lanes;
    end
    total_requests++;
    last_transfer_cycle = cycle;
    prev_transfer_instr = track.instr;
    prev_transfer_cycle = cycle;
    if (track.head) begin
      latency = int'(cycle - track.accept);
      if (latency < BLOCK_LATENCY)
        fail($sformatf("first request of instruction %0d after %0d cycles, less than %0d", track.instr, latency,
                       BLOCK_LATENCY));
      latency_log.push_back(latency);
      latency_clean.push_back(track.clean);
    end
  endtask

  task automatic accept_instruction();
    request_t produced [$];
    desc_t d;
    bit clean;
    int unsigned zero_lanes;
    int unsigned dropped_lanes;
    if (!table_written[op_desc])
      fail($sformatf("bench: instruction uses descriptor %0d before it was written", op_desc));
    d = model_table[op_desc];
    coalesce(d, op_index, op_offset, op_mask, op_imm, op_soffset, op_store, op_tag, produced);
    clean = (expected.size() == 0);
    if (clean)
      last_transfer_cycle = cycle;
    zero_lanes = 0;
    dropped_lanes = 0;
    if (ctrl_model) begin
      zero_lanes = count_zero(d, op_index, op_offset, op_mask, op_imm, op_soffset, op_store);
      dropped_lanes = count_dropped(d, op_index, op_offset, op_mask, op_imm, op_soffset, op_store);
    end
    expected_load_oor += zero_lanes;
    expected_store_oor += dropped_lanes;
    if (ready_watch && produced.size() != 1)
      fail($sformatf("bench: instruction %0d makes %0d requests, not one", instr_count, produced.size()));
    foreach (produced[r]) begin
      expected.push_back(produced[r]);
      expected_track.push_back('{instr: instr_count, accept: cycle, clean: clean, head: (r == 0), zero_lanes: zero_lanes,
                                 dropped_lanes: dropped_lanes});
    end
    instr_count++;
    total_accepts++;
    total_lanes += $countones(op_mask);
    if (log_accepts) begin
      accept_log.push_back(cycle);
      lanes_log.push_back($countones(op_mask));
    end
  endtask

  task automatic sample_core();
    request_t got;
    bit reset_window;
    got = port_request();
    s_op_ready = op_ready;
    s_dw_ready = dw_ready;
    s_rq_valid = rq_valid;
    s_op_fire = op_valid && op_ready;
    s_dw_fire = dw_valid && dw_ready;
    s_rq_fire = rq_valid && rq_ready;
    reset_window = !core_samples[3] || !core_samples[4];
    s_core_release = (core_samples[2:0] == 3'b111) && !core_samples[3];
    if (!core_samples[3])
      core_acted = 1'b1;
    if (!core_acted)
      return;

    if ($isunknown({rq_valid, op_ready, dw_ready}))
      fail("unknown value on rq_valid, op_ready or dw_ready after reset");
    if (reset_window && (op_ready || dw_ready || rq_valid))
      fail($sformatf("op_ready %0b dw_ready %0b rq_valid %0b in the core reset window", op_ready, dw_ready, rq_valid));
    if (!core_samples[5] && (core_samples[4:0] == 5'b11111) && !(op_ready && dw_ready))
      fail($sformatf("op_ready %0b dw_ready %0b at the second edge after the core reset release", op_ready, dw_ready));
    if (s_core_release)
      core_release_cycle = cycle;
    if (!reset_window && !dw_ready && !dw_pending)
      fail("dw_ready low with the write register empty");
    if (!reset_window && !op_ready && !dw_pending && idle_edges >= 3)
      fail("op_ready low with the unit idle and no descriptor write pending");

    // a hold seen at this edge comes from a coalescer stop in the cycle after the edge before last
    if (ready_watch && core_samples == 8'hff && dw_ready && !dw_pending) begin
      ready_checks++;
      if (!op_ready) begin
        ready_low_edges++;
        if (allocated_before < 128)
          fail($sformatf("op_ready low with at most %0d requests allocated in the queue two edges earlier",
                         allocated_before));
      end
    end

    // request port
    if (prev_rq_stalled && !reset_window) begin
      if (!rq_valid)
        fail("rq_valid withdrawn before its transfer");
      else if (got !== prev_request) begin
        $display("  before %s", request_text(prev_request));
        $display("  now    %s", request_text(got));
        fail($sformatf("request payload changed while rq_ready was low, fields:%s", mismatch_fields(prev_request, got)));
      end
    end
    if (rq_valid && !reset_window && expected.size() == 0) begin
      $display("phantom request: %s", request_text(got));
      fail("rq_valid high with no request expected");
    end
    if (!rq_ready)
      last_rq_low_cycle = cycle;
    if (gapless_edges > 0) begin
      if (rq_ready && !rq_valid)
        fail("queue output left a gap while rq_ready was high and the queue was full");
      gapless_edges--;
    end
    if (expected.size() != 0 && expected_track[0].head && expected_track[0].clean
        && cycle == expected_track[0].accept + BLOCK_LATENCY && rq_ready) begin
      clean_checks++;
      if (!rq_valid)
        fail($sformatf("instruction %0d accepted with an empty queue: no request %0d cycles later",
                       expected_track[0].instr, BLOCK_LATENCY));
    end
    if (expected.size() != 0 && !expected_track[0].head && expected_track[0].instr == prev_transfer_instr
        && prev_transfer_cycle == cycle - 1 && rq_ready && !reset_window) begin
      run_checks++;
      if (!rq_valid)
        fail($sformatf("gap between two requests of instruction %0d with rq_ready high", expected_track[0].instr));
    end
    if (s_rq_fire)
      check_transfer(got);
    prev_rq_stalled = rq_valid && !rq_ready;
    prev_request = got;
    idle_edges = (expected.size() == 0) ? idle_edges + 1 : 0;

    // operand and descriptor write ports
    if (s_op_fire)
      accept_instruction();
    if (dw_pending && dw_ready)
      dw_pending = 1'b0;
    if (s_dw_fire) begin
      model_table[dw_index] = decode_desc(dw_data);
      table_written[dw_index] = 1'b1;
      total_writes++;
      last_dw_accept = cycle;
      dw_pending = 1'b1;
    end

    // core reset discards the pipeline and queue but not the table
    if (!core_samples[2]) begin
      if (core_samples[3]) begin
        if (dw_pending && last_dw_accept != cycle - 1)
          fail("bench: descriptor write pending when the core reset was asserted");
        reset_epoch++;
      end
      dw_pending = 1'b0;
      flush_expected();
      prev_transfer_cycle = 0;
    end

    if (expected.size() != 0 && cycle - last_transfer_cycle > 4000)
      fail("no request transferred for 4000 cycles");

    // queue entries allocated after each edge, write buffer included. a request
    // reaches the write buffer no sooner than 7 edges after its instruction is
    // accepted and is no longer allocated once read for the output register,
    // so this count is an upper bound
    if (rq_valid)
      allocated_last--;
    allocated_before = allocated_last;
    allocated_last = expected.size();
    for (int r = expected.size() - 1; r >= 0 && expected_track[r].accept > cycle - 7; r--)
      allocated_last--;
    if (ready_watch && allocated_last > allocated_peak)
      allocated_peak = allocated_last;
  endtask

  always @(posedge clk) begin
    cycle++;
    core_samples = {core_samples[6:0], rst_n};
    sample_core();
    ->clk_sampled;
    if (s_core_release)
      ->core_released;
  end

  // apb clock monitor

  task automatic check_completion();
    bit legal;
    legal = (access_addr == ADDR_ID && !access_write) || access_addr == ADDR_CTRL || access_addr == ADDR_LOAD_OOR
            || access_addr == ADDR_STORE_OOR;
    if (apb_slverr && apb_rdata != 0)
      fail($sformatf("apb_slverr with apb_rdata %08h", apb_rdata));
    if (!legal && !apb_slverr)
      fail($sformatf("%s of address %03h completed without apb_slverr", access_write ? "write" : "read", access_addr));
    if (access_setup_core_low && !apb_slverr)
      fail("access whose setup cycle saw rst_n low completed without apb_slverr");
    if (access_quiet && legal && apb_slverr)
      fail($sformatf("access to %03h four or more apb_clk edges after the core reset ended with apb_slverr",
                     access_addr));
    if (access_quiet && access_edges < 3)
      fail($sformatf("access to %03h completed after %0d access cycles, fewer than three", access_addr, access_edges));
  endtask

  task automatic open_access();
    access_open = 1'b1;
    access_in_reset = 1'b0;
    access_edges = 0;
    access_setup_core_low = !rst_n;
    access_quiet = core_high_run >= 4;
    access_core_down = core_low_run >= 4;
    access_addr = apb_addr;
    access_write = apb_write;
  endtask

  task automatic sample_apb();
    bit reset_window;
    bit apb_down;
    reset_window = !apb_samples[3] || !apb_samples[4];
    apb_down = !apb_samples[2] || !apb_samples[3];
    s_apb_ready = apb_ready;
    s_apb_rdata = apb_rdata;
    s_apb_slverr = apb_slverr;
    s_apb_abort = !apb_samples[2];
    s_apb_release = (apb_samples[2:0] == 3'b111) && !apb_samples[3];
    if (!apb_samples[3])
      apb_acted = 1'b1;
    if (!apb_acted)
      return;

    if ($isunknown({apb_ready, apb_slverr}))
      fail("unknown value on apb_ready or apb_slverr after reset");
    if (reset_window && apb_ready)
      fail("apb_ready high in the apb reset window");
    if (!apb_ready && (apb_rdata != 0 || apb_slverr))
      fail($sformatf("apb_rdata %08h apb_slverr %0b while apb_ready is low", apb_rdata, apb_slverr));
    if (apb_ready && !(apb_sel && apb_enable))
      fail("apb_ready high outside an access phase");

    // an access held through an apb reset is taken up afresh at the first edge after the release
    if (apb_sel && !apb_enable)
      open_access();
    else if (apb_sel && apb_enable && access_open && access_in_reset) begin
      if (!apb_down)
        open_access();
    end else if (apb_sel && apb_enable && access_open) begin
      access_edges++;
      if (!rst_n)
        access_quiet = 1'b0;
      if (access_edges == 1 && access_core_down && !rst_n && !(apb_ready && apb_slverr))
        fail("access begun with the core in reset did not end with apb_slverr in its first access cycle");
      if (apb_ready) begin
        check_completion();
        access_open = 1'b0;
      end else if (access_edges > 200)
        fail("apb access not completed within 200 cycles");
    end
    if (!apb_sel)
      access_open = 1'b0;
    if (access_open && apb_down)
      access_in_reset = 1'b1;
  endtask

  always @(posedge apb_clk) begin
    apb_cycle++;
    apb_samples = {apb_samples[6:0], apb_rst_n};
    if (rst_n) begin
      core_high_run++;
      core_low_run = 0;
    end else begin
      core_high_run = 0;
      core_low_run++;
    end
    sample_apb();
    ->apb_sampled;
  end

  // asynchronous reset edges

  function automatic bit near_edge(real t);
    real x;
    real f;
    x = (t - period_ns / 2.0) / period_ns;
    f = x - $floor(x);
    if (f < 0.08 || f > 0.92)
      return 1'b1;
    x = (t - apb_phase_ns) / APB_PERIOD_NS;
    f = x - $floor(x);
    return f < 0.01 || f > 0.99;
  endfunction

  task automatic settle_async();
    while (near_edge($realtime))
      #0.03;
  endtask

  function automatic real reset_length_ns();
    return (4.0 * period_ns > 4.0 * APB_PERIOD_NS) ? 4.0 * period_ns : 4.0 * APB_PERIOD_NS;
  endfunction

  task automatic core_reset_pulse();
    settle_async();
    rst_n = 1'b0;
    #(reset_length_ns());
    settle_async();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    settle_async();
    apb_rst_n = 1'b0;
    #(reset_length_ns());
    settle_async();
    apb_rst_n = 1'b1;
  endtask

  // reset pins changed in mid-cycle of apb_clk, low for whole cycles
  task automatic pin_pulse(bit core, int cycles);
    #(APB_PERIOD_NS / 2.0);
    settle_async();
    if (core)
      rst_n = 1'b0;
    else
      apb_rst_n = 1'b0;
    repeat (cycles)
      @(apb_sampled);
    #(APB_PERIOD_NS / 2.0);
    settle_async();
    if (core)
      rst_n = 1'b1;
    else
      apb_rst_n = 1'b1;
  endtask

  // apb master, called just after an apb_clk edge

  task automatic apply_register_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      ADDR_CTRL: ctrl_model = data[0];
      ADDR_LOAD_OOR: begin
        expected_load_oor = 0;
        counted_load_oor = 0;
      end
      ADDR_STORE_OOR: begin
        expected_store_oor = 0;
        counted_store_oor = 0;
      end
      default: ;
    endcase
  endtask

  // the bus carries junk whenever apb_sel is low. A held access keeps its
  // access phase through an apb reset and is given up, with apb_done low, 20
  // cycles after both its setup and the apb_rst_n pin were seen high.
  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, bit held = 1'b0);
    int unsigned epoch;
    int waited;
    epoch = reset_epoch;
    waited = 0;
    apb_busy = 1'b1;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_data = '0;
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= addr;
    apb_wdata <= wdata;
    @(apb_sampled);
    if (held || !s_apb_abort) begin
      apb_enable <= 1'b1;
      forever begin
        @(apb_sampled);
        if (s_apb_ready) begin
          apb_done = 1'b1;
          apb_error = s_apb_slverr;
          apb_data = s_apb_rdata;
          break;
        end
        if (held) begin
          waited = apb_samples[0] ? waited + 1 : 0;
          if (waited >= 20)
            break;
        end else if (s_apb_abort)
          break;
      end
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= rand32() & 1;
    apb_addr <= (rand32() & 1) ? ADDR_LOAD_OOR : 12'(rand32());
    apb_wdata <= rand32();
    if (apb_done && !apb_error && write && epoch == reset_epoch)
      apply_register_write(addr, wdata);
    apb_busy = 1'b0;
  endtask

  task automatic apb_read_expect(logic [11:0] addr, logic [31:0] want);
    @(apb_sampled);
    apb_transfer(1'b0, addr, rand32());
    if (!apb_done || apb_error || apb_data !== want)
      fail($sformatf("read of %03h: done %0b slverr %0b data %08h, expected %08h", addr, apb_done, apb_error, apb_data,
                     want));
  endtask

  task automatic apb_write_expect(logic [11:0] addr, logic [31:0] data, bit want_error);
    @(apb_sampled);
    apb_transfer(1'b1, addr, data);
    if (!apb_done || apb_error != want_error)
      fail($sformatf("write of %08h to %03h: done %0b slverr %0b, expected slverr %0b", data, addr, apb_done, apb_error,
                     want_error));
  endtask

  task automatic apb_read_error(logic [11:0] addr);
    @(apb_sampled);
    apb_transfer(1'b0, addr, rand32());
    if (!apb_done || !apb_error || apb_data !== 0)
      fail($sformatf("read of unmapped %03h: done %0b slverr %0b data %08h", addr, apb_done, apb_error, apb_data));
  endtask

  task automatic check_counters();
    apb_read_expect(ADDR_LOAD_OOR, 32'(saturate(expected_load_oor)));
    apb_read_expect(ADDR_STORE_OOR, 32'(saturate(expected_store_oor)));
  endtask

  task automatic wait_core_quiet();
    do
      @(apb_sampled);
    while (core_high_run < 4 || apb_samples[4:0] != 5'b11111);
  endtask

  // descriptors

  function automatic logic [127:0] make_desc(logic [47:0] base, logic [13:0] stride, logic [31:0] records,
                                             bit swizzle, logic [1:0] index_code, logic [1:0] size_code);
    logic [127:0] data;
    data = {rand32(), rand32(), rand32(), rand32()};
    data[47:0] = base;
    data[61:48] = stride;
    data[93:62] = records;
    data[94] = swizzle;
    data[96:95] = index_code;
    data[98:97] = size_code;
    return data;
  endfunction

  function automatic logic [127:0] unit_desc(bit structured);
    return make_desc(rand48() & ~48'h7f, structured ? 14'd4 : 14'd0, 32'hffff_ffff, 1'b0, 2'(rand32()), 2'd1);
  endfunction

  function automatic logic [127:0] random_desc();
    logic [47:0] base;
    logic [13:0] stride;
    logic [31:0] records;
    logic [1:0] size_code;
    size_code = 2'(rand32());
    case (rand_below(6))
      0: base = rand48();
      1: base = rand48() & ~48'h7f;
      2: base = 48'hffff_ffff_f000 | 48'(rand_below(4096));
      3: base = 48'(rand_below(65536));
      default: base = rand48() & ~48'hf;
    endcase
    case (rand_below(10))
      0, 1, 2: stride = 0;
      3, 4, 5: stride = 14'((2 << size_code) * (1 + rand_below(8)));
      6, 7: stride = 14'(1 + rand_below(256));
      default: stride = 14'(rand32());
    endcase
    case (rand_below(10))
      0, 1, 2, 3: records = 32'hffff_ffff;
      4, 5, 6: records = 32'(rand_below(65536));
      7, 8: records = 32'(rand_below(64));
      default: records = rand32();
    endcase
    return make_desc(base, stride, records, chance(300), 2'(rand32()), size_code);
  endfunction

  function automatic logic [127:0] coalesce_desc();
    logic [47:0] base;
    logic [13:0] stride;
    logic [31:0] records;
    logic [1:0] size_code;
    size_code = chance(600) ? 2'(2 + rand_below(2)) : 2'(rand32());
    base = chance(500) ? rand48() : rand48() & ~48'h7f;
    case (rand_below(12))
      0, 1, 2, 3, 4: stride = 0;
      5: stride = 128;
      6: stride = 136;
      7: stride = 256;
      8: stride = 14'(4 * (2 << size_code));
      9: stride = 64;
      10: stride = 14'd16383;
      default: stride = 14'(16 + rand_below(2048));
    endcase
    records = chance(800) ? 32'hffff_ffff : 32'(rand_below(4096));
    return make_desc(base, stride, records, chance(200), 2'(rand32()), size_code);
  endfunction

  function automatic logic [127:0] extreme_desc(int entry);
    case (entry)
      8: return make_desc(48'h0, 14'd0, 32'h0, 1'b0, 2'd0, 2'd3);
      9: return make_desc(48'hffff_ffff_ff80, 14'd0, 32'hffff_ffff, 1'b0, 2'd0, 2'd1);
      10: return make_desc(rand48(), 14'd16383, 32'hffff_ffff, 1'b0, 2'd2, 2'd3);
      11: return make_desc(48'hffff_ffff_ffff, 14'd16383, 32'hffff_ffff, 1'b1, 2'd3, 2'd3);
      12: return make_desc(rand48(), 14'd1, 32'hffff_ffff, 1'b1, 2'd0, 2'd0);
      13: return make_desc(48'hffff_ffff_ffff, 14'd0, 32'hffff_ffff, 1'b1, 2'd3, 2'd3);
      14: return make_desc(rand48(), 14'd16383, 32'h0, 1'b0, 2'd1, 2'd2);
      15: return make_desc(rand48() & ~48'h7f, 14'd0, 32'd136, 1'b0, 2'd0, 2'd3);
      16: return make_desc(rand48(), 14'd16, 32'd1, 1'b0, 2'd1, 2'd1);
      17: return {29'h1fff_ffff, 2'd2, 2'd1, 1'b1, 32'd100, 14'd8, rand48()};
      18: return make_desc(48'h0, 14'd0, 32'hffff_ffff, 1'b0, 2'd0, 2'd0);
      19: return make_desc(48'hffff_ffff_0000, 14'd16383, 32'd1, 1'b0, 2'd0, 2'd2);
      20: return make_desc(rand48(), 14'd0, 32'd1, 1'b0, 2'd0, 2'd3);
      21: return make_desc(rand48(), 14'd2, 32'hffff_ffff, 1'b1, 2'd2, 2'd1);
      22: return make_desc(48'h8000_0000_0000, 14'd128, 32'hffff_ffff, 1'b0, 2'd0, 2'd3);
      23: return make_desc(48'hffff_ffff_fff0, 14'd0, 32'hffff_ffff, 1'b0, 2'd0, 2'd3);
      default: return random_desc();
    endcase
  endfunction

  function automatic logic [127:0] desc_for(gen_kind_t kind, int entry);
    if (entry < 8)
      return unit_desc(entry % 2 == 1);
    case (kind)
      GEN_COALESCE: return coalesce_desc();
      GEN_EXTREME: return extreme_desc(entry);
      default: return random_desc();
    endcase
  endfunction

  // instructions

  function automatic logic [31:0] pick_index(desc_t d);
    if (d.stride == 0)
      return rand32();
    if (d.records > 32'h8000_0000 && chance(500))
      return rand32();
    if (d.records > 32'd100000)
      return 32'(rand_below(1 << 20));
    if (d.records > 32'd40)
      return 32'(rand_below(d.records - 33));
    return 32'(rand_below(longint'(d.records) + 8));
  endfunction

  function automatic logic [31:0] random_mask();
    int unsigned low;
    int unsigned high;
    case (rand_below(20))
      0, 1, 2, 3, 4, 5, 6, 7, 8: return 32'hffff_ffff;
      9, 10, 11, 12, 13: return rand32();
      14, 15: return 32'h0;
      16, 17: return 32'h1 << rand_below(32);
      default: begin
        low = rand_below(32);
        high = low + rand_below(32 - low);
        return ((64'h1 << (high + 1)) - 1) & ~((64'h1 << low) - 1);
      end
    endcase
  endfunction

  function automatic logic [31:0] extreme_value();
    case (rand_below(11))
      0: return 32'h0;
      1: return 32'h1;
      2: return 32'hffff_ffff;
      3: return 32'hffff_fffe;
      4: return 32'h8000_0000;
      5: return 32'h7fff_ffff;
      6: return 32'd120;
      7: return 32'd16383;
      8: return 32'd16382;
      9: return 32'(rand_below(256));
      default: return rand32();
    endcase
  endfunction

  function automatic int pick_desc();
    return op_desc_lo + rand_below(op_desc_hi - op_desc_lo + 1);
  endfunction

  function automatic instr_t unit_instr(int entry);
    instr_t ins;
    desc_t d;
    logic [31:0] block;
    ins = '0;
    ins.desc = 7'(entry);
    d = model_table[entry];
    block = 32'(rand_below(1 << 20));
    for (int l = 0; l < 32; l++) begin
      if (d.stride != 0) begin
        ins.index[32*l+:32] = block * 32 + l;
        ins.offset[32*l+:32] = 0;
      end else begin
        ins.index[32*l+:32] = rand32();
        ins.offset[32*l+:32] = 4 * l;
      end
    end
    ins.soffset = (d.stride != 0) ? 32'h0 : 32'(rand_below(1 << 20)) << 7;
    ins.mask = 32'hffff_ffff;
    ins.store = rand32() & 1;
    ins.tag = 8'(rand32());
    return ins;
  endfunction

  // alternating lines on a raw entry, one request a lane
  function automatic instr_t scatter_instr(int entry);
    instr_t ins;
    ins = unit_instr(entry);
    for (int l = 0; l < 32; l++)
      ins.offset[32*l+:32] = (l % 2) * 128 + (l / 2) * 4;
    ins.soffset = 0;
    return ins;
  endfunction

  // one line a wave on a raw entry
  function automatic instr_t single_instr(int entry);
    instr_t ins;
    logic [31:0] line;
    ins = unit_instr(entry);
    line = 32'(rand_below(1 << 20)) << 7;
    for (int l = 0; l < 32; l++)
      ins.offset[32*l+:32] = line + 4 * l;
    ins.soffset = 0;
    ins.store = 1'b0;
    return ins;
  endfunction

  function automatic instr_t random_instr();
    instr_t ins;
    desc_t d;
    int unsigned es;
    int unsigned span;
    logic [31:0] idx0;
    logic [31:0] off0;
    logic [31:0] idx;
    logic [31:0] off;
    int pattern;
    ins = '0;
    ins.desc = 7'(pick_desc());
    d = model_table[ins.desc];
    es = 2 << d.size_code;
    span = (d.stride != 0) ? d.stride : 600;
    idx0 = pick_index(d);
    off0 = rand_below(span);
    pattern = rand_below(8);
    for (int l = 0; l < 32; l++) begin
      case (pattern)
        0: begin idx = idx0 + l; off = off0; end
        1: begin idx = idx0; off = off0 + l * es; end
        2: begin idx = rand32(); off = chance(300) ? rand32() : rand_below(span); end
        3: begin idx = idx0 + rand_below(4); off = rand_below(span); end
        4: begin idx = idx0; off = off0; end
        5: begin idx = idx0 + 31 - l; off = off0 + (31 - l) * es; end
        6: begin idx = idx0 + l / 4; off = 128 - es / 2 + rand_below(es); end
        default: begin idx = idx0 + l / 2; off = off0 + (l % 2) * es; end
      endcase
      ins.index[32*l+:32] = idx;
      ins.offset[32*l+:32] = off;
    end
    ins.mask = random_mask();
    case (rand_below(4))
      0, 1: ins.imm = 0;
      2: ins.imm = 12'(rand_below(64));
      default: ins.imm = 12'(rand32());
    endcase
    case (rand_below(4))
      0, 1: ins.soffset = 0;
      2: ins.soffset = 32'(rand_below(4096)) << 7;
      default: ins.soffset = rand32();
    endcase
    ins.store = rand32() & 1;
    ins.tag = 8'(rand32());
    return ins;
  endfunction

  function automatic instr_t coalesce_instr();
    instr_t ins;
    desc_t d;
    int unsigned es;
    int unsigned span;
    logic [31:0] idx0;
    logic [31:0] off0;
    logic [31:0] idx;
    logic [31:0] off;
    int pattern;
    ins = '0;
    ins.desc = 7'(pick_desc());
    d = model_table[ins.desc];
    es = 2 << d.size_code;
    span = (d.stride != 0) ? d.stride : 4096;
    idx0 = pick_index(d);
    off0 = rand_below(span < 256 ? span : 256);
    pattern = rand_below(8);
    for (int l = 0; l < 32; l++) begin
      case (pattern)
        0: begin idx = idx0; off = off0 + (l % 2) * 128 + (l / 2) * es; end
        1: begin idx = idx0 + l; off = off0; end
        2: begin idx = idx0; off = off0 + (l / 4) * 128 + (l % 4) * es; end
        3: begin idx = idx0 + l; off = 128 - es / 2 + (l % 3); end
        4: begin idx = idx0; off = off0 + l * es; end
        5: begin idx = idx0; off = 96 + l * es; end
        6: begin idx = idx0 + rand_below(2); off = off0 + rand_below(256); end
        default: begin idx = idx0 + l / 8; off = (l % 8) * es; end
      endcase
      ins.index[32*l+:32] = idx;
      ins.offset[32*l+:32] = off;
    end
    case (rand_below(10))
      0, 1, 2, 3, 4, 5: ins.mask = 32'hffff_ffff;
      6: ins.mask = 32'h5555_5555;
      7: ins.mask = 32'h3333_cccc;
      default: ins.mask = rand32();
    endcase
    ins.imm = chance(700) ? 12'd0 : 12'(rand_below(16));
    ins.soffset = chance(600) ? 32'd0 : 32'(rand_below(128));
    ins.store = rand32() & 1;
    ins.tag = 8'(rand32());
    return ins;
  endfunction

  function automatic instr_t extreme_instr();
    instr_t ins;
    ins = '0;
    ins.desc = 7'(8 + rand_below(16));
    for (int l = 0; l < 32; l++) begin
      ins.index[32*l+:32] = extreme_value();
      ins.offset[32*l+:32] = extreme_value();
    end
    case (rand_below(4))
      0: ins.mask = 32'hffff_ffff;
      1: ins.mask = 32'h0;
      2: ins.mask = 32'h1;
      default: ins.mask = rand32();
    endcase
    case (rand_below(4))
      0: ins.imm = 0;
      1: ins.imm = 12'hfff;
      2: ins.imm = 12'hffe;
      default: ins.imm = 12'(rand32());
    endcase
    case (rand_below(5))
      0: ins.soffset = 0;
      1: ins.soffset = 32'hffff_ffff;
      2: ins.soffset = 32'h8000_0000;
      3: ins.soffset = 32'd128;
      default: ins.soffset = rand32();
    endcase
    ins.store = rand32() & 1;
    ins.tag = 8'(rand32());
    return ins;
  endfunction

  function automatic instr_t gen_instr(gen_kind_t kind);
    case (kind)
      GEN_UNIT: return unit_instr(op_fixed_desc >= 0 ? op_fixed_desc : rand_below(8));
      GEN_SCATTER: return scatter_instr(2 * rand_below(4));
      GEN_COALESCE: return coalesce_instr();
      GEN_EXTREME: return extreme_instr();
      GEN_SINGLE: return single_instr(0);
      default: return random_instr();
    endcase
  endfunction

  // drivers, all acting just after a clk edge

  task automatic drive_op(instr_t ins);
    op_valid <= 1'b1;
    op_index <= ins.index;
    op_offset <= ins.offset;
    op_mask <= ins.mask;
    op_desc <= ins.desc;
    op_imm <= ins.imm;
    op_soffset <= ins.soffset;
    op_store <= ins.store;
    op_tag <= ins.tag;
  endtask

  task automatic send_op(instr_t ins);
    drive_op(ins);
    do
      @(clk_sampled);
    while (!s_op_fire);
    op_valid <= 1'b0;
  endtask

  task automatic write_descriptor(int entry, logic [127:0] data);
    dw_valid <= 1'b1;
    dw_index <= 7'(entry);
    dw_data <= data;
    do
      @(clk_sampled);
    while (!s_dw_fire);
    dw_valid <= 1'b0;
  endtask

  initial begin
    forever begin
      @(clk_sampled);
      if (op_auto && (!op_valid || s_op_fire)) begin
        if (op_stop_request) begin
          op_valid <= 1'b0;
          op_auto = 1'b0;
          op_stop_request = 1'b0;
        end else if (chance(op_permille))
          drive_op(gen_instr(op_kind));
        else
          op_valid <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(clk_sampled);
      if (dw_auto && (!dw_valid || s_dw_fire)) begin
        if (dw_stop_request) begin
          dw_valid <= 1'b0;
          dw_auto = 1'b0;
          dw_stop_request = 1'b0;
        end else if (chance(dw_permille)) begin
          dw_valid <= 1'b1;
          dw_index <= 7'(dw_desc_lo + rand_below(dw_desc_hi - dw_desc_lo + 1));
          dw_data <= desc_for(dw_kind, 8 + rand_below(120));
        end else
          dw_valid <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(clk_sampled);
      case (rq_mode)
        RQ_ON: rq_ready <= 1'b1;
        RQ_OFF: rq_ready <= 1'b0;
        RQ_RANDOM: rq_ready <= chance(rq_permille);
        RQ_TOGGLE: rq_ready <= ~rq_ready;
        RQ_PATTERN: begin
          rq_phase = (rq_phase + 1) % (rq_on_len + rq_off_len);
          rq_ready <= rq_phase < rq_on_len;
        end
        default: ;
      endcase
    end
  end

  task automatic start_ops(gen_kind_t kind, int permille);
    op_kind = kind;
    op_permille = permille;
    op_stop_request = 1'b0;
    op_auto = 1'b1;
  endtask

  task automatic stop_ops();
    if (op_auto) begin
      op_stop_request = 1'b1;
      wait (!op_auto);
    end
  endtask

  task automatic start_writes(gen_kind_t kind, int permille, int low, int high);
    dw_kind = kind;
    dw_permille = permille;
    dw_desc_lo = low;
    dw_desc_hi = high;
    dw_stop_request = 1'b0;
    dw_auto = 1'b1;
  endtask

  task automatic stop_writes();
    if (dw_auto) begin
      dw_stop_request = 1'b1;
      wait (!dw_auto);
    end
    while (dw_pending)
      @(clk_sampled);
  endtask

  task automatic set_rq(rq_mode_t mode, int permille);
    rq_mode = mode;
    rq_permille = permille;
  endtask

  task automatic set_rq_pattern(int on_len, int off_len);
    rq_on_len = on_len;
    rq_off_len = off_len;
    rq_phase = 0;
    rq_mode = RQ_PATTERN;
  endtask

  task automatic wait_no_write_pending();
    while (dw_pending || dw_valid)
      @(clk_sampled);
  endtask

  task automatic wait_cycles(int n);
    repeat (n)
      @(clk_sampled);
  endtask

  task automatic wait_accepts(longint n);
    longint target;
    target = total_accepts + n;
    while (total_accepts < target)
      @(clk_sampled);
  endtask

  task automatic wait_hold(int edges);
    int low;
    low = 0;
    while (low < edges) begin
      @(clk_sampled);
      low = s_op_ready ? 0 : low + 1;
    end
  endtask

  task automatic drain();
    longint start;
    stop_ops();
    stop_writes();
    if (rq_mode != RQ_ON)
      set_rq(RQ_ON, 1000);
    start = cycle;
    while (expected.size() != 0) begin
      @(clk_sampled);
      if (cycle - start > 20000)
        fail("requests not drained within 20000 cycles");
    end
    wait_cycles(20);
  endtask

  // boot

  task automatic power_up();
    #60.0;
    settle_async();
    apb_rst_n = 1'b1;
    #7.1;
    settle_async();
    rst_n = 1'b1;
    do
      @(clk_sampled);
    while (!(s_op_ready && s_dw_ready));
  endtask

  task automatic boot_table(gen_kind_t kind);
    logic [127:0] data [128];
    int written;
    longint last;
    for (int e = 0; e < 128; e++)
      data[e] = desc_for(kind, e);
    dw_valid <= 1'b1;
    dw_index <= 7'd0;
    dw_data <= data[0];
    written = 0;
    last = 0;
    while (written < 128) begin
      @(clk_sampled);
      if (s_dw_fire) begin
        if (written > 0 && cycle - last != 2)
          fail($sformatf("back-to-back descriptor writes %0d cycles apart, not two", cycle - last));
        last = cycle;
        written++;
        if (written < 128) begin
          dw_index <= 7'(written);
          dw_data <= data[written];
        end else
          dw_valid <= 1'b0;
      end
    end
    wait_cycles(2);
  endtask

  // workload

  task automatic run_workload();
    int isolated [$];
    int first;
    int last;
    longint lanes;
    real lanes_per_cycle;
    set_rq(RQ_ON, 1000);
    for (int i = 0; i < 8; i++) begin
      send_op(unit_instr(i));
      wait_cycles(24);
    end
    foreach (latency_log[i])
      if (latency_clean[i])
        isolated.push_back(latency_log[i]);
    if (isolated.size() != 8)
      fail($sformatf("bench: %0d isolated latencies recorded, not 8", isolated.size()));
    foreach (isolated[i])
      if (isolated[i] != isolated[0])
        fail($sformatf("block latency varies between instructions with an empty queue: %0d and %0d", isolated[0],
                       isolated[i]));

    log_accepts = 1'b1;
    op_fixed_desc = -1;
    start_ops(GEN_UNIT, 1000);
    wait_accepts(3000);
    drain();
    log_accepts = 1'b0;

    foreach (latency_log[i])
      if (latency_log[i] != BLOCK_LATENCY)
        fail($sformatf("instruction %0d of the workload reached the request port after %0d cycles", i, latency_log[i]));

    first = 200;
    last = 2800;
    lanes = 0;
    for (int i = first + 1; i <= last; i++)
      lanes += lanes_log[i];
    lanes_per_cycle = real'(lanes) / real'(accept_log[last] - accept_log[first]);
    $display("FIGURE lanes_per_cycle %0.2f", lanes_per_cycle);
    $display("FIGURE lanes_per_tile %0d", LANES_PER_TILE);
    $display("FIGURE block_latency_cycles %0d", isolated[0]);
    if (isolated[0] != BLOCK_LATENCY)
      fail($sformatf("block latency %0d cycles, the specification gives %0d", isolated[0], BLOCK_LATENCY));
    if (lanes_per_cycle < real'(WAVE))
      fail($sformatf("workload accepted %0.2f lanes a cycle, below %0d", lanes_per_cycle, WAVE));
  endtask

  // random traffic

  task automatic run_random();
    op_desc_lo = 8;
    op_desc_hi = 127;
    start_writes(GEN_RANDOM, 15, 8, 127);
    set_rq(RQ_RANDOM, 600);
    start_ops(GEN_RANDOM, 700);
    wait_accepts(500);
    set_rq(RQ_RANDOM, 900);
    start_ops(GEN_UNIT, 500);
    wait_accepts(150);
    start_ops(GEN_RANDOM, 700);
    wait_accepts(350);
    set_rq(RQ_RANDOM, 300);
    start_ops(GEN_RANDOM, 950);
    wait_accepts(400);
    op_desc_lo = 0;
    set_rq(RQ_RANDOM, 800);
    wait_accepts(300);
  endtask

  task automatic run_coalesce();
    op_desc_lo = 8;
    op_desc_hi = 127;
    start_writes(GEN_COALESCE, 10, 8, 127);
    set_rq(RQ_RANDOM, 850);
    start_ops(GEN_COALESCE, 800);
    wait_accepts(400);
    set_rq(RQ_ON, 1000);
    start_ops(GEN_COALESCE, 1000);
    wait_accepts(200);
    set_rq(RQ_RANDOM, 500);
    start_ops(GEN_RANDOM, 600);
    wait_accepts(150);
    start_ops(GEN_COALESCE, 900);
    wait_accepts(200);
  endtask

  // extremes

  task automatic send_extreme(int entry, logic [31:0] index, logic [31:0] offset, logic [31:0] index_step,
                              logic [31:0] offset_step, logic [31:0] mask, logic [11:0] imm, logic [31:0] soffset,
                              bit store);
    instr_t ins;
    ins = '0;
    ins.desc = 7'(entry);
    for (int l = 0; l < 32; l++) begin
      ins.index[32*l+:32] = index + l * index_step;
      ins.offset[32*l+:32] = offset + l * offset_step;
    end
    ins.mask = mask;
    ins.imm = imm;
    ins.soffset = soffset;
    ins.store = store;
    ins.tag = 8'(rand32());
    while (expected.size() != 0)
      @(clk_sampled);
    send_op(ins);
  endtask

  task automatic run_extremes();
    instr_t ins;
    set_rq(RQ_ON, 1000);
    send_extreme(8, 0, 0, 1, 4, 32'hffff_ffff, 0, 0, 1'b0);
    send_extreme(8, 0, 0, 1, 4, 32'hffff_ffff, 0, 0, 1'b1);
    send_extreme(10, 32'hffff_ffff, 32'hffff_ffff, 0, 0, 32'hffff_ffff, 12'hfff, 32'hffff_ffff, 1'b0);
    send_extreme(10, 32'hffff_ffff, 32'hffff_ffff, 0, 0, 32'hffff_ffff, 12'hfff, 32'hffff_ffff, 1'b1);
    send_extreme(10, 32'hffff_fffe, 32'd12286, 32'hffff_ffff, 0, 32'hffff_ffff, 12'hfff, 32'hffff_ffff, 1'b0);
    send_extreme(10, 32'hffff_fffe, 32'd12286, 32'hffff_ffff, 0, 32'hffff_ffff, 12'hfff, 32'hffff_ffff, 1'b1);
    send_extreme(15, 0, 120, 0, 16, 32'hffff_ffff, 0, 0, 1'b0);
    send_extreme(15, 0, 120, 0, 16, 32'h0000_0007, 0, 0, 1'b1);
    send_extreme(15, 0, 120, 0, 0, 32'h0000_0001, 0, 32'hffff_ffff, 1'b0);
    send_extreme(9, 0, 0, 0, 4, 32'hffff_ffff, 0, 32'd64, 1'b0);
    send_extreme(9, 0, 0, 0, 4, 32'hffff_ffff, 12'hfff, 32'hffff_ffff, 1'b1);
    send_extreme(23, 0, 8, 0, 8, 32'hffff_ffff, 0, 0, 1'b0);
    send_extreme(23, 0, 8, 0, 8, 32'hffff_ffff, 0, 0, 1'b1);
    send_extreme(10, 0, 0, 1, 0, 32'h0, 0, 0, 1'b0);
    send_extreme(11, 32'hffff_ffff, 32'd16382, 32'hffff_ffff, 0, 32'hffff_ffff, 0, 32'hffff_ffff, 1'b0);
    send_extreme(11, 32'hffff_ffc0, 0, 1, 16, 32'hffff_ffff, 12'hfff, 32'hffff_ffff, 1'b0);
    send_extreme(13, 32'hffff_ffff, 32'hffff_ff00, 0, 16, 32'hffff_ffff, 12'hfff, 32'hffff_ffff, 1'b0);
    send_extreme(18, 0, 32'hffff_ffff, 0, 0, 32'hffff_ffff, 12'hfff, 0, 1'b0);
    send_extreme(18, 0, 32'hffff_fffe, 0, 0, 32'hffff_ffff, 12'h0, 32'hffff_ffff, 1'b0);
    send_extreme(18, 0, 32'hffff_fffe, 0, 1, 32'hffff_ffff, 12'h0, 32'hffff_ffff, 1'b1);
    send_extreme(14, 0, 0, 1, 1, 32'hffff_ffff, 0, 0, 1'b0);
    send_extreme(16, 0, 0, 1, 1, 32'hffff_ffff, 0, 0, 1'b0);
    send_extreme(19, 0, 16382, 0, 0, 32'hffff_ffff, 12'h0, 32'hffff_ffff, 1'b0);
    send_extreme(20, 0, 0, 0, 1, 32'hffff_ffff, 0, 0, 1'b1);
    send_extreme(22, 32'hffff_fffe, 120, 32'hffff_ffff, 1, 32'hffff_ffff, 12'h7, 32'h8000_0000, 1'b0);
    send_extreme(12, 32'hffff_ffff, 0, 32'hffff_ffff, 0, 32'hffff_ffff, 0, 0, 1'b0);
    send_extreme(21, 7, 1, 1, 0, 32'hffff_ffff, 0, 0, 1'b0);
    send_extreme(17, 3, 7, 1, 0, 32'hffff_ffff, 0, 0, 1'b0);
    for (int e = 8; e < 24; e++) begin
      ins = extreme_instr();
      ins.desc = 7'(e);
      send_op(ins);
    end
    drain();
    set_rq(RQ_RANDOM, 700);
    start_ops(GEN_EXTREME, 600);
    wait_accepts(400);
    set_rq(RQ_RANDOM, 300);
    wait_accepts(100);
  endtask

  // back-pressure

  task automatic stall_then_stream(int stall_cycles);
    set_rq(RQ_OFF, 0);
    wait_cycles(stall_cycles);
    if (expected.size() < 128)
      fail($sformatf("bench: only %0d requests outstanding after a stall of %0d cycles", expected.size(),
                     stall_cycles));
    set_rq(RQ_SCRIPT, 0);
    rq_ready <= 1'b1;
    @(clk_sampled);
    gapless_edges = 120;
    wait_cycles(130);
  endtask

  task automatic run_backpressure();
    op_desc_lo = 8;
    op_desc_hi = 127;
    start_ops(GEN_RANDOM, 1000);
    stall_then_stream(300);
    set_rq(RQ_TOGGLE, 0);
    wait_cycles(400);
    start_ops(GEN_UNIT, 1000);
    stall_then_stream(250);
    set_rq(RQ_TOGGLE, 0);
    wait_cycles(300);
    start_ops(GEN_RANDOM, 900);
    set_rq(RQ_RANDOM, 500);
    wait_cycles(500);
    set_rq(RQ_RANDOM, 200);
    wait_cycles(300);
    set_rq(RQ_RANDOM, 900);
    wait_cycles(300);
    start_ops(GEN_UNIT, 1000);
    set_rq_pattern(2, 2);
    wait_cycles(200);
    set_rq_pattern(1, 3);
    wait_cycles(200);
    set_rq_pattern(3, 1);
    wait_cycles(200);
    start_ops(GEN_COALESCE, 1000);
    set_rq(RQ_OFF, 0);
    wait_cycles(200);
    set_rq(RQ_TOGGLE, 0);
    wait_cycles(300);
  endtask

  // op_ready with single-request waves

  task automatic run_ready();
    desc_t d;
    d = model_table[0];
    if (d.stride != 0 || d.records != 32'hffff_ffff || d.size_code != 2'd1 || d.swizzle || d.base[6:0] != 0)
      fail("bench: entry 0 is not a raw aligned buffer of 4-byte elements");
    ready_watch = 1'b1;
    set_rq(RQ_ON, 1000);

    // one stall of each length
    for (int stall = 1; stall <= 8; stall++) begin
      start_ops(GEN_SINGLE, 1000);
      wait_cycles(30);
      set_rq(RQ_SCRIPT, 0);
      rq_ready <= 1'b0;
      wait_cycles(stall);
      rq_ready <= 1'b1;
      wait_cycles(30);
      drain();
    end

    // one cycle low in four fills the queue after about 500 cycles
    start_ops(GEN_SINGLE, 1000);
    set_rq_pattern(3, 1);
    wait_cycles(700);
    drain();
    ready_watch = 1'b0;
    $display("op_ready low at %0d of %0d edges checked, at most %0d requests allocated", ready_low_edges,
             ready_checks, allocated_peak);
    if (allocated_peak < 128 || ready_low_edges == 0)
      fail("bench: the queue never filled");
  endtask

  // descriptor writes

  task automatic run_descriptor();
    longint accepts_before;
    longint cycle_before;
    longint lost;
    longint last;
    int writes;
    set_rq(RQ_ON, 1000);

    // writes in a sustained stream cost one operand cycle each
    op_fixed_desc = 5;
    start_ops(GEN_UNIT, 1000);
    wait_cycles(40);
    accepts_before = total_accepts;
    cycle_before = cycle;
    writes = 0;
    for (int w = 0; w < 7; w++) begin
      wait_cycles(15);
      write_descriptor((w % 3 == 2) ? 4 : 5, unit_desc(w % 2 == 1));
      writes++;
      @(clk_sampled);
      if (s_op_ready || s_dw_ready)
        fail($sformatf("op_ready %0b dw_ready %0b in the cycle after a descriptor write", s_op_ready, s_dw_ready));
      @(clk_sampled);
      if (!s_op_ready || !s_dw_ready)
        fail($sformatf("op_ready %0b dw_ready %0b two cycles after a descriptor write", s_op_ready, s_dw_ready));
    end
    wait_cycles(15);
    lost = (cycle - cycle_before) - (total_accepts - accepts_before);
    $display("stream of %0d cycles lost %0d operand cycles to %0d descriptor writes", cycle - cycle_before, lost,
             writes);
    if (lost != writes)
      fail($sformatf("%0d descriptor writes cost %0d operand cycles", writes, lost));

    // back-to-back writes within the stream
    last = 0;
    dw_valid <= 1'b1;
    for (int w = 0; w < 8; w++) begin
      dw_index <= (w % 2 == 1) ? 7'd4 : 7'd5;
      dw_data <= unit_desc(w % 4 < 2);
      do
        @(clk_sampled);
      while (!s_dw_fire);
      if (w > 0 && cycle - last != 2)
        fail($sformatf("back-to-back descriptor writes %0d cycles apart in a stream", cycle - last));
      last = cycle;
    end
    dw_valid <= 1'b0;
    wait_cycles(20);

    // writes while a hold keeps a table read waiting
    op_fixed_desc = 6;
    set_rq(RQ_OFF, 0);
    wait_hold(6);
    for (int t = 0; t <= 12; t++) begin
      set_rq(RQ_ON, 1000);
      wait_cycles(30);
      set_rq(RQ_SCRIPT, 0);
      rq_ready <= 1'b0;
      wait_cycles(t);
      write_descriptor(6, unit_desc(t % 2 == 0));
      wait_cycles(25);
    end
    set_rq(RQ_ON, 1000);
    drain();

    // random writes among the entries in use
    op_desc_lo = 8;
    op_desc_hi = 11;
    start_writes(GEN_RANDOM, 150, 8, 11);
    set_rq(RQ_RANDOM, 500);
    start_ops(GEN_RANDOM, 800);
    wait_accepts(300);
    set_rq(RQ_RANDOM, 900);
    start_ops(GEN_RANDOM, 1000);
    wait_accepts(200);
  endtask

  // paired inputs toggled while clk is high, away from every edge
  task automatic probe_paired_inputs();
    logic [2:0] ready_before;
    request_t request_before;
    @(clk_sampled);
    #(0.2 * period_ns);
    ready_before = {op_ready, dw_ready, rq_valid};
    request_before = port_request();
    op_valid = ~op_valid;
    dw_valid = ~dw_valid;
    rq_ready = ~rq_ready;
    #(0.2 * period_ns);
    if ({op_ready, dw_ready, rq_valid} !== ready_before || port_request() !== request_before)
      fail("op_ready, dw_ready or the request port follows its paired input within a cycle");
    op_valid = ~op_valid;
    dw_valid = ~dw_valid;
    rq_ready = ~rq_ready;
  endtask

  // bubbles and hold

  task automatic run_bubbles();
    op_desc_lo = 8;
    op_desc_hi = 127;
    set_rq(RQ_ON, 1000);
    for (int b = 0; b <= 12; b++)
      for (int k = 0; k < 6; k++) begin
        send_op(k % 2 == 0 ? random_instr() : unit_instr(rand_below(8)));
        wait_cycles(b);
      end
    drain();

    // coalescer occupancy raises the hold with rq_ready high
    for (int b = 0; b <= 12; b++) begin
      send_op(scatter_instr(2 * rand_below(4)));
      for (int k = 0; k < 8; k++) begin
        wait_cycles(b);
        send_op(unit_instr(rand_below(8)));
      end
    end
    drain();

    // outputs independent of their paired inputs, idle and with a request waiting
    probe_paired_inputs();
    set_rq(RQ_SCRIPT, 0);
    rq_ready <= 1'b0;
    send_op(unit_instr(0));
    wait_cycles(14);
    probe_paired_inputs();
    rq_ready <= 1'b1;
    wait_cycles(2);
    set_rq(RQ_ON, 1000);
    drain();

    // stall start swept over the cycles after an accept
    op_fixed_desc = -1;
    start_ops(GEN_UNIT, 1000);
    set_rq(RQ_OFF, 0);
    wait_hold(6);
    set_rq(RQ_SCRIPT, 0);
    for (int s = 0; s <= 12; s++)
      for (int p = 0; p < 2; p++) begin
        op_permille = (p == 0) ? 1000 : 450;
        rq_ready <= 1'b1;
        do
          @(clk_sampled);
        while (!s_op_fire);
        wait_cycles(s);
        rq_ready <= 1'b0;
        wait_cycles(24);
      end
    set_rq(RQ_ON, 1000);
  endtask

  // apb registers

  task automatic traffic_burst(gen_kind_t kind, int count);
    set_rq(RQ_RANDOM, 800);
    start_ops(kind, 900);
    wait_accepts(count);
    drain();
  endtask

  task automatic run_apb();
    longint load_before;
    longint store_before;
    longint unsigned low;
    longint unsigned high;
    apb_read_expect(ADDR_ID, ID_VALUE);
    apb_read_expect(ADDR_CTRL, 32'h1);
    apb_read_expect(ADDR_LOAD_OOR, 32'h0);
    apb_read_expect(ADDR_STORE_OOR, 32'h0);

    // errors
    apb_read_error(12'h010);
    apb_read_error(12'hffc);
    apb_read_error(12'h006);
    apb_read_error(12'h800);
    apb_write_expect(12'h010, 32'h0, 1'b1);
    apb_write_expect(12'h804, 32'hffff_ffff, 1'b1);
    apb_write_expect(ADDR_ID, 32'h1234_5678, 1'b1);
    if (apb_data !== 0)
      fail("write to ID returned nonzero read data");
    apb_read_expect(ADDR_ID, ID_VALUE);
    apb_read_expect(ADDR_CTRL, 32'h1);

    // control register
    apb_write_expect(ADDR_CTRL, 32'hffff_fffe, 1'b0);
    apb_read_expect(ADDR_CTRL, 32'h0);
    apb_write_expect(ADDR_CTRL, 32'hffff_ffff, 1'b0);
    apb_read_expect(ADDR_CTRL, 32'h1);

    // counting on, off and on
    op_desc_lo = 8;
    op_desc_hi = 127;
    traffic_burst(GEN_RANDOM, 150);
    if (expected_load_oor == 0 || expected_store_oor == 0)
      fail("bench: traffic produced no out-of-range lanes");
    check_counters();
    apb_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    load_before = expected_load_oor;
    store_before = expected_store_oor;
    traffic_burst(GEN_RANDOM, 100);
    if (expected_load_oor != load_before || expected_store_oor != store_before)
      fail("bench: counters moved while counting was off");
    check_counters();
    apb_read_expect(ADDR_CTRL, 32'h0);
    apb_write_expect(ADDR_CTRL, 32'h1, 1'b0);
    traffic_burst(GEN_EXTREME, 100);
    check_counters();

    // counter clear
    apb_write_expect(ADDR_LOAD_OOR, 32'h1234_5678, 1'b0);
    apb_read_expect(ADDR_LOAD_OOR, 32'h0);
    apb_read_expect(ADDR_STORE_OOR, 32'(saturate(expected_store_oor)));
    apb_write_expect(ADDR_STORE_OOR, 32'h0, 1'b0);
    check_counters();
    traffic_burst(GEN_RANDOM, 80);
    check_counters();

    // back-to-back accesses
    @(apb_sampled);
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: apb_transfer(1'b0, ADDR_ID, 0);
        1: apb_transfer(1'b0, ADDR_CTRL, 0);
        2: apb_transfer(1'b0, 12'h00f, 0);
        default: apb_transfer(1'b1, ADDR_CTRL, 32'h1);
      endcase
      if (!apb_done)
        fail("back-to-back access not completed");
      case (i % 4)
        0: if (apb_error || apb_data != ID_VALUE) fail("back-to-back read of ID");
        1: if (apb_error || apb_data != 1) fail("back-to-back read of CTRL");
        2: if (!apb_error || apb_data != 0) fail("back-to-back read of an unmapped address");
        default: if (apb_error) fail("back-to-back write of CTRL");
      endcase
    end

    // counter reads in flight lie between the lanes of finished and of accepted instructions
    set_rq(RQ_RANDOM, 700);
    start_ops(GEN_RANDOM, 800);
    for (int i = 0; i < 12; i++) begin
      @(apb_sampled);
      low = (i % 2 == 0) ? counted_load_oor : counted_store_oor;
      apb_transfer(1'b0, (i % 2 == 0) ? ADDR_LOAD_OOR : ADDR_STORE_OOR, 0);
      high = (i % 2 == 0) ? expected_load_oor : expected_store_oor;
      if (!apb_done || apb_error || apb_data < saturate(low) || apb_data > saturate(high))
        fail($sformatf("counter read in flight: done %0b slverr %0b value %0d, expected %0d to %0d", apb_done, apb_error,
                       apb_data, low, high));
    end
    drain();
  endtask

  // core reset

  task automatic offer_after_core_reset();
    int entry;
    offer_busy = 1'b1;
    @(core_released);
    entry = op_valid ? int'(op_desc) : 8 + rand_below(120);
    dw_valid <= 1'b1;
    dw_index <= 7'(entry);
    dw_data <= (entry < 8) ? unit_desc(entry % 2 == 1) : random_desc();
    do
      @(clk_sampled);
    while (!s_dw_fire);
    dw_valid <= 1'b0;
    if (cycle != core_release_cycle + 2)
      fail($sformatf("descriptor write offered at the core reset release accepted %0d cycles later",
                     cycle - core_release_cycle));
    offer_busy = 1'b0;
  endtask

  task automatic core_reset_mid_traffic();
    wait_no_write_pending();
    fork
      offer_after_core_reset();
    join_none
    core_reset_pulse();
    @(core_released);
    @(apb_sampled);
    apb_transfer(1'b0, ADDR_CTRL, 0);
    if (!apb_done || (!apb_error && apb_data != 1))
      fail($sformatf("first access after the core reset: done %0b slverr %0b data %08h", apb_done, apb_error,
                     apb_data));
    wait_core_quiet();
    apb_read_expect(ADDR_CTRL, 32'h1);
    wait (!offer_busy);
  endtask

  task automatic run_core_reset();
    op_desc_lo = 8;
    op_desc_hi = 127;
    set_rq(RQ_RANDOM, 700);
    start_ops(GEN_RANDOM, 900);
    wait_cycles(300);
    for (int r = 0; r < 3; r++) begin
      wait_cycles(100 + rand_below(150));
      core_reset_mid_traffic();
    end

    // an access begun well inside a core reset ends at once with apb_slverr
    wait_no_write_pending();
    settle_async();
    rst_n = 1'b0;
    repeat (5)
      @(apb_sampled);
    apb_transfer(1'b0, ADDR_ID, 0);
    if (!apb_done || !apb_error)
      fail("access during a core reset did not end with apb_slverr");
    repeat (3)
      @(apb_sampled);
    settle_async();
    rst_n = 1'b1;
    wait_core_quiet();
    apb_read_expect(ADDR_ID, ID_VALUE);

    // a completed write is not replayed by the reset
    apb_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    wait_cycles(100);
    wait_no_write_pending();
    core_reset_pulse();
    wait_core_quiet();
    apb_read_expect(ADDR_CTRL, 32'h1);
    repeat (20)
      @(apb_sampled);
    apb_read_expect(ADDR_CTRL, 32'h1);

    // reset start swept over a pending write of CTRL = 0
    for (int j = -1; j <= 7; j++)
      for (int f = 0; f < 2; f++) begin
        wait_no_write_pending();
        @(apb_sampled);
        fork
          apb_transfer(1'b1, ADDR_CTRL, 32'h0);
        join_none
        #(real'(j + 1) * APB_PERIOD_NS + (f == 0 ? 3.3 : 7.7));
        core_reset_pulse();
        wait (!apb_busy);
        $display("core reset %0d.%0d apb cycles into a write of CTRL: done %0b slverr %0b", j, f == 0 ? 3 : 7,
                 apb_done, apb_error);
        wait_core_quiet();
        apb_read_expect(ADDR_CTRL, 32'h1);
        wait_cycles(50);
      end
    wait_cycles(200);

    // access offered in the reset and in the first cycles after it
    drain();
    for (int setup = -2; setup <= 4; setup++) begin
      access_at_release(1'b1, 1'b0, 0, setup, 1'b0);
      access_at_release(1'b1, 1'b0, 0, setup, 1'b1);
    end
  endtask

  // apb reset

  task automatic apb_first_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    do
      @(apb_sampled);
    while (!s_apb_release);
    apb_transfer(write, addr, wdata);
    if (!apb_done || apb_error)
      fail($sformatf("access to %03h in the first cycle after the apb reset: done %0b slverr %0b", addr, apb_done,
                     apb_error));
  endtask

  // the second of two back-to-back reads waits one cycle for the first one's
  // acknowledge to fall; a master reset in that cycle then drives a write of
  // CTRL, which the core must never perform
  task automatic apb_reset_in_acknowledge_wait();
    apb_write_expect(ADDR_CTRL, 32'h1, 1'b0);
    @(apb_sampled);
    apb_transfer(1'b0, ADDR_ID, 0);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    apb_addr <= ADDR_ID;
    apb_wdata <= '0;
    @(apb_sampled);
    #2.0;
    apb_rst_n = 1'b0;
    apb_sel = 1'b0;
    apb_write = 1'b1;
    apb_addr = ADDR_CTRL;
    apb_wdata = '0;
    #(reset_length_ns());
    settle_async();
    apb_rst_n = 1'b1;
    apb_first_access(1'b0, ADDR_CTRL, 0);
    if (apb_data != 32'h1)
      fail($sformatf("CTRL reads %08h after an apb reset in the acknowledge wait; the reset master's write was performed",
                     apb_data));
  endtask

  task automatic run_apb_reset();
    bit old_value;
    bit new_value;
    bit completed;
    logic [31:0] value;
    longint load_before;
    op_desc_lo = 8;
    op_desc_hi = 127;

    apb_reset_in_acknowledge_wait();

    // core domain untouched by an apb reset in mid-traffic
    traffic_burst(GEN_RANDOM, 120);
    check_counters();
    apb_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    set_rq(RQ_RANDOM, 700);
    start_ops(GEN_RANDOM, 900);
    wait_cycles(100);
    apb_reset_pulse();
    wait_cycles(150);
    apb_reset_pulse();
    wait_cycles(100);
    drain();
    apb_read_expect(ADDR_CTRL, 32'h0);
    check_counters();
    apb_write_expect(ADDR_CTRL, 32'h1, 1'b0);

    // no access performed that was never offered
    apb_write_expect(ADDR_LOAD_OOR, 32'h0, 1'b0);
    apb_write_expect(ADDR_STORE_OOR, 32'h0, 1'b0);
    traffic_burst(GEN_RANDOM, 120);
    if (expected_load_oor == 0)
      fail("bench: traffic produced no zero lanes");
    apb_reset_pulse();
    apb_first_access(1'b0, ADDR_LOAD_OOR, 0);
    if (apb_data != saturate(expected_load_oor))
      fail($sformatf("LOAD_OOR %0d after an apb reset, expected %0d", apb_data, expected_load_oor));
    check_counters();

    // reset start swept over a write of CTRL, with traffic of in-range lanes
    op_fixed_desc = -1;
    set_rq(RQ_RANDOM, 800);
    start_ops(GEN_UNIT, 700);
    for (int j = -1; j <= 6; j++)
      for (int f = 0; f < 2; f++) begin
        old_value = ctrl_model;
        new_value = !old_value;
        @(apb_sampled);
        fork
          apb_transfer(1'b1, ADDR_CTRL, (rand32() & ~32'h1) | 32'(new_value));
        join_none
        #(real'(j + 1) * APB_PERIOD_NS + (f == 0 ? 3.3 : 7.7));
        apb_reset_pulse();
        wait (!apb_busy);
        completed = apb_done;
        if (apb_done && apb_error)
          fail("write of CTRL ended with apb_slverr with the core out of reset");
        apb_first_access(1'b0, ADDR_CTRL, 0);
        value = apb_data;
        $display("apb reset %0d.%0d apb cycles into a write of CTRL = %0b: completed %0b, CTRL %0d", j,
                 f == 0 ? 3 : 7, new_value, completed, value);
        if (completed && value != 32'(new_value))
          fail("completed write of CTRL lost by an apb reset");
        if (value != 32'(old_value) && value != 32'(new_value))
          fail($sformatf("CTRL reads %08h after an interrupted write", value));
        apb_read_expect(ADDR_CTRL, value);
        apb_write_expect(ADDR_CTRL, 32'(old_value), 1'b0);
        apb_read_expect(ADDR_CTRL, 32'(old_value));
        repeat (12)
          @(apb_sampled);
        apb_read_expect(ADDR_CTRL, 32'(old_value));
      end
    drain();
    apb_write_expect(ADDR_CTRL, 32'h1, 1'b0);

    // counter clear cut short
    for (int j = 0; j <= 4; j++) begin
      traffic_burst(GEN_RANDOM, 40);
      load_before = expected_load_oor;
      apb_read_expect(ADDR_LOAD_OOR, 32'(saturate(load_before)));
      @(apb_sampled);
      fork
        apb_transfer(1'b1, ADDR_LOAD_OOR, rand32());
      join_none
      #(real'(j + 1) * APB_PERIOD_NS + 5.3);
      apb_reset_pulse();
      wait (!apb_busy);
      completed = apb_done;
      apb_first_access(1'b0, ADDR_LOAD_OOR, 0);
      value = apb_data;
      if (value != 0 && (completed || value != saturate(load_before)))
        fail($sformatf("LOAD_OOR %0d after a clear cut short by an apb reset, before %0d, completed %0b", value,
                       load_before, completed));
      expected_load_oor = value;
      apb_read_expect(ADDR_LOAD_OOR, value);
      traffic_burst(GEN_RANDOM, 40);
      check_counters();
    end

    // access offered in the reset and in the first cycles after it
    for (int setup = -2; setup <= 3; setup++) begin
      access_at_release(1'b0, 1'b1, 0, setup, 1'b0);
      access_at_release(1'b0, 1'b1, 0, setup, 1'b1);
    end
  endtask

  // both resets together

  task automatic run_both_resets();
    real skew;
    int kind;
    op_desc_lo = 8;
    op_desc_hi = 127;
    for (int it = 0; it < 6; it++) begin
      set_rq(RQ_RANDOM, 300 + rand_below(600));
      start_ops(chance(500) ? GEN_RANDOM : GEN_COALESCE, 850);
      wait_cycles(150 + rand_below(200));
      kind = rand_below(4);
      wait_no_write_pending();
      @(apb_sampled);
      fork
        case (kind)
          0: apb_transfer(1'b1, ADDR_CTRL, 32'h0);
          1: apb_transfer(1'b1, ADDR_LOAD_OOR, 32'h0);
          2: apb_transfer(1'b0, ADDR_CTRL, 0);
          default: apb_transfer(1'b0, ADDR_STORE_OOR, 0);
        endcase
      join_none
      #(real'(rand_below(300)) / 10.0);
      skew = (real'(rand_below(301)) - 150.0) / 10.0;
      fork
        offer_after_core_reset();
      join_none
      fork
        begin
          if (skew > 0)
            #(skew);
          core_reset_pulse();
        end
        begin
          if (skew < 0)
            #(-skew);
          apb_reset_pulse();
        end
      join
      wait (!apb_busy);
      $display("both resets, skew %0.1f ns, pending access %0d: done %0b slverr %0b", skew, kind, apb_done, apb_error);
      wait_core_quiet();
      apb_read_expect(ADDR_CTRL, 32'h1);
      apb_read_expect(ADDR_ID, ID_VALUE);
      wait (!offer_busy);
      wait_cycles(100);
      drain();
      check_counters();
    end

    // pins released up to a cycle apart, access around the later release
    for (int lag = -1; lag <= 1; lag++)
      for (int setup = -1; setup <= 2; setup++) begin
        access_at_release(1'b1, 1'b1, lag, setup, 1'b0);
        access_at_release(1'b1, 1'b1, lag, setup, 1'b1);
      end
  endtask

  // accesses at a reset release

  // The chosen pins are low for four apb_clk cycles, the apb pin apb_lag
  // cycles longer or, for a negative apb_lag, the core pin. P is the first
  // apb_clk edge at which every pulsed pin is high again, and the access has
  // its setup sampled at P + setup_edge. A write inverts CTRL.
  task automatic access_at_release(bit core, bit apb, int apb_lag, int setup_edge, bit write);
    string name;
    int core_cycles;
    int apb_cycles;
    int low_cycles;
    bit old_value;
    bit error;
    logic [31:0] wdata;
    core_cycles = (apb_lag < 0) ? 4 - apb_lag : 4;
    apb_cycles = (apb_lag > 0) ? 4 + apb_lag : 4;
    low_cycles = 4;
    if (core && core_cycles > low_cycles)
      low_cycles = core_cycles;
    if (apb && apb_cycles > low_cycles)
      low_cycles = apb_cycles;
    old_value = core ? 1'b1 : ctrl_model;
    wdata = (rand32() & ~32'h1) | 32'(!old_value);
    if (!apb)
      name = "core reset";
    else if (!core)
      name = "apb reset";
    else if (apb_lag == 0)
      name = "both resets released together";
    else if (apb_lag < 0)
      name = "both resets, apb_rst_n released a cycle before rst_n";
    else
      name = "both resets, apb_rst_n released a cycle after rst_n";
    if (write)
      name = {name, ", write of CTRL"};
    else
      name = {name, ", read of ID"};
    if (setup_edge < 0)
      name = $sformatf("%s with its setup at P-%0d", name, -setup_edge);
    else
      name = $sformatf("%s with its setup at P+%0d", name, setup_edge);

    @(apb_sampled);
    fork
      if (core)
        pin_pulse(1'b1, core_cycles);
      if (apb)
        pin_pulse(1'b0, apb_cycles);
      begin
        repeat (low_cycles + setup_edge)
          @(apb_sampled);
        apb_transfer(write, write ? ADDR_CTRL : ADDR_ID, wdata, 1'b1);
      end
    join
    if (!apb_done)
      fail($sformatf("%s: no apb_ready within 20 apb_clk cycles", name));
    if (!core && apb_error)
      fail($sformatf("%s: apb_slverr with the core out of reset", name));
    if (!write && !apb_error && apb_data != ID_VALUE)
      fail($sformatf("%s: read data %08h", name, apb_data));
    if (apb_error)
      $display("%s: apb_slverr", name);
    else
      $display("%s: performed", name);

    // the write takes effect once, and only when performed
    if (write) begin
      error = apb_error;
      wait_core_quiet();
      apb_transfer(1'b0, ADDR_CTRL, 0);
      if (!apb_done || apb_error || apb_data != 32'(ctrl_model))
        fail($sformatf("%s: CTRL reads %08h after the write ended with apb_slverr %0b", name, apb_data, error));
      if (ctrl_model != old_value)
        apb_write_expect(ADDR_CTRL, 32'(old_value), 1'b0);
      repeat (12)
        @(apb_sampled);
      apb_transfer(1'b0, ADDR_CTRL, 0);
      if (!apb_done || apb_error || apb_data != 32'(old_value))
        fail($sformatf("%s: CTRL reads %08h 12 cycles later, the write was performed late or twice", name,
                       apb_data));
    end
    wait_core_quiet();
  endtask

  // run

  initial begin
    clk = 1'b0;
    apb_clk = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_index = '0;
    op_offset = '0;
    op_mask = '0;
    op_desc = '0;
    op_imm = '0;
    op_soffset = '0;
    op_store = 1'b0;
    op_tag = '0;
    dw_valid = 1'b0;
    dw_index = '0;
    dw_data = '0;
    rq_ready = 1'b1;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;

    failed = 1'b0;
    for (int e = 0; e < 128; e++) begin
      model_table[e] = '0;
      table_written[e] = 1'b0;
    end
    expected.delete();
    expected_track.delete();
    ctrl_model = 1'b1;
    expected_load_oor = 0;
    expected_store_oor = 0;
    reset_epoch = 0;
    cycle = 0;
    core_samples = 8'hff;
    core_acted = 1'b0;
    prev_rq_stalled = 1'b0;
    prev_request = '0;
    last_rq_low_cycle = 0;
    last_transfer_cycle = 0;
    last_dw_accept = 0;
    dw_pending = 1'b0;
    instr_count = 0;
    total_accepts = 0;
    total_lanes = 0;
    total_requests = 0;
    total_writes = 0;
    gapless_edges = 0;
    log_accepts = 1'b0;
    core_release_cycle = 0;
    idle_edges = 0;
    prev_transfer_instr = 0;
    prev_transfer_cycle = 0;
    clean_checks = 0;
    run_checks = 0;
    ready_watch = 1'b0;
    ready_checks = 0;
    ready_low_edges = 0;
    allocated_last = 0;
    allocated_before = 0;
    allocated_peak = 0;
    apb_cycle = 0;
    apb_samples = 8'hff;
    core_high_run = 0;
    core_low_run = 0;
    apb_acted = 1'b0;
    access_open = 1'b0;
    access_in_reset = 1'b0;
    access_edges = 0;
    access_setup_core_low = 1'b0;
    access_quiet = 1'b0;
    access_core_down = 1'b0;
    access_addr = '0;
    access_write = 1'b0;
    apb_busy = 1'b0;
    offer_busy = 1'b0;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_data = '0;
    op_auto = 1'b0;
    op_stop_request = 1'b0;
    op_permille = 0;
    op_kind = GEN_UNIT;
    op_fixed_desc = -1;
    op_desc_lo = 8;
    op_desc_hi = 127;
    rq_mode = RQ_ON;
    rq_permille = 1000;
    rq_on_len = 1;
    rq_off_len = 1;
    rq_phase = 0;
    dw_auto = 1'b0;
    dw_stop_request = 1'b0;
    dw_permille = 0;
    dw_desc_lo = 8;
    dw_desc_hi = 127;
    dw_kind = GEN_RANDOM;

    test_name = "workload";
    seed = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(rand32());
    apb_phase_ns = 3.3 + 0.13 * real'(seed % 8);
    $display("test %s seed %0d clk period %0.3f ns apb_clk phase %0.2f ns", test_name, seed, period_ns, apb_phase_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever begin
          apb_clk = 1'b1;
          #(APB_PERIOD_NS / 2.0);
          apb_clk = 1'b0;
          #(APB_PERIOD_NS / 2.0);
        end
      end
      begin
        #(60000.0 * period_ns + 40000.0);
        fail("watchdog: run did not finish");
      end
    join_none

    power_up();
    case (test_name)
      "coalesce": boot_table(GEN_COALESCE);
      "extremes": boot_table(GEN_EXTREME);
      default: boot_table(GEN_RANDOM);
    endcase

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "coalesce": run_coalesce();
      "extremes": run_extremes();
      "backpressure": begin
        run_backpressure();
        drain();
        run_ready();
      end
      "descriptor": run_descriptor();
      "bubbles": run_bubbles();
      "ready": run_ready();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_core_quiet();
    check_counters();
    if (expected.size() != 0)
      fail($sformatf("%0d requests still expected at the end", expected.size()));
    $display("%0d instructions, %0d lanes, %0d requests, %0d descriptor writes in %0d cycles", total_accepts,
             total_lanes, total_requests, total_writes, cycle);
    $display("%0d latency checks with an empty queue, %0d checks of consecutive requests", clean_checks, run_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
