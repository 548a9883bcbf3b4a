// Request buffer, grouping and serializer checked pass by pass against the pass rules.

module front_end_tb;
  import atu_pkg::*;

  parameter int GROUP_LANES = atu_pkg::TREE_INPUTS;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = !clk;

  // REQUEST LINK
  logic                               req_valid = 1'b0;
  logic                               req_ready;
  logic [3:0]                         req_op = '0;
  logic                               req_return = 1'b0;
  logic [LANES-1:0]                   req_mask = '0;
  logic [16*LANES-1:0]                req_addr = '0;
  logic [32*LANES-1:0]                req_data = '0;
  logic [TAG_BITS-1:0]                req_tag = '0;
  logic                               req_last = 1'b0;

  // FRONT END
  logic                               head_valid;
  logic                               head_pop;
  logic [3:0]                         head_op;
  logic                               head_return;
  logic [LANES-1:0]                   head_mask;
  logic [LANES-1:0][INDEX_BITS+3:0]   head_dword;
  logic [LANES-1:0][LANES-1:0]        head_same_dword;
  logic [LANES-1:0][31:0]             head_data;
  logic [TAG_BITS-1:0]                head_tag;
  logic                               head_last;
  logic                               pass_last;
  logic                               load;
  logic [LANES-1:0]                   load_mask;
  logic [LANES-1:0]                   load_macro;
  logic                               group_valid;
  logic [3:0]                         group_op;
  logic                               group_return;
  logic [TAG_BITS-1:0]                group_tag;
  logic [LANES-1:0][INDEX_BITS-1:0]   group_index;
  logic [LANES-1:0][3:0]              group_bank;
  logic [LANES-1:0][LANES-1:0]        group_same_bank;
  logic [LANES-1:0][LANES-1:0]        group_member;
  logic [LANES-1:0][LANES-1:0]        group_clash;
  logic [LANES-1:0][31:0]             group_operand;
  logic [LANES-1:0][31:0]             group_compare;
  logic                               issue_valid;
  logic                               issue_phase;
  logic [3:0]                         issue_op;
  logic                               issue_return;
  logic [LANES-1:0][INDEX_BITS-1:0]   issue_index;
  logic [LANES-1:0][31:0]             issue_operand;
  logic [LANES-1:0][31:0]             issue_compare;
  logic [PARTITIONS-1:0][2*LANES-1:0] issue_select;
  logic [TAG_BITS-1:0]                issue_tag;
  logic                               issue_last;

  atu_request_buffer u_request_buffer (.*);

  atu_group #(.GROUP_LANES(GROUP_LANES)) u_group (.*);

  atu_serializer u_serializer (.*);

  // STIMULUS RECORDS
  typedef struct {
    logic [3:0]              op;
    logic                    return_bit;
    logic [LANES-1:0]        mask;
    logic [16*LANES-1:0]     addr;
    logic [32*LANES-1:0]     data;
    logic [TAG_BITS-1:0]     tag;
    logic                    last;
  } beat_t;

  typedef struct {
    logic [3:0]                  op;
    logic                        returning;
    logic [LANES-1:0]            mask;
    logic [LANES-1:0][13:0]      dword;
    logic [LANES-1:0][31:0]      operand;
    logic [LANES-1:0][31:0]      compare;
    logic                        cas;
    logic [TAG_BITS-1:0]         tag;
    int                          first_edge;         // acceptance of the first beat
    int                          accept_edge;        // E0
    int                          load_edge;
    int                          first_pass_edge;
    int                          last_pass_edge;
  } request_t;

  beat_t    beats [$];
  beat_t    first_beat;
  int       first_beat_edge;
  request_t accepted [$];
  request_t current;
  logic     current_valid;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] issued;

  int edge_count;
  int errors;
  int held_back;
  int empty_returns;
  int dropped;
  int swaps;
  int passes;
  int requests_done;
  int inject;
  int offer_percent;
  int head_leave_edge;
  int last_pass_edge;
  int buffered;
  logic load_seen;
  logic reset_seen;
  logic phase_seen;
  logic phase_known;

  // Throughput window
  int window_start_count;
  int window_start_edge;
  int window_end_count;
  int window_end_edge;

  // CHECKING TASKS
  function automatic int maximum(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int bank_of(input logic [13:0] dword);
    return int'(dword[3:0]);
  endfunction

  function automatic logic macro_of(input logic [13:0] dword);
    return dword[4];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= 10) begin
      $display("FAIL front_end_tb N=%0d: %0d errors", GROUP_LANES, errors);
      $fatal(1, "too many errors");
    end
  endtask

  // GROUP OF A LANE
  // Lanes of one dword in lane order, cut into groups of GROUP_LANES.
  function automatic int group_of(input request_t request, input int lane);
    int rank;
    rank = 0;
    for (int j = 0; j < lane; j++) begin
      if (request.mask[j] && request.dword[j] == request.dword[lane]) begin
        rank++;
      end
    end
    return rank / GROUP_LANES;
  endfunction

  function automatic logic [LANES-1:0] group_lanes(input request_t request, input int lane);
    logic [LANES-1:0] lanes;
    lanes = '0;
    for (int j = 0; j < LANES; j++) begin
      if (request.mask[j] && request.dword[j] == request.dword[lane]
          && group_of(request, j) == group_of(request, lane)) begin
        lanes[j] = 1'b1;
      end
    end
    return lanes;
  endfunction

  function automatic int ones(input logic [LANES-1:0] lanes);
    int count;
    count = 0;
    for (int k = 0; k < LANES; k++) begin
      count += int'(lanes[k]);
    end
    return count;
  endfunction

  function automatic int lowest_lane(input logic [LANES-1:0] lanes);
    for (int k = 0; k < LANES; k++) begin
      if (lanes[k]) begin
        return k;
      end
    end
    return LANES;
  endfunction

  // EXPECTED PASS
  // Written from the pass rules in the interface note, independently of the RTL.
  function automatic logic [PARTITIONS-1:0][2*LANES-1:0] expected_pass(
      input request_t request, input logic [LANES-1:0] pending_lanes, input logic phase);
    logic [BANKS-1:0][LANES-1:0] bank_lanes;
    logic [PARTITIONS-1:0][2*LANES-1:0] pass;
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] candidates;
      int first;
      candidates = '0;
      for (int k = 0; k < LANES; k++) begin
        if (pending_lanes[k] && bank_of(request.dword[k]) == b && macro_of(request.dword[k]) == phase) begin
          candidates[k] = 1'b1;
        end
      end
      bank_lanes[b] = '0;
      first = lowest_lane(candidates);
      if (first < LANES) begin
        if (request.returning) begin
          bank_lanes[b][first] = 1'b1;
        end else begin
          bank_lanes[b] = group_lanes(request, first) & pending_lanes;
        end
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [LANES-1:0] even;
      logic [LANES-1:0] odd;
      even = bank_lanes[2*p];
      odd = bank_lanes[2*p+1];
      if (!request.returning && ones(even) + ones(odd) > GROUP_LANES) begin
        held_back++;
        if (lowest_lane(even) < lowest_lane(odd)) begin
          odd = '0;
        end else begin
          even = '0;
        end
      end
      pass[p] = {odd, even};
    end
    return pass;
  endfunction

  // RULE CHECKS ON ONE OBSERVED PASS
  task automatic check_rules(input logic [PARTITIONS-1:0][2*LANES-1:0] pass);
    logic [LANES-1:0] lanes;
    lanes = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      int partition_lanes;
      partition_lanes = 0;
      for (int h = 0; h < 2; h++) begin
        int bank;
        int dword;
        logic [LANES-1:0] bank_lanes;
        logic [LANES-1:0] candidates;
        bank = 2*p + h;
        dword = -1;
        bank_lanes = pass[p][LANES*h +: LANES];
        candidates = '0;
        for (int k = 0; k < LANES; k++) begin
          if (pending[k] && bank_of(current.dword[k]) == bank && macro_of(current.dword[k]) == issue_phase) begin
            candidates[k] = 1'b1;
          end
        end
        for (int k = 0; k < LANES; k++) begin
          if (bank_lanes[k]) begin
            if (lanes[k]) fail($sformatf("lane %0d selected twice in one pass", k));
            lanes[k] = 1'b1;
            if (!pending[k]) fail($sformatf("lane %0d selected but not pending", k));
            if (bank_of(current.dword[k]) != bank) fail($sformatf("lane %0d in bank select %0d", k, bank));
            if (macro_of(current.dword[k]) != issue_phase) fail($sformatf("lane %0d not in macro %0d", k, issue_phase));
            if (dword >= 0 && dword != int'(current.dword[k])) fail($sformatf("bank %0d gets two dwords", bank));
            dword = int'(current.dword[k]);
            for (int j = 0; j < k; j++) begin
              if (current.mask[j] && current.dword[j] == current.dword[k] && !issued[j] && !bank_lanes[j]) begin
                fail($sformatf("lane %0d issued before lane %0d of its dword", k, j));
              end
            end
          end
        end
        if (bank_lanes != '0) begin
          if (current.returning) begin
            if (ones(bank_lanes) != 1) fail($sformatf("returning pass gives bank %0d %0d lanes", bank, ones(bank_lanes)));
            if (lowest_lane(bank_lanes) != lowest_lane(candidates)) fail($sformatf("bank %0d lane is not its lowest", bank));
          end else begin
            if (bank_lanes != group_lanes(current, lowest_lane(bank_lanes))) begin
              fail($sformatf("bank %0d lanes %h are not one whole group", bank, bank_lanes));
            end
          end
        end
        partition_lanes += ones(bank_lanes);
      end
      if (!current.returning && partition_lanes > GROUP_LANES) begin
        fail($sformatf("partition %0d gets %0d lanes", p, partition_lanes));
      end
    end
  endtask

  // ISSUE FIELDS OF THE SELECTED LANES
  task automatic check_fields(input logic [LANES-1:0] lanes);
    if (issue_op != current.op) fail("issue_op");
    if (issue_return != current.returning) fail("issue_return");
    if (issue_tag != current.tag) fail("issue_tag");
    for (int k = 0; k < LANES; k++) begin
      if (lanes[k]) begin
        if (issue_index[k] != current.dword[k][13:4]) fail($sformatf("issue_index lane %0d", k));
        if (issue_operand[k] != current.operand[k]) fail($sformatf("issue_operand lane %0d", k));
        if (current.cas && issue_compare[k] != current.compare[k]) fail($sformatf("issue_compare lane %0d", k));
      end
    end
  endtask

  // PASS AT EDGE I
  task automatic check_pass(input int issue_edge);
    logic [PARTITIONS-1:0][2*LANES-1:0] observed;
    logic [PARTITIONS-1:0][2*LANES-1:0] expected;
    logic [LANES-1:0] lanes;
    logic empty_return;

    if (phase_known && issue_phase == phase_seen) fail("issue_phase did not toggle");
    phase_seen = issue_phase;
    phase_known = 1'b1;

    if (!current_valid || current.load_edge >= issue_edge) begin
      if (issue_valid) fail("pass without a request in the group register");
      return;
    end

    observed = issue_select;
    if (issue_valid) begin
      passes++;
      if (passes == inject) begin
        observed[0][0] = !observed[0][0];
        $display("injecting a wrong select bit into pass %0d", passes);
      end
    end

    expected = expected_pass(current, pending, issue_phase);
    empty_return = current.returning && current.mask == '0;
    lanes = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      lanes = lanes | expected[p][LANES-1:0] | expected[p][2*LANES-1:LANES];
    end

    if (lanes == '0 && !empty_return) begin
      if (issue_valid) fail("pass issued with no candidate lane in this macro");
      return;
    end

    if (!issue_valid) begin
      fail($sformatf("no pass though lanes %h can go in macro %0d", lanes, issue_phase));
      return;
    end

    check_rules(observed);
    if (observed != expected) begin
      fail($sformatf("pass select %h, expected %h", observed, expected));
    end
    check_fields(lanes);

    issued = issued | lanes;
    pending = pending & ~lanes;
    if (current.first_pass_edge < 0) begin
      current.first_pass_edge = issue_edge;
    end

    if (issue_last != (pending == '0)) fail("issue_last");
    if (pending == '0) begin
      if (issued != current.mask) fail("not every lane issued exactly once");
      current.last_pass_edge = issue_edge;
      last_pass_edge = issue_edge;
      requests_done++;
      check_directed(current);
      current_valid = 1'b0;
    end
  endtask

  // DIRECTED LATENCY
  // Tags 8'hE0 and above mark isolated requests with lanes in both macros.
  task automatic check_directed(input request_t request);
    if (request.tag >= 8'hE0) begin
      $display("directed tag %h: accepted E0=%0d, passes at E%0d and E%0d",
               request.tag, request.accept_edge, request.first_pass_edge - request.accept_edge,
               request.last_pass_edge - request.accept_edge);
      if (request.first_pass_edge - request.accept_edge != 2 || request.last_pass_edge - request.accept_edge != 3) begin
        fail("isolated request does not issue at E2 and E3");
      end
    end
  endtask

  // GROUP LOAD AT EDGE L
  // A request leaves the buffer head in order, and loads when the serializer is idle
  // or issues its last pass at the same edge.
  task automatic check_load(input int load_edge, input logic loaded);
    int predicted;
    predicted = -1;

    while (accepted.size() > 0 && !accepted[0].returning && accepted[0].mask == '0) begin
      dropped++;
      head_leave_edge = maximum(accepted[0].accept_edge + 1, head_leave_edge + 1);
      void'(accepted.pop_front());
    end

    if (accepted.size() > 0 && !current_valid) begin
      if (accepted[0].cas) begin
        predicted = maximum(accepted[0].first_edge + 1, head_leave_edge + 1) + 1;
        predicted = maximum(predicted, accepted[0].accept_edge + 1);
      end else begin
        predicted = maximum(accepted[0].accept_edge + 1, head_leave_edge + 1);
      end
      predicted = maximum(predicted, last_pass_edge);
    end

    if (loaded) begin
      if (predicted != load_edge) begin
        fail($sformatf("group load at %0d, expected at %0d", load_edge, predicted));
      end
      if (accepted.size() == 0) begin
        $display("FAIL front_end_tb: load with no request");
        $fatal(1, "load with no request");
      end
      current = accepted.pop_front();
      current.load_edge = load_edge;
      current_valid = 1'b1;
      pending = current.mask;
      empty_returns += int'(current.mask == '0);
      swaps += int'(current.cas);
      issued = '0;
      head_leave_edge = load_edge;
      if (window_start_count == requests_done && window_start_edge < 0) window_start_edge = load_edge;
      if (window_end_count == requests_done && window_end_edge < 0) window_end_edge = load_edge;
    end else if (predicted >= 0 && predicted <= load_edge) begin
      fail($sformatf("request tag %h did not load at %0d", accepted[0].tag, predicted));
    end
  endtask

  // REQUEST GENERATION
  function automatic logic [15:0] address(input logic [13:0] dword);
    return {dword, 2'($urandom_range(0, 3))};
  endfunction

  // Modes: 0 spread, 1 few dwords with halves, macros and banks shared, 2 small window,
  // 3 two dwords in the two banks of one partition
  task automatic make_request(input int mode, input logic [3:0] op, input logic return_bit,
                              input logic [LANES-1:0] mask, input logic [TAG_BITS-1:0] tag);
    beat_t beat;
    logic [13:0] pool [4];
    int banks [$];
    int bias;
    logic [13:0] dword;

    for (int k = 0; k < LANES; k++) begin
      banks.push_back(k);
    end
    banks.shuffle();

    bias = $urandom_range(1, 7);
    pool[0] = 14'($urandom);
    pool[1] = pool[0] ^ 14'h0020;
    pool[2] = pool[0] ^ 14'h0010;
    pool[3] = (pool[0] & 14'h000F) | (14'($urandom) & 14'h3FF0);
    if ($urandom_range(0, 1) == 1) begin
      pool[2] = pool[0] + 14'd1;
    end

    beat.op = op;
    beat.return_bit = return_bit;
    beat.mask = mask;
    beat.tag = tag;
    for (int k = 0; k < LANES; k++) begin
      case (mode)
        0: dword = {10'($urandom), 4'(banks[k])};
        1: dword = pool[$urandom_range(0, 3)];
        3: dword = ($urandom_range(0, 7) < bias) ? pool[0] : (pool[0] ^ 14'h0001);
        default: dword = 14'($urandom_range(0, 63));
      endcase
      beat.addr[16*k +: 16] = address(dword);
      beat.data[32*k +: 32] = $urandom;
    end

    if (op == OP_CAS) begin
      beat.last = 1'b0;
      beats.push_back(beat);
      // The second beat carries only the swap values; its other fields must be ignored.
      for (int k = 0; k < LANES; k++) begin
        beat.data[32*k +: 32] = $urandom;
        beat.addr[16*k +: 16] = 16'($urandom);
      end
      beat.mask = 16'($urandom);
      beat.tag = 8'($urandom);
      beat.op = 4'($urandom);
      beat.return_bit = 1'($urandom);
    end
    beat.last = 1'b1;
    beats.push_back(beat);
  endtask

  function automatic logic [LANES-1:0] random_mask();
    case ($urandom_range(0, 9))
      0: return '0;
      1: return 16'(1 << $urandom_range(0, 15));
      2, 3, 4: return '1;
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic make_random(input int mode, input logic [TAG_BITS-1:0] tag);
    logic [3:0] op;
    op = 4'($urandom_range(0, 15));
    make_request(mode, op, 1'($urandom), random_mask(), tag);
  endtask

  // Tags below 8'hE0 only, so that directed checks see their own requests.
  function automatic logic [TAG_BITS-1:0] next_tag(input int count);
    return 8'(count % 8'hE0);
  endfunction

  // DRIVER AND CHECKER
  // Everything below runs at the rising edge and sees the values held just before it.
  always @(posedge clk) begin
    int issue_edge;

    edge_count++;
    issue_edge = edge_count - 1;

    // Reset
    if (!rst_n) begin
      if (req_ready) fail("req_ready during reset");
      reset_seen = 1'b1;
      current_valid = 1'b0;
      accepted.delete();
      head_leave_edge = -10;
      last_pass_edge = -10;
      load_seen = 1'b0;
      phase_known = 1'b0;
      buffered = 0;
      req_valid <= 1'b0;
    end else begin
      if (reset_seen && req_ready) fail("req_ready in the first cycle after reset");
      if (mbist_mode && req_ready) fail("req_ready while mbist_mode is 1");
      if (req_ready != (buffered < 2 && !reset_seen && !mbist_mode)) fail("req_ready is not the buffer's registered space");
      reset_seen = 1'b0;

      check_pass(issue_edge);
      check_load(issue_edge, load_seen);
      load_seen = load;

      // Buffer occupancy
      if (req_valid && req_ready) buffered++;
      if (head_pop) buffered--;

      // Acceptance
      if (req_valid && req_ready) begin
        beat_t beat;
        beat = beats.pop_front();
        if (!beat.last) begin
          first_beat = beat;
          first_beat_edge = edge_count;
        end else begin
          request_t request;
          logic [3:0] op;
          op = beat.op;
          request.cas = 1'b0;
          request.first_edge = edge_count;
          if (first_beat_edge >= 0) begin
            op = first_beat.op;
            request.cas = 1'b1;
            request.first_edge = first_beat_edge;
          end
          request.op = op;
          request.returning = (request.cas ? first_beat.return_bit : beat.return_bit) || op == OP_XCHG || op == OP_CAS;
          request.mask = request.cas ? first_beat.mask : beat.mask;
          request.tag = request.cas ? first_beat.tag : beat.tag;
          for (int k = 0; k < LANES; k++) begin
            request.dword[k] = request.cas ? first_beat.addr[16*k+2 +: 14] : beat.addr[16*k+2 +: 14];
            request.operand[k] = beat.data[32*k +: 32];
            request.compare[k] = first_beat.data[32*k +: 32];
          end
          request.accept_edge = edge_count;
          request.load_edge = -1;
          request.first_pass_edge = -1;
          request.last_pass_edge = -1;
          accepted.push_back(request);
          first_beat_edge = -1;
        end
      end

      // Next offer; an offered beat stays until it is taken
      if (!(req_valid && !req_ready)) begin
        if (beats.size() > 0 && $urandom_range(1, 100) <= offer_percent) begin
          req_valid <= 1'b1;
          req_op <= beats[0].op;
          req_return <= beats[0].return_bit;
          req_mask <= beats[0].mask;
          req_addr <= beats[0].addr;
          req_data <= beats[0].data;
          req_tag <= beats[0].tag;
          req_last <= beats[0].last;
        end else begin
          req_valid <= 1'b0;
          req_op <= 4'($urandom);
          req_addr <= {16{16'($urandom)}};
        end
      end
    end
  end

  // SEQUENCE
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while (beats.size() > 0 || req_valid || accepted.size() > 0 || current_valid) begin
      @(posedge clk);
    end
    wait_edges(4);
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    beats.delete();
    first_beat_edge = -1;
    wait_edges(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic directed(input logic [3:0] op, input logic [TAG_BITS-1:0] tag);
    beat_t beat;
    make_request(0, op, 1'b1, '1, tag);
    // Spread lanes with both macros present
    for (int i = 0; i < beats.size(); i++) begin
      beat = beats[i];
      if (beat.last == 1'b0 || op != OP_CAS) begin
        beat.addr[4+2] = 1'b0;
        beat.addr[16+4+2] = 1'b1;
        beats[i] = beat;
      end
    end
    offer_percent = 100;
    wait_idle();
  endtask

  int count;
  int spread_requests;
  real cycles_per_request;

  initial begin
    if (!$value$plusargs("inject=%d", inject)) inject = 0;
    if (!$value$plusargs("requests=%d", count)) count = 3000;
    edge_count = 0;
    errors = 0;
    held_back = 0;
    empty_returns = 0;
    dropped = 0;
    swaps = 0;
    passes = 0;
    requests_done = 0;
    first_beat_edge = -1;
    window_start_count = -1;
    window_end_count = -1;
    window_start_edge = -1;
    window_end_edge = -1;
    current_valid = 1'b0;
    offer_percent = 100;

    apply_reset(3);
    wait_edges(2);

    // Isolated returning requests, one beat and compare-and-swap
    directed(OP_ADD, 8'hE0);
    directed(OP_XCHG, 8'hE1);
    directed(OP_CAS, 8'hE2);

    // Random traffic with collisions
    for (int i = 0; i < count; i++) begin
      make_random($urandom_range(0, 3), next_tag(i));
    end
    offer_percent = 70;
    wait_idle();
    offer_percent = 100;

    // Reset in mid-traffic, then traffic again from the first cycle after it
    for (int i = 0; i < count / 4; i++) begin
      make_random($urandom_range(0, 3), next_tag(i));
    end
    wait_edges(300);
    apply_reset(2);
    for (int i = 0; i < count / 4; i++) begin
      make_random($urandom_range(0, 3), next_tag(i));
    end
    wait_idle();

    // Memory BIST mode holds req_ready low
    @(negedge clk);
    rst_n = 1'b0;
    mbist_mode = 1'b1;
    wait_edges(2);
    @(negedge clk);
    rst_n = 1'b1;
    make_random(0, 8'h01);
    wait_edges(20);
    if (accepted.size() != 0 || current_valid) fail("request accepted in memory BIST mode");
    @(negedge clk);
    rst_n = 1'b0;
    beats.delete();
    mbist_mode = 1'b0;
    wait_edges(2);
    @(negedge clk);
    rst_n = 1'b1;
    wait_edges(2);

    // Throughput over spread one-beat requests
    spread_requests = 400;
    window_start_count = requests_done + 50;
    window_end_count = requests_done + spread_requests - 50;
    for (int i = 0; i < spread_requests; i++) begin
      logic [3:0] op;
      op = 4'($urandom_range(0, 11));
      make_request(0, op, 1'($urandom), '1, next_tag(i));
    end
    wait_idle();
    cycles_per_request = real'(window_end_edge - window_start_edge) / real'(window_end_count - window_start_count);
    $display("spread one-beat requests: %0.3f issue cycles per request, %0.2f lane-atomics per cycle",
             cycles_per_request, 16.0 / cycles_per_request);
    if (cycles_per_request > 2.0) fail("spread requests take more than 2 cycles each");

    // Throughput over spread compare-and-swap requests
    window_start_count = requests_done + 20;
    window_end_count = requests_done + 180;
    window_start_edge = -1;
    window_end_edge = -1;
    for (int i = 0; i < 200; i++) begin
      make_request(0, OP_CAS, 1'b1, '1, next_tag(i));
    end
    wait_idle();
    cycles_per_request = real'(window_end_edge - window_start_edge) / real'(window_end_count - window_start_count);
    $display("spread compare-and-swap requests: %0.3f issue cycles per request", cycles_per_request);
    if (cycles_per_request > 2.0) fail("spread compare-and-swap takes more than 2 cycles each");

    $display("requests %0d, passes %0d, edges %0d", requests_done, passes, edge_count);
    $display("cases: %0d held back by partition fit, %0d empty returning, %0d dropped, %0d compare-and-swap",
             held_back, empty_returns, dropped, swaps);
    if (held_back == 0 || empty_returns == 0 || dropped == 0 || swaps == 0) fail("a case was never exercised");
    if (errors == 0) begin
      $display("PASS front_end_tb N=%0d", GROUP_LANES);
      $finish;
    end else begin
      $display("FAIL front_end_tb N=%0d: %0d errors", GROUP_LANES, errors);
      $fatal(1, "errors");
    end
  end

  // Watchdog
  initial begin
    #4000000;
    $display("FAIL front_end_tb: timeout");
    $fatal(1, "timeout");
  end

endmodule
