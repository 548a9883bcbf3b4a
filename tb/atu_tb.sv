`timescale 1ns/1ps

// Self-checking top-level testbench of the atomic unit, one test a run.
module atu_tb;

  import atu_pkg::TREE_INPUTS;

  // SPECIFICATION FIGURES
  localparam int LANES = 16;
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_XCHG = 4'd8;
  localparam logic [3:0] OP_FADD = 4'd9;
  localparam logic [3:0] OP_CAS = 4'd12;
  localparam int LATENCY_LIMIT = 14;
  localparam int RESET_END_EDGE = 2;    // edge 1 is the first to sample rst_n high
  localparam int READY_EDGE = 4;
  localparam real THROUGHPUT_TARGET = 8.0;
  localparam int BIST_CYCLES = 10 * 256;
  localparam int ALIVE_DELAY = 32;      // clk cycles from the end of a core reset to core_alive
  localparam int MARCH_DONE_CLK = 2570;  // done at most this many clk cycles and DONE_PCLK after the start
  localparam int REFUSED_DONE_CLK = 6;   // the same for a start written with mbist_mode low
  localparam int DONE_PCLK = 7;
  localparam logic [31:0] VIRUS_OPERAND = 32'h3FAA_AAAA;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;

  // VECTOR FILES
  localparam int HEADER = 2;            // request count, tree inputs
  localparam int FIELDS = 7 + 3 * LANES;
  localparam int MAX_REQUESTS = 6000;
  localparam int MAX_RETURNS = 3000;
  localparam logic [7:0] QUIET = 8'h01;
  localparam logic [7:0] WORKLOAD = 8'h02;
  localparam logic [7:0] MEASURE = 8'h04;
  localparam logic [7:0] MARK = 8'h08;
  localparam logic [7:0] BIST_VISIT = 8'h10;
  localparam logic [31:0] ALTERNATING = 32'd1;

  // RUN LIMITS
  localparam int CYCLE_LIMIT = 60000;
  localparam int STALL_LIMIT = 2000;
  localparam int QUIET_CYCLES = 400;
  localparam int BIST_VISIT_CYCLES = 300;
  localparam int WARMUP_CYCLES = 96;
  localparam int WINDOW_CYCLES = 1200;
  localparam int ALTERNATING_WINDOW_CYCLES = 480;
  localparam int APB_WAIT_LIMIT = 4000;

  typedef struct packed {
    logic [15:0] number;           // record in the vector file
    logic [7:0] flags;
    logic [7:0] reset_cycles;      // rst_n pulse before the request, 0 for none
    logic [3:0] op;
    logic returning;
    logic [15:0] mask;
    logic [7:0] tag;
    logic [15:0] gap;
    logic [255:0] address;
    logic [511:0] operand;
    logic [511:0] compare;
    logic [15:0] expect_index;
  } request_t;

  typedef struct packed {
    request_t request;
    logic [31:0] accepted;         // edge that took the first beat
  } pending_t;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [3:0] req_op = '0;
  logic req_return = 1'b0;
  logic [15:0] req_mask = '0;
  logic [255:0] req_addr = '0;
  logic [511:0] req_data = '0;
  logic [7:0] req_tag = '0;
  logic req_last = 1'b0;
  logic ret_valid;
  logic [15:0] ret_lane_mask;
  logic [511:0] ret_data;
  logic [7:0] ret_tag;
  logic ret_last;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic mbist_mode = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  atu dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_return(req_return),
    .req_mask(req_mask),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_tag(req_tag),
    .req_last(req_last),
    .ret_valid(ret_valid),
    .ret_lane_mask(ret_lane_mask),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_last(ret_last),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .mbist_mode(mbist_mode),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB and scan clocks start off the core grid so that no edges meet.
  // A test can lengthen one pclk phase by pclk_stretch_ns, which moves every later edge against clk.
  real pclk_period_ns = 10.0;
  real pclk_stretch_ns = 0.0;

  initial begin
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period_ns)) begin
      pclk_period_ns = 10.0;
    end
    #2.9;
    forever begin
      #(pclk_period_ns / 2.0 + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
      pclk = ~pclk;
    end
  end

  initial begin
    #6.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // RESULT
  string test = "";
  logic failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s", test, reason);
    end
    failed = 1'b1;
    $finish;
  endtask

  // mbist_mode is a static pin that may change only under core reset
  always @(mbist_mode) begin
    assert (rst_n == 1'b0)
    else fail("mbist_mode changed while rst_n was high");
  end

  // VECTORS
  logic [31:0] request_words [0:MAX_REQUESTS * FIELDS + HEADER];
  logic [31:0] expect_words [0:MAX_RETURNS * (LANES + 1) + 1];
  int request_count = 0;
  int expect_count = 0;

  task automatic load_vectors();
    string request_file;
    string expect_file;
    request_file = {"tests/cases/", test, "_req.hex"};
    expect_file = {"tests/cases/", test, "_exp.hex"};
    request_words[0] = '1;
    expect_words[0] = '1;
    $readmemh(request_file, request_words);
    $readmemh(expect_file, expect_words);
    request_count = int'(request_words[0]);
    expect_count = int'(expect_words[0]);
    if (request_count < 1 || request_count > MAX_REQUESTS) begin
      fail($sformatf("cannot read %s", request_file));
    end
    if (expect_count < 0 || expect_count > MAX_RETURNS) begin
      fail($sformatf("cannot read %s", expect_file));
    end
    if (int'(request_words[HEADER + request_count * FIELDS]) != request_count) begin
      fail($sformatf("%s is truncated", request_file));
    end
    if (int'(expect_words[1 + expect_count * (LANES + 1)]) != expect_count) begin
      fail($sformatf("%s is truncated", expect_file));
    end
    if (int'(request_words[1]) != TREE_INPUTS) begin
      fail($sformatf("%s was written for %0d tree inputs, atu_pkg has %0d", request_file, request_words[1], TREE_INPUTS));
    end
  endtask

  function automatic logic returns(input request_t request);
    return request.returning || request.op == OP_XCHG || request.op == OP_CAS;
  endfunction

  function automatic request_t record(input int number, input int expect_index);
    request_t request;
    int base;
    base = HEADER + number * FIELDS;
    request.number = 16'(number);
    request.flags = request_words[base][7:0];
    request.reset_cycles = request_words[base + 1][7:0];
    request.op = request_words[base + 2][3:0];
    request.returning = request_words[base + 3][0];
    request.mask = request_words[base + 4][15:0];
    request.tag = request_words[base + 5][7:0];
    request.gap = request_words[base + 6][15:0];
    for (int k = 0; k < LANES; k++) begin
      request.address[16 * k +: 16] = request_words[base + 7 + k][15:0];
      request.operand[32 * k +: 32] = request_words[base + 7 + LANES + k];
      request.compare[32 * k +: 32] = request_words[base + 7 + 2 * LANES + k];
    end
    request.expect_index = 16'(expect_index);
    return request;
  endfunction

  // RANDOM DATA
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] junk_state = 32'h9E3779B9;

  function automatic logic [31:0] junk();
    junk_state = xorshift(junk_state);
    return junk_state;
  endfunction

  // CORE CYCLE STATE
  int unsigned cycle = 0;
  int unsigned reset_edges = 0;
  int unsigned since_release = 0;
  logic reset_seen = 1'b0;
  int unsigned stall_cycles = 0;

  // DRIVER STATE
  request_t offer_queue [$];
  request_t current;
  logic offer_busy = 1'b0;
  logic second_beat = 1'b0;
  logic hold_idle = 1'b0;
  int unsigned gap_left = 0;
  int unsigned first_beat_edge = 0;
  int unsigned last_accept_edge = 0;
  int unsigned accepted_requests = 0;
  longint unsigned workload_lanes = 0;

  // MONITOR STATE
  pending_t return_queue [$];
  logic [15:0] returned = '0;
  int unsigned checked_returns = 0;
  int unsigned dropped_returns = 0;
  int unsigned measured = 0;
  int unsigned worst_latency = 0;

  // RETURN CHECK
  // The lane loops work on unpacked copies and only note what they find, and one failure is reported after
  // them. This keeps the unrolled code small.
  task automatic check_return();
    pending_t head;
    request_t request;
    logic [31:0] data [LANES];
    logic [13:0] dwords [LANES];
    logic [15:0] open_lanes;
    logic [15:0] stray;
    logic [15:0] banks_seen;
    logic [1:0] macros_seen;
    logic [15:0] check;
    int base;
    int wrong;
    int early;
    int earlier;
    int shared_bank;
    int latency;

    for (int k = 0; k < LANES; k++) begin
      data[k] = ret_data[32 * k +: 32];
    end

    // lanes and data from the first edge after the core reset ends
    if (since_release > RESET_END_EDGE) begin
      for (int k = 0; k < LANES; k++) begin
        stray[k] = !ret_lane_mask[k] && data[k] != '0;
      end
      if (stray != '0) begin
        fail($sformatf("ret_data is not zero in lanes %h outside ret_lane_mask %h", stray, ret_lane_mask));
      end
      if (!ret_valid && ret_lane_mask != '0) begin
        fail($sformatf("ret_lane_mask %h with no return beat", ret_lane_mask));
      end
    end
    if (!ret_valid) begin
      return;
    end

    if (return_queue.size() == 0) begin
      fail($sformatf("return beat tag %h mask %h with no returning request outstanding", ret_tag, ret_lane_mask));
    end
    head = return_queue[0];
    request = head.request;
    if (ret_tag != request.tag) begin
      fail($sformatf("request %0d: ret_tag %h, expected %h", request.number, ret_tag, request.tag));
    end
    open_lanes = request.mask & ~returned;
    if ((ret_lane_mask & ~open_lanes) != '0) begin
      fail($sformatf("request %0d: ret_lane_mask %h, lanes still open %h", request.number, ret_lane_mask, open_lanes));
    end
    if (ret_lane_mask == '0 && request.mask != '0) begin
      fail($sformatf("request %0d: return beat with no lane", request.number));
    end

    // lanes of one pass, lane order on each dword
    for (int k = 0; k < LANES; k++) begin
      dwords[k] = request.address[16 * k + 2 +: 14];
    end
    base = 1 + int'(request.expect_index) * (LANES + 1);
    check = expect_words[base][15:0];
    banks_seen = '0;
    macros_seen = '0;
    wrong = -1;
    early = -1;
    earlier = -1;
    shared_bank = -1;
    for (int k = 0; k < LANES; k++) begin
      if (ret_lane_mask[k]) begin
        if (check[k] && data[k] != expect_words[base + 1 + k]) begin
          wrong = k;
        end
        for (int j = 0; j < k; j++) begin
          if (open_lanes[j] && !ret_lane_mask[j] && dwords[j] == dwords[k]) begin
            early = k;
            earlier = j;
          end
        end
        if (banks_seen[dwords[k][3:0]]) begin
          shared_bank = int'(dwords[k][3:0]);
        end
        banks_seen[dwords[k][3:0]] = 1'b1;
        macros_seen[dwords[k][4]] = 1'b1;
      end
    end
    if (wrong >= 0) begin
      fail($sformatf("request %0d op %0d tag %h lane %0d dword %h: expected %h, got %h", request.number,
                     request.op, request.tag, wrong, dwords[wrong], expect_words[base + 1 + wrong], data[wrong]));
    end
    if (early >= 0) begin
      fail($sformatf("request %0d: lane %0d returned before lane %0d of the same dword", request.number, early, earlier));
    end
    if (shared_bank >= 0) begin
      fail($sformatf("request %0d: two lanes of bank %0d in one return beat", request.number, shared_bank));
    end
    if (macros_seen == 2'b11) begin
      fail($sformatf("request %0d: lanes of both macros in one return beat", request.number));
    end
    returned = returned | ret_lane_mask;

    if (!ret_last) begin
      if (returned == request.mask) begin
        fail($sformatf("request %0d: every lane returned but ret_last is 0", request.number));
      end
      return;
    end

    if (returned != request.mask) begin
      fail($sformatf("request %0d: ret_last with lanes %h still open", request.number, request.mask & ~returned));
    end
    latency = int'(cycle) - 1 - int'(head.accepted);
    if ((request.flags & MEASURE) != '0) begin
      measured++;
      if (latency > int'(worst_latency)) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("request %0d op %0d: returned after %0d cycles", request.number, request.op, latency));
      end
    end
    checked_returns++;
    returned = '0;
    void'(return_queue.pop_front());
  endtask

  // POSITIVE EDGE: RESET, READY, RETURNS, ACCEPTANCE
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
    end

    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      since_release = 0;
    end else begin
      if (reset_edges >= 2) begin
        reset_seen = 1'b1;
      end
      reset_edges = 0;
      since_release = since_release + 1;
    end

    // rst_n is asserted asynchronously, but ready is a flop that clears at the first reset edge, so it is judged from the second.
    if (reset_edges >= 2 && req_ready) begin
      fail("req_ready high during core reset");
    end
    if (rst_n && reset_seen) begin
      if (since_release < READY_EDGE && req_ready) begin
        fail($sformatf("req_ready high at rising edge %0d after core reset", since_release));
      end
      if (since_release == READY_EDGE && !mbist_mode && !req_ready) begin
        fail($sformatf("req_ready low at rising edge %0d after core reset", since_release));
      end
      if (mbist_mode && req_ready) begin
        fail("req_ready high in memory BIST mode");
      end
      check_return();
    end

    if (req_valid && req_ready) begin
      last_accept_edge = cycle;
      if (current.op == OP_CAS && !second_beat) begin
        second_beat = 1'b1;
        first_beat_edge = cycle;
      end else begin
        if (!second_beat) begin
          first_beat_edge = cycle;
        end
        if ((current.flags & WORKLOAD) != '0) begin
          workload_lanes = workload_lanes + longint'($countones(current.mask));
        end
        if (returns(current)) begin
          return_queue.push_back('{current, first_beat_edge});
        end
        accepted_requests++;
        offer_busy = 1'b0;
        second_beat = 1'b0;
      end
    end

    // progress watchdog
    if (rst_n && !mbist_mode && (offer_busy || return_queue.size() != 0) && !(req_valid && req_ready) && !ret_valid) begin
      stall_cycles = stall_cycles + 1;
    end else begin
      stall_cycles = 0;
    end
    if (stall_cycles > STALL_LIMIT) begin
      fail($sformatf("watchdog: no acceptance or return for %0d cycles", STALL_LIMIT));
    end
  end

  // NEGATIVE EDGE: DRIVE
  task automatic drive_idle();
    req_valid = 1'b0;
    req_op = junk()[3:0];
    req_return = junk()[0];
    req_mask = junk()[15:0];
    req_tag = junk()[7:0];
    req_last = junk()[0];
    for (int k = 0; k < LANES; k++) begin
      req_addr[16 * k +: 16] = junk()[15:0];
      req_data[32 * k +: 32] = junk();
    end
  endtask

  // The second beat of compare-and-swap carries only data, so its other fields keep their junk.
  task automatic drive_beat();
    req_valid = 1'b1;
    if (current.op == OP_CAS && !second_beat) begin
      req_data = current.compare;
      req_last = 1'b0;
    end else begin
      req_data = current.operand;
      req_last = 1'b1;
    end
    if (!second_beat) begin
      req_op = current.op;
      req_return = current.returning;
      req_mask = current.mask;
      req_tag = current.tag;
      req_addr = current.address;
    end
  endtask

  always @(negedge clk) begin
    if (!offer_busy && !hold_idle && offer_queue.size() != 0) begin
      current = offer_queue.pop_front();
      offer_busy = 1'b1;
      second_beat = 1'b0;
      gap_left = int'(current.gap);
    end

    drive_idle();
    if (offer_busy && !hold_idle && gap_left == 0) begin
      drive_beat();
    end else if (offer_busy && !hold_idle) begin
      gap_left = gap_left - 1;
    end
  end

  // SEQUENCER STEPS
  // Sequencer changes fall a quarter period after the rising edge, away from every core edge.
  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_offered();
    while (offer_busy || offer_queue.size() != 0) begin
      tick();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  task automatic wait_quiet();
    wait_offered();
    while (return_queue.size() != 0) begin
      tick();
    end
  endtask

  // Requests in flight are dropped, so their returns are no longer expected.
  // The port is kept idle at the first reset edge, where ready may still show its old value.
  task automatic core_reset_enter();
    rst_n = 1'b0;
    hold_idle = 1'b1;
    dropped_returns = dropped_returns + return_queue.size();
    return_queue.delete();
    returned = '0;
    tick();
    hold_idle = 1'b0;
  endtask

  // BIST MODE WITHOUT A START
  // The core is reset into memory BIST mode, left there for more than one March C- element and reset
  // back out. No start is written, so every macro must keep its rows.
  task automatic visit_bist();
    core_reset_enter();
    mbist_mode = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(BIST_VISIT_CYCLES);
    core_reset_enter();
    mbist_mode = 1'b0;
  endtask

  // WORKLOAD
  int workload_start = 0;

  task automatic queue_workload(input int count, input logic [31:0] seed, input logic [31:0] mix);
    request_t request;
    logic [31:0] state;
    logic [3:0] banks [LANES];
    logic [3:0] swap;
    int j;
    state = seed;
    for (int number = 0; number < count; number++) begin
      for (int k = 0; k < LANES; k++) begin
        banks[k] = 4'(k);
      end
      for (int k = LANES - 1; k > 0; k--) begin
        state = xorshift(state);
        j = int'(state % 32'(k + 1));
        swap = banks[k];
        banks[k] = banks[j];
        banks[j] = swap;
      end

      request = '0;
      request.number = 16'hFFFF;
      request.flags = WORKLOAD;
      request.op = (mix == ALTERNATING && number % 2 == 1) ? OP_ADD : OP_FADD;
      request.mask = 16'hFFFF;
      request.tag = 8'(number);
      // The FP32 add virus flips every operand bit from one request to the next.
      for (int k = 0; k < LANES; k++) begin
        state = xorshift(state);
        request.address[16 * k +: 16] = {state[9:0], banks[k], state[11:10]};
        if (mix == ALTERNATING) begin
          state = xorshift(state);
          request.operand[32 * k +: 32] = {state[31], 8'(118 + int'(state[26:23])), state[22:0]};
        end else begin
          request.operand[32 * k +: 32] = (number % 2 == 0) ? VIRUS_OPERAND : ~VIRUS_OPERAND;
        end
      end
      offer_queue.push_back(request);
    end
  endtask

  task automatic measure_workload(input logic [31:0] mix);
    longint unsigned start_lanes;
    real start_ns;
    real rate;
    int window;
    window = (mix == ALTERNATING) ? ALTERNATING_WINDOW_CYCLES : WINDOW_CYCLES;
    while (accepted_requests == 0 || workload_lanes == 0) begin
      tick();
    end
    workload_start = int'(last_accept_edge);
    while (int'(cycle) < workload_start + WARMUP_CYCLES) begin
      tick();
    end
    start_lanes = workload_lanes;
    start_ns = $realtime;
    while (int'(cycle) < workload_start + WARMUP_CYCLES + window) begin
      tick();
    end
    if (!offer_busy && offer_queue.size() == 0) begin
      fail("the workload ended before its window");
    end
    rate = real'(workload_lanes - start_lanes) / real'(window);
    if (mix == ALTERNATING) begin
      $display("FIGURE alternating_lane_atomics_per_cycle %0.3f", rate);
    end else begin
      $display("FIGURE workload_window_start_ns %0.1f", start_ns);
      $display("FIGURE workload_window_end_ns %0.1f", $realtime);
      $display("FIGURE lane_atomics_per_cycle %0.3f", rate);
    end
    if (rate < THROUGHPUT_TARGET) begin
      fail($sformatf("%0.3f lane-atomics a cycle, below %0.1f", rate, THROUGHPUT_TARGET));
    end
  endtask

  // FILE PLAYBACK
  // One process plays the records up to play_limit, so that its steps are built once.
  int play_limit = 0;
  int next_record = 0;
  int next_expect = 0;
  logic marked = 1'b0;

  initial begin
    request_t request;
    forever begin
      wait (next_record < play_limit);
      request = record(next_record, next_expect);
      if (returns(request)) begin
        next_expect++;
      end

      if ((request.flags & QUIET) != '0) begin
        wait_quiet();
        wait_cycles(QUIET_CYCLES);
      end
      if (request.reset_cycles != '0) begin
        wait_offered();
        if ((request.flags & BIST_VISIT) != '0) begin
          visit_bist();
        end
        core_reset_enter();
        offer_queue.push_back(request);
        wait_cycles(int'(request.reset_cycles) - 1);
        rst_n = 1'b1;
      end else if ((request.flags & WORKLOAD) != '0) begin
        wait_quiet();
        queue_workload(int'(request.operand[31:0]), request.operand[63:32], request.operand[95:64]);
        measure_workload(request.operand[95:64]);
      end else begin
        if ((request.flags & MARK) != '0) begin
          wait_offered();
          marked = 1'b1;
        end
        offer_queue.push_back(request);
      end
      next_record++;
    end
  end

  task automatic play(input int count);
    play_limit = next_record + count;
    if (play_limit > request_count) begin
      play_limit = request_count;
    end
    wait (next_record == play_limit);
  endtask

  task automatic finish_traffic();
    wait_quiet();
    repeat (50) begin
      tick();
    end
    if (next_expect != expect_count) begin
      fail($sformatf("%0d returning requests in the vectors, %0d expected returns", next_expect, expect_count));
    end
    if (checked_returns + dropped_returns != next_expect) begin
      fail($sformatf("%0d returns checked and %0d dropped of %0d", checked_returns, dropped_returns, next_expect));
    end
  endtask

  // APB
  // One process makes every transfer, so that its steps are built once.
  logic apb_core_reset_check = 1'b0;
  string held_start = "";
  real setup_edge_ns = 0.0;
  real transfer_end_ns = 0.0;
  int apb_requested = 0;
  int apb_completed = 0;
  logic apb_write_transfer = 1'b0;
  logic [11:0] apb_address = '0;
  logic [31:0] apb_write_data = '0;
  logic [31:0] apb_read_data = '0;
  logic apb_error = 1'b0;

  initial begin
    int waited;
    forever begin
      wait (apb_completed != apb_requested);
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_write_transfer;
      paddr = apb_address;
      pwdata = apb_write_data;
      @(posedge pclk);
      setup_edge_ns = $realtime;
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_core_reset_check && !rst_n && pready) begin
          fail($sformatf("pready high while the core is in reset, for a start written %s", held_start));
        end
        if (pready) begin
          break;
        end
        waited++;
        if (waited > APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer to %h never completed", apb_address));
        end
      end
      transfer_end_ns = $realtime;
      apb_read_data = prdata;
      apb_error = pslverr;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      paddr = junk()[11:0];
      pwdata = junk();
      apb_completed++;
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    apb_write_transfer = write;
    apb_address = address;
    apb_write_data = data;
    apb_requested++;
    wait (apb_completed == apb_requested);
    read_data = apb_read_data;
    error = apb_error;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("pslverr on a read of %h", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("pslverr on a write of %h", address));
    end
  endtask

  task automatic expect_status(input logic [2:0] want, input string when);
    logic [31:0] data;
    apb_read(STATUS, data);
    if (data[2:0] != want) begin
      fail($sformatf("STATUS %h %s, expected done %0d fail %0d busy %0d", data[2:0], when, want[0], want[1], want[2]));
    end
  endtask

  task automatic expect_result(input logic done, input logic fail_bit, input string when);
    logic [31:0] data;
    apb_read(STATUS, data);
    if (data[1:0] != {fail_bit, done}) begin
      fail($sformatf("STATUS done %0d fail %0d %s, expected done %0d fail %0d", data[0], data[1], when, done, fail_bit));
    end
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic error;
    apb_read(CONFIG, data);
    if (data[3:0] != 4'(TREE_INPUTS)) begin
      fail($sformatf("CONFIG reads %0d tree inputs, the vectors assume %0d", data[3:0], TREE_INPUTS));
    end
    apb_read(CTRL, data);
    if (data[0] != 1'b0) begin
      fail("CTRL.start reads 1");
    end
    apb_transfer(1'b0, 12'h00C, '0, data, error);
    if (!error) begin
      fail("no pslverr on a read of unmapped 0x00C");
    end
    apb_transfer(1'b1, 12'hFFC, 32'h1, data, error);
    if (!error) begin
      fail("no pslverr on a write of unmapped 0xFFC");
    end
  endtask

  // core_alive rises ALIVE_DELAY cycles after the core reset ends and reaches pclk through two flops,
  // so a start write cannot complete before the second pclk edge after the first one that sees it.
  // Called as rst_n is released, a quarter period after a rising edge.
  real alive_bound_ns = 0.0;

  task automatic find_alive_bound();
    repeat (2) begin
      @(posedge clk);
    end
    #(real'(ALIVE_DELAY) * period_ns);
    @(posedge pclk);
    alive_bound_ns = $realtime + 2.0 * pclk_period_ns;
  endtask

  task automatic check_alive_bound(input string when);
    if (transfer_end_ns < alive_bound_ns) begin
      fail($sformatf("a start written %s completed at %0.1f ns, before core_alive could be seen at %0.1f ns",
                     when, transfer_end_ns, alive_bound_ns));
    end
  endtask

  // Polls until done, and returns the time from the call in clk cycles. The setup edges of the
  // last busy read and of the done read are kept as pclk cycles after the start write.
  int busy_edge = 0;
  int done_edge = 0;

  function automatic int pclk_cycles(input real from_ns, input real to_ns);
    return int'((to_ns - from_ns) / pclk_period_ns);
  endfunction

  task automatic poll_done(output logic fail_bit, output real cycles);
    logic [31:0] data;
    logic busy_seen;
    real start_ns;
    real written_ns;
    start_ns = $realtime;
    written_ns = transfer_end_ns;
    busy_seen = 1'b0;
    forever begin
      apb_read(STATUS, data);
      if (data[0]) begin
        done_edge = pclk_cycles(written_ns, setup_edge_ns);
        break;
      end
      if (data[1]) begin
        fail("STATUS shows fail without done");
      end
      if (data[2]) begin
        busy_edge = pclk_cycles(written_ns, setup_edge_ns);
      end
      busy_seen = busy_seen | data[2];
      if ($realtime - start_ns > 8.0 * real'(BIST_CYCLES) * period_ns) begin
        fail("memory BIST never reported done");
      end
    end
    if (data[2]) begin
      fail("STATUS shows done and busy together");
    end
    if (!busy_seen) begin
      fail("STATUS never showed busy during memory BIST");
    end
    fail_bit = data[1];
    cycles = ($realtime - start_ns) / period_ns;
  endtask

  // STATUS AT A GIVEN TIME
  // prdata is loaded at the setup edge, so a read shows done only if done was set at an earlier pclk edge.
  // Requested 1 ps less than half a pclk cycle before time_ns, the read has its setup edge at the first
  // edge after time_ns, also when an edge falls exactly at time_ns.
  task automatic read_status_after(input real time_ns, output logic [2:0] status);
    logic [31:0] data;
    real request_ns;
    request_ns = time_ns - pclk_period_ns / 2.0 + 0.001;
    if ($realtime > request_ns) begin
      fail($sformatf("STATUS read for %0.1f ns requested too late", time_ns));
    end
    #(request_ns - $realtime);
    apb_read(STATUS, data);
    if (setup_edge_ns <= time_ns || setup_edge_ns > time_ns + pclk_period_ns + 0.001) begin
      fail($sformatf("STATUS read for %0.1f ns has its setup edge at %0.1f ns", time_ns, setup_edge_ns));
    end
    status = data[2:0];
  endtask

  // On a miss the polls go on, so that the message says when done came.
  task automatic expect_done_by(input real written_ns, input int bound_clk, input logic [2:0] want,
                                input string when);
    logic [31:0] data;
    logic [2:0] status;
    real bound_ns;
    bound_ns = written_ns + real'(bound_clk) * period_ns + real'(DONE_PCLK) * pclk_period_ns;
    read_status_after(bound_ns, status);
    if (status == want) begin
      return;
    end
    data = 32'(status);
    while (!data[0] && $realtime - written_ns < 8.0 * real'(BIST_CYCLES) * period_ns) begin
      apb_read(STATUS, data);
    end
    fail($sformatf("STATUS %h %s, %0d clk and %0d pclk cycles after the start write, expected %h (%h at %0.1f ns after it)",
                   status, when, bound_clk, DONE_PCLK, want, data[2:0], setup_edge_ns - written_ns));
  endtask

  // Checks the March C- run of the start write that has just completed. Done cannot come before the
  // partitions finish, so STATUS still shows busy alone a pclk cycle before BIST_CYCLES have passed.
  task automatic expect_march_run(input logic fail_bit, input string when);
    logic [2:0] status;
    real written_ns;
    written_ns = transfer_end_ns;
    read_status_after(written_ns + real'(BIST_CYCLES) * period_ns - pclk_period_ns, status);
    if (status != 3'b100) begin
      fail($sformatf("STATUS %h before memory BIST %s could finish, expected busy alone", status, when));
    end
    expect_done_by(written_ns, MARCH_DONE_CLK, {1'b0, fail_bit, 1'b1}, {"after memory BIST ", when});
  endtask

  // A start written with mbist_mode low tests no macro and ends as a failed run, and so does the next.
  task automatic expect_refused_starts();
    repeat (2) begin
      apb_write(CTRL, 32'h1);
      expect_done_by(transfer_end_ns, REFUSED_DONE_CLK, 3'b011, "after a start with mbist_mode low");
    end
  endtask

  // CORE RESET AGAINST A START WRITE
  // rst_n falls offset_ns after pclk edge P0 and stays low past P4. The write is requested after P1, so
  // its setup phase ends at P2 and its access phase is sampled from P3.
  task automatic start_across_core_reset(input real offset_ns);
    held_start = $sformatf("as rst_n fell %0.2f pclk cycles after P0", offset_ns / pclk_period_ns);
    @(posedge pclk);
    fork
      begin
        #(offset_ns);
        rst_n = 1'b0;
      end
      begin
        @(posedge pclk);
        #(pclk_period_ns / 4.0);
        apb_core_reset_check = 1'b1;
        apb_write(CTRL, 32'h1);
        apb_core_reset_check = 1'b0;
      end
      begin
        repeat (4) begin
          @(posedge pclk);
        end
        tick();
        rst_n = 1'b1;
        find_alive_bound();
      end
    join
    check_alive_bound(held_start);
  endtask

  // The write is requested as a one-cycle core reset begins, so it completes after the reset has ended.
  task automatic start_after_short_core_reset();
    rst_n = 1'b0;
    fork
      apb_write(CTRL, 32'h1);
      begin
        tick();
        rst_n = 1'b1;
        find_alive_bound();
      end
    join
    check_alive_bound("as a one-cycle core reset began");
  endtask

  // CORE RESET AGAINST THE RECORDING OF DONE
  // Starts a March C- run and asserts rst_n a quarter pclk cycle before the given edge after the
  // start write. The read set up at that edge still shows STATUS as it was before the reset, so
  // a busy read means that the reset came before done was recorded.
  task automatic reset_before_edge(input int reset_edge, output logic [2:0] status_before);
    logic [31:0] data;
    real written_ns;
    string when;
    apb_write(CTRL, 32'h1);
    written_ns = transfer_end_ns;
    fork
      read_status_after(written_ns + real'(reset_edge - 1) * pclk_period_ns, status_before);
      begin
        #(written_ns + (real'(reset_edge) - 0.25) * pclk_period_ns - $realtime);
        rst_n = 1'b0;
        wait_cycles(4);
        rst_n = 1'b1;
      end
    join
    apb_read(STATUS, data);

    when = $sformatf("after rst_n was asserted a quarter pclk cycle before pclk edge %0d after a start write", reset_edge);
    if (status_before == 3'b100 && data[2:0] != 3'b000) begin
      fail($sformatf("STATUS %h %s, where STATUS still read busy, expected the run aborted (0)", data[2:0], when));
    end
    if (status_before != 3'b100 && (!status_before[0] || status_before[2])) begin
      fail($sformatf("STATUS %h at pclk edge %0d after a start write, expected busy alone or done", status_before, reset_edge));
    end
    if (status_before != 3'b100 && data[2:0] != status_before) begin
      fail($sformatf("STATUS %h %s, where STATUS already read %h, expected the result kept", data[2:0], when, status_before));
    end
  endtask

  // The reset moves one pclk edge later each run, from the edge after the polled run's last busy
  // read, until the read before it shows done. The last two runs then have their resets in the
  // cycles just before and just after the edge that records done. The polled run is a guide only,
  // because it shares the clk phase of these runs at a pclk period of exactly eight clk cycles.
  task automatic reset_across_done();
    logic [2:0] status_before;
    int reset_edge;
    reset_edge = busy_edge + 1;
    reset_before_edge(reset_edge, status_before);

    // done recorded at busy_edge itself
    if (status_before != 3'b100) begin
      reset_before_edge(busy_edge, status_before);
      if (status_before != 3'b100) begin
        fail($sformatf("STATUS %h at pclk edge %0d after a start write, where the polled run read busy",
                       status_before, busy_edge));
      end
      return;
    end

    while (status_before == 3'b100) begin
      if (reset_edge >= done_edge) begin
        fail($sformatf("STATUS busy at pclk edge %0d after a start write, where the polled run read done", reset_edge));
      end
      reset_edge++;
      reset_before_edge(reset_edge, status_before);
    end
  endtask

  // RESTART AS THE CONTROLLERS FINISH
  // After presetn a start restarts the controllers, whether or not they have finished. Each restart
  // completes 320 pclk cycles after the start of the run that it cuts, which puts it within a few clk
  // cycles of the controllers finishing. One pclk phase before it is lengthened by 0, 2, 4 or 6 clk
  // periods, so that a restart lands in the few cycles between a controller finishing and its done.
  task automatic restart_across_finish();
    real written_ns;
    for (int step = 0; step < 8; step += 2) begin
      apb_write(CTRL, 32'h1);
      written_ns = transfer_end_ns;
      repeat (10) begin
        @(negedge pclk);
      end
      presetn = 1'b0;
      repeat (3) begin
        @(negedge pclk);
      end
      presetn = 1'b1;

      @(posedge pclk);
      pclk_stretch_ns = real'(step) * period_ns;
      #(written_ns + 317.0 * pclk_period_ns + real'(step) * period_ns + 0.1 - $realtime);
      apb_write(CTRL, 32'h1);
      if (transfer_end_ns - written_ns > 320.0 * pclk_period_ns + real'(step) * period_ns + 0.01) begin
        fail($sformatf("a restart after APB reset completed %0.1f ns after the start it cut", transfer_end_ns - written_ns));
      end
      expect_march_run(1'b0, $sformatf("restarted as the last run finished, pclk stretched by %0d clk cycles", step));
    end
  endtask

  // TESTS
  // Scan mode is entered and left once under reset, so that the clock muxes and gate test inputs switch.
  task automatic scan_pulse();
    repeat (2) begin
      @(negedge scan_clk);
    end
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (3) begin
      @(negedge scan_clk);
      scan_in = junk()[15:0];
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge scan_clk);
    scan_mode = 1'b0;
  endtask

  task automatic start_resets(input logic bist, input logic scan);
    rst_n = 1'b0;
    presetn = 1'b0;
    mbist_mode = bist;
    if (scan) begin
      scan_pulse();
    end
    fork
      begin
        repeat (8) begin
          tick();
        end
        rst_n = 1'b1;
      end
      begin
        repeat (4) begin
          @(negedge pclk);
        end
        presetn = 1'b1;
      end
    join
  endtask

  // The first request is offered from the second reset edge, so it also tests acceptance right after reset.
  task automatic start_traffic(input logic scan);
    fork
      start_resets(1'b0, scan);
      begin
        tick();
        tick();
        play(1);
      end
    join
  endtask

  task automatic run_traffic(input logic scan);
    start_traffic(scan);
    play(request_count);
    finish_traffic();
  endtask

  task automatic run_apb_reset();
    start_traffic(1'b0);
    fork
      begin
        play(request_count);
        finish_traffic();
      end
      begin
        check_registers();
        expect_status(3'b000, "after reset");
        wait (marked);

        // transfer left open across the APB reset
        @(negedge pclk);
        presetn = 1'b0;
        psel = 1'b1;
        paddr = STATUS;
        pwrite = 1'b0;
        @(posedge pclk);
        @(negedge pclk);
        penable = 1'b1;
        repeat (4) begin
          @(posedge pclk);
          if (pready) begin
            fail("pready high during APB reset");
          end
        end
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        presetn = 1'b1;
        @(posedge pclk);
        if (offer_queue.size() == 0 && !offer_busy) begin
          fail("core traffic ended before the APB reset was over");
        end

        // setup phase in the first pclk cycle after the reset
        expect_status(3'b000, "right after APB reset");
        check_registers();

        // starts in functional mode while atomics are in flight
        expect_refused_starts();
        if (offer_queue.size() == 0 && !offer_busy) begin
          fail("core traffic ended before the starts with mbist_mode low were over");
        end
      end
    join
  endtask

  task automatic run_mbist();
    real offsets [4] = '{0.25, 1.5, 2.25, 2.75};   // in pclk cycles after P0

    // The first request waits at the port through the whole mode.
    start_resets(1'b1, 1'b0);
    play(1);
    check_registers();
    expect_status(3'b000, "before memory BIST");

    apb_write(CTRL, 32'h1);
    expect_march_run(1'b0, "on fault-free macros");
    apb_write(CTRL, 32'h1);
    expect_march_run(1'b0, "started right after the first");

    // start writes that meet the assertion of a core reset
    foreach (offsets[i]) begin
      wait_cycles(100);
      start_across_core_reset(offsets[i] * pclk_period_ns);
      expect_march_run(1'b0, $sformatf("started as rst_n fell %0.2f pclk cycles after P0", offsets[i]));
    end

    // a core reset inside the mode keeps the result
    wait_cycles(4);
    core_reset_enter();
    expect_status(3'b001, "during a core reset");
    tick();
    rst_n = 1'b1;

    // A start written in the first cycle after the reset waits for core_alive. The core reset
    // that leaves the mode aborts its run.
    fork
      find_alive_bound();
      apb_write(CTRL, 32'h1);
    join
    check_alive_bound("right after a core reset");
    wait_cycles(BIST_CYCLES / 3);
    expect_status(3'b100, "while memory BIST runs");
    rst_n = 1'b0;
    hold_idle = 1'b1;
    tick();
    mbist_mode = 1'b0;
    tick();
    hold_idle = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;

    play(request_count);
    finish_traffic();
    wait_cycles(BIST_CYCLES);
    expect_status(3'b000, "after the aborted memory BIST");
  endtask

  task automatic run_mbist_fault();
    logic fail_bit;
    real cycles;
    real start_ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    mbist_mode = 1'b1;
    repeat (4) begin
      @(negedge pclk);
    end
    presetn = 1'b1;
    repeat (2) begin
      @(negedge pclk);
    end

    // start written while the core is still in reset
    fork
      begin
        held_start = "during a core reset";
        apb_core_reset_check = 1'b1;
        apb_write(CTRL, 32'h1);
        apb_core_reset_check = 1'b0;
      end
      begin
        repeat (20) begin
          @(posedge pclk);
        end
        tick();
        rst_n = 1'b1;
        find_alive_bound();
      end
    join
    check_alive_bound("during a core reset");
    poll_done(fail_bit, cycles);
    if (!fail_bit) begin
      fail("memory BIST missed the injected fault");
    end
    expect_status(3'b011, "after the failing run");

    // start written across a one-cycle core reset
    wait_cycles(100);
    start_after_short_core_reset();
    expect_march_run(1'b0, "started as a one-cycle core reset began");

    // a start during a run is held until that run has finished
    apb_write(CTRL, 32'h1);
    start_ns = $realtime;
    repeat (10) begin
      @(negedge pclk);
    end
    apb_write(CTRL, 32'h1);
    if ($realtime - start_ns < real'(BIST_CYCLES / 2) * period_ns) begin
      fail("a start was accepted while memory BIST was running");
    end
    expect_result(1'b0, 1'b0, "after a start held behind a run");

    // presetn clears the result, and a run started before it is not recorded
    repeat (10) begin
      @(negedge pclk);
    end
    presetn = 1'b0;
    repeat (3) begin
      @(negedge pclk);
    end
    presetn = 1'b1;
    expect_result(1'b0, 1'b0, "right after APB reset");
    wait_cycles(BIST_CYCLES + 200);
    expect_status(3'b000, "after a run that APB reset cut off from STATUS");

    // core reset just before and just after done is recorded
    reset_across_done();

    // restarts after APB reset as the controllers finish
    restart_across_finish();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test plusarg");
    end
    if (test != "mbist_fault") begin
      load_vectors();
    end
    case (test)
      "workload",
      "latency",
      "same_word",
      "halves",
      "stride",
      "rounding",
      "mixed",
      "random",
      "core_reset": run_traffic(test == "core_reset");
      "apb_reset": run_apb_reset();
      "mbist": run_mbist();
      "mbist_fault": run_mbist_fault();
      default: fail("unknown test");
    endcase
    if (test == "latency") begin
      if (measured == 0) begin
        fail("no latency measured");
      end
      $display("FIGURE return_latency_cycles %0d", worst_latency);
    end
    $display("test %s: %0d requests accepted, %0d returns checked, %0d dropped by reset",
             test, accepted_requests, checked_returns, dropped_returns);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
