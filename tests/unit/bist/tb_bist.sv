// Unit bench for the memory BIST path from the APB registers to eight partition controllers.
`timescale 1ns/1ps
module tb_bist;

  localparam int PARTITIONS = 8;
  localparam int MACROS = 4;
  localparam int FAULT_PARTITION = 5;
  localparam int FAULT_MACRO = 2;
  localparam logic [7:0] FAULT_ROW = 8'hFF;
  localparam logic [5:0] FAULT_BIT = 6'd17;
  localparam int LAST_ACCESS = 10 * 256 - 1;
  localparam int LAST_ELEMENT_FIRST_ACCESS = 9 * 256;
  localparam int WAIT_LIMIT = 2000;
  localparam int POLL_LIMIT = 2000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] UNMAPPED = 12'h00C;

  // STATUS bits
  localparam int DONE = 0;
  localparam int FAIL = 1;
  localparam int BUSY = 2;

  // CLOCKS AND PINS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic presetn_pin = 1'b0;
  logic mbist_mode = 1'b1;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic core_rst_n;
  logic apb_rst_n;
  logic bist_run;
  logic bist_done;
  logic bist_fail;
  logic core_alive;
  logic mbist_start;
  logic [PARTITIONS-1:0] partition_done;
  logic [PARTITIONS-1:0] partition_fail;

  logic fault_armed = 1'b0;
  logic fault_enable;
  int fault_hits = 0;
  int fault_hit_index = -1;

  int passed = 0;
  int failed = 0;

  always #0.625 clk = ~clk;

  // pclk starts at an unrelated phase
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  atu_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n_pin),
    .rst_n_out(core_rst_n)
  );

  atu_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn_pin),
    .rst_n_out(apb_rst_n)
  );

  atu_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .core_rst_n(rst_n_pin),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .core_alive(core_alive)
  );

  atu_mbist_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_mode(mbist_mode),
    .bist_run(bist_run),
    .mbist_start(mbist_start),
    .partition_done(partition_done),
    .partition_fail(partition_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .core_alive(core_alive)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : partition
    logic gated_clk;
    logic ce;
    logic we;
    logic [7:0] addr;
    logic [63:0] wd;
    logic [255:0] rd;

    atu_clock_gate u_gate (
      .clk(clk),
      .enable(mbist_mode),
      .test_enable(1'b0),
      .gated_clk(gated_clk)
    );

    atu_mbist u_mbist (
      .clk(gated_clk),
      .rst_n(core_rst_n),
      .start(mbist_start),
      .done(partition_done[p]),
      .fail(partition_fail[p]),
      .bist_ce(ce),
      .bist_we(we),
      .bist_addr(addr),
      .bist_wd(wd),
      .bist_rd(rd)
    );

    for (genvar m = 0; m < MACROS; m++) begin : macro
      logic faulty;

      assign faulty = fault_enable && (p == FAULT_PARTITION) && (m == FAULT_MACRO);

      tb_memory u_memory (
        .clk(gated_clk),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wd(wd),
        .rd(rd[64*m +: 64]),
        .fault_enable(faulty),
        .fault_row(FAULT_ROW),
        .fault_bit(FAULT_BIT)
      );
    end

    tb_march_checker u_checker (
      .clk(gated_clk),
      .rst_n(core_rst_n),
      .start(mbist_start),
      .done(partition_done[p]),
      .fail(partition_fail[p]),
      .ce(ce),
      .we(we),
      .addr(addr),
      .write_one(wd[0])
    );
  end

  // FAULT INJECTION
  // The stuck bit appears once the last element has begun, so only the final read of the
  // top row sees it.
  assign fault_enable = fault_armed
                        && (partition[FAULT_PARTITION].u_checker.index >= LAST_ELEMENT_FIRST_ACCESS);

  always @(posedge partition[FAULT_PARTITION].gated_clk) begin
    if (fault_enable && partition[FAULT_PARTITION].ce && !partition[FAULT_PARTITION].we
        && partition[FAULT_PARTITION].addr == FAULT_ROW) begin
      fault_hits++;
      fault_hit_index = partition[FAULT_PARTITION].u_checker.index;
    end
  end

  // DONE FOLLOWS A WHOLE RUN
  // bist_done must rise only after a run that was started since bist_run last rose has finished.
  bit start_seen = 1'b0;
  int runs_at_start = 0;
  logic done_before = 1'b0;

  always @(posedge bist_run) begin
    start_seen = 1'b0;
  end

  always @(negedge clk) begin
    if (mbist_start) begin
      start_seen = 1'b1;
      runs_at_start = runs_completed();
    end
    if (bist_done && !done_before && mbist_mode) begin
      check(start_seen && runs_completed() > runs_at_start,
            "bist_done rises only after a whole run since the start");
    end
    if (bist_done && !done_before && !mbist_mode) begin
      check(bist_fail, "bist_done with mbist_mode low comes with bist_fail");
    end
    done_before = bist_done;
  end

  // CHECKS
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t FAIL %s", $time, name);
    end
  endtask

  function automatic int runs_completed();
    return partition[0].u_checker.runs_completed;
  endfunction

  function automatic int checker_errors();
    int total;
    total = partition[0].u_checker.errors + partition[1].u_checker.errors
          + partition[2].u_checker.errors + partition[3].u_checker.errors
          + partition[4].u_checker.errors + partition[5].u_checker.errors
          + partition[6].u_checker.errors + partition[7].u_checker.errors;
    return total;
  endfunction

  // APB MASTER
  // Inputs change 1 ns after a pclk edge, and outputs are sampled at the edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready) begin
        break;
      end
      waits++;
      if (waits == WAIT_LIMIT) begin
        check(1'b0, $sformatf("APB transfer to 0x%03h completes", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output int waits);
    logic [31:0] unused_data;
    logic error;
    apb_access(1'b1, address, data, unused_data, error, waits);
    check(!error, $sformatf("no error on write to 0x%03h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    apb_access(1'b0, address, 32'h0, data, error, waits);
    check(!error, $sformatf("no error on read of 0x%03h", address));
    check(waits == 0, $sformatf("read of 0x%03h needs no wait", address));
  endtask

  task automatic start_bist();
    int waits;
    apb_write(CTRL, 32'h1, waits);
  endtask

  // Polls STATUS until busy falls and returns the last value read.
  task automatic wait_finished(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
    end while (status[BUSY] && polls < POLL_LIMIT);
    check(!status[BUSY], "BIST run ends");
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int waits;
    int runs_before;
    realtime release_time;
    realtime complete_time;
    bit write_complete;

    repeat (4) @(posedge pclk);
    presetn_pin = 1'b1;
    #100;
    rst_n_pin = 1'b1;
    #100;

    // REGISTER MAP
    apb_read(CONFIG, data);
    check(data == 32'(atu_pkg::TREE_INPUTS), "CONFIG reads TREE_INPUTS");
    apb_read(CTRL, data);
    check(data == 32'h0, "CTRL reads 0");
    apb_read(STATUS, data);
    check(data == 32'h0, "STATUS is 0 after reset");
    apb_access(1'b0, UNMAPPED, 32'h0, data, error, waits);
    check(error && data == 32'h0, "unmapped read gives pslverr and 0");
    apb_access(1'b1, UNMAPPED, 32'h1, data, error, waits);
    check(error, "unmapped write gives pslverr");
    apb_read(STATUS, data);
    check(data == 32'h0, "unmapped write starts nothing");

    // FULL RUN, GOOD MEMORY
    runs_before = runs_completed();
    apb_write(CTRL, 32'h1, waits);
    check(waits == 0, "idle start is accepted at once");
    apb_read(STATUS, status);
    check(status[2:0] == 3'b100, "busy and not done while running");
    wait_finished(status);
    check(status[2:0] == 3'b001, "good memory: done without fail");
    check(runs_completed() == runs_before + 1, "good memory: one complete March C- run");
    check(partition_fail == '0, "good memory: no partition fails");

    // SECOND START RIGHT AFTER
    runs_before = runs_completed();
    apb_write(CTRL, 32'h1, waits);
    check(waits < 10, "second start waits only for the handshake to return to idle");
    do begin
      apb_read(STATUS, status);
      if (!status[DONE]) begin
        check(status[BUSY], "second run: busy until done");
      end
    end while (status[BUSY]);
    check(status[2:0] == 3'b001, "second run: done without fail");
    check(runs_completed() == runs_before + 1, "second run: done only after the run has finished");

    // STUCK BIT ON THE LAST READ
    runs_before = runs_completed();
    fault_armed = 1'b1;
    start_bist();
    wait_finished(status);
    fault_armed = 1'b0;
    check(status[2:0] == 3'b011, "stuck bit: done with fail");
    check(fault_hits == 1 && fault_hit_index == LAST_ACCESS, "stuck bit: seen by the last read only");
    check(partition_fail == PARTITIONS'(1 << FAULT_PARTITION), "stuck bit: only its partition fails");
    check(runs_completed() == runs_before + 1, "stuck bit: one complete run");

    // START DURING CORE RESET
    #3.7;
    rst_n_pin = 1'b0;
    #50;
    apb_read(STATUS, status);
    check(status[2:0] == 3'b011, "core reset keeps the last result");
    runs_before = runs_completed();
    write_complete = 1'b0;
    fork
      begin
        apb_write(CTRL, 32'h1, waits);
        complete_time = $realtime;
        write_complete = 1'b1;
      end
      begin
        #400;
        check(!write_complete, "start is held while the core is in reset");
        rst_n_pin = 1'b1;
        release_time = $realtime;
      end
    join
    check(complete_time > release_time + 40.0, "start completes only after core_alive rises");
    apb_read(STATUS, status);
    check(status[2:0] == 3'b100, "start after core reset clears the result");
    wait_finished(status);
    check(status[2:0] == 3'b001, "start after core reset: done without fail");
    check(runs_completed() == runs_before + 1, "start after core reset: one complete run");

    // PRESETN IN MID-RUN
    start_bist();
    runs_before = runs_completed();
    #1500.3;
    fork
      begin
        apb_access(1'b0, STATUS, 32'h0, data, error, waits);
        complete_time = $realtime;
      end
      begin
        wait (psel && penable);
        #2;
        presetn_pin = 1'b0;
        #60;
        presetn_pin = 1'b1;
        release_time = $realtime;
      end
    join
    check(complete_time > release_time,
          "presetn in an access phase holds pready low until the reset ends");
    check(data == 32'h0 && !error, "read after presetn: STATUS is 0");
    wait (apb_rst_n);
    apb_read(CONFIG, data);
    check(data == 32'(atu_pkg::TREE_INPUTS), "access in the first cycle after presetn");
    wait (&partition_done);
    check(runs_completed() == runs_before + 1, "BIST runs on through presetn");
    #100;
    apb_read(STATUS, status);
    check(status == 32'h0, "result of a run started before presetn is not recorded");

    // START WHILE PARTITIONS HOLD A STALE DONE
    runs_before = runs_completed();
    start_bist();
    wait_finished(status);
    check(status[2:0] == 3'b001, "start over stale done: done without fail");
    check(runs_completed() == runs_before + 1, "start over stale done: done only after the new run");

    // PRESETN IN MID-RUN, THEN RESTART
    start_bist();
    #1000.7;
    presetn_pin = 1'b0;
    #25;
    presetn_pin = 1'b1;
    wait (apb_rst_n);
    runs_before = runs_completed();
    start_bist();
    wait_finished(status);
    check(status[2:0] == 3'b001, "restart over a running BIST: done without fail");
    check(runs_completed() == runs_before + 1,
          "restart over a running BIST: done after a whole new run");

    // SHORT CORE RESET IN MID-RUN
    runs_before = runs_completed();
    start_bist();
    #1500.9;
    rst_n_pin = 1'b0;
    #3;
    rst_n_pin = 1'b1;
    wait_finished(status);
    check(status[2:0] == 3'b000, "short core reset aborts the run without done");
    #5000;
    apb_read(STATUS, status);
    check(status == 32'h0, "aborted run never reports done");
    check(partition_done == '0, "aborted run: partitions stay not done");
    check(runs_completed() == runs_before, "aborted run: no run completes");
    start_bist();
    wait_finished(status);
    check(status[2:0] == 3'b001, "start after abort: done without fail");

    // LONG CORE RESET IN MID-RUN, START IN THE FIRST CYCLE AFTER
    start_bist();
    #1200.2;
    rst_n_pin = 1'b0;
    #200;
    @(posedge pclk);
    #0.5;
    rst_n_pin = 1'b1;
    runs_before = runs_completed();
    start_bist();
    apb_read(STATUS, status);
    check(status[2:0] == 3'b100, "start right after core reset is accepted and runs");
    wait_finished(status);
    check(status[2:0] == 3'b001, "start right after core reset: done without fail");
    check(runs_completed() == runs_before + 1, "start right after core reset: one complete run");

    // CORE RESET JUST AFTER A FAILING RUN FINISHES
    // Either the failing result is recorded or the run counts as aborted, never a pass.
    for (int offset = 0; offset < 12; offset++) begin
      fault_armed = 1'b1;
      start_bist();
      wait (bist_done);
      #(0.9 + 7.1 * offset);
      rst_n_pin = 1'b0;
      #3;
      rst_n_pin = 1'b1;
      wait_finished(status);
      fault_armed = 1'b0;
      check(status[2:0] == 3'b011 || status[2:0] == 3'b000,
            $sformatf("core reset %0d ns after done: no pass recorded", 1 + 7 * offset));
    end

    // START WRITE MEETING A CORE RESET IN ITS ACCESS PHASE
    // ready was loaded at the setup edge, before rst_n fell, so only the cleared alive flops hold the write.
    #100;
    runs_before = runs_completed();
    write_complete = 1'b0;
    fork
      begin
        apb_write(CTRL, 32'h1, waits);
        complete_time = $realtime;
        write_complete = 1'b1;
      end
      begin
        wait (psel && penable);
        #2;
        rst_n_pin = 1'b0;
        #100;
        check(!write_complete, "start meeting a core reset is held during the reset");
        rst_n_pin = 1'b1;
        release_time = $realtime;
      end
    join
    check(complete_time > release_time + 40.0, "start meeting a core reset completes only after core_alive rises");
    wait_finished(status);
    check(status[2:0] == 3'b001, "start meeting a core reset: done without fail");
    check(runs_completed() == runs_before + 1, "start meeting a core reset: one complete run");

    // START WITH MBIST_MODE LOW
    // The partitions' clocks stop with the mode, so the core answers the start at once as a failed run.
    rst_n_pin = 1'b0;
    #20;
    mbist_mode = 1'b0;
    #20;
    rst_n_pin = 1'b1;
    #400;
    runs_before = runs_completed();
    for (int start = 0; start < 2; start++) begin
      apb_write(CTRL, 32'h1, waits);
      check(waits < 10, "start with mbist_mode low waits only for the handshake to return to idle");
      #80;
      apb_read(STATUS, status);
      check(status[2:0] == 3'b011, "start with mbist_mode low: done with fail");
    end
    check(runs_completed() == runs_before, "start with mbist_mode low: no March C- run");
    rst_n_pin = 1'b0;
    #20;
    mbist_mode = 1'b1;
    #20;
    rst_n_pin = 1'b1;
    #400;
    start_bist();
    wait_finished(status);
    check(status[2:0] == 3'b001, "back in BIST mode: done without fail");

    // SUMMARY
    check(checker_errors() == 0, "March C- access order and result timing in every partition");
    $display("bist: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "BIST unit bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "BIST unit bench timed out");
  end

endmodule
