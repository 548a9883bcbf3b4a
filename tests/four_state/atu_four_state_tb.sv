`timescale 1ns/1ps

// Four-state run of the top level that reports any unknown control output after reset.
module atu_four_state_tb;

  // RUN LENGTH
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM = 32;             // cycle at which every reset flop has been cleared
  localparam int IDLE_CYCLES = 120;
  localparam int RUN_CYCLES = 400;
  localparam int WAIT_LIMIT = 64;

  // TRAFFIC
  localparam int LANES = 16;
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_XCHG = 4'd8;
  localparam logic [3:0] OP_FADD = 4'd9;
  localparam logic [3:0] OP_CAS = 4'd12;
  localparam int RETURNING_REQUESTS = 4;
  localparam int APB_TRANSFERS = 4;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] UNMAPPED = 12'h100;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [3:0] req_op = '0;
  logic req_return = 1'b0;
  logic [15:0] req_mask = '0;
  logic [255:0] req_addr = '0;
  logic [511:0] req_data = '0;
  logic [7:0] req_tag = '0;
  logic req_last = 1'b1;
  logic ret_valid;
  logic [15:0] ret_lane_mask;
  logic [511:0] ret_data;
  logic [7:0] ret_tag;
  logic ret_last;
  logic pclk = 1'b0;
  logic presetn;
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
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_return    (req_return),
    .req_mask      (req_mask),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_tag       (req_tag),
    .req_last      (req_last),
    .ret_valid     (ret_valid),
    .ret_lane_mask (ret_lane_mask),
    .ret_data      (ret_data),
    .ret_tag       (ret_tag),
    .ret_last      (ret_last),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .mbist_mode    (mbist_mode),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // pclk is offset by 0.3 ns so that none of its edges meets a clk falling edge, where outputs are checked.
  always #0.625 clk = !clk;

  initial begin
    #0.3;
    forever #5.0 pclk = !pclk;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECK
  localparam int OUTPUTS = 8;

  int checks = 0;
  int unknowns = 0;
  int unknown_cycles [OUTPUTS];
  int return_lasts = 0;
  int accepted = 0;
  int apb_done = 0;
  int apb_errors = 0;
  int stalls = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
    end
  end

  // Each output is reported at its first unknown cycle and counted after that.
  task automatic check_known(input int index, input string name, input logic parity);
    if (parity === 1'bx) begin
      unknowns++;
      if (unknown_cycles[index] == 0) begin
        $display("UNKNOWN %s from cycle %0d (%0.3f ns)", name, cycle, $realtime);
      end
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      checks++;
      check_known(0, "req_ready", ^req_ready);
      check_known(1, "ret_valid", ^ret_valid);
      check_known(2, "ret_last", ^ret_last);
      check_known(3, "ret_lane_mask", ^ret_lane_mask);
      check_known(4, "pready", ^pready);
      check_known(5, "pslverr", ^pslverr);
      check_known(6, "scan_out", ^scan_out);
      if (ret_valid === 1'b1) begin
        check_known(7, "ret_tag", ^ret_tag);
      end
      if (ret_valid === 1'b1 && ret_last === 1'b1) begin
        return_lasts++;
      end
    end
  end

  // REQUESTS
  // Inputs change on the falling edge of their clock. Lane k of a spread request sits in bank k.
  task automatic offer(input logic [3:0] op, input logic returning, input logic [15:0] mask,
                       input logic [15:0] base, input logic [15:0] stride, input logic [31:0] operand,
                       input logic [7:0] tag, input logic last);
    int waited;
    req_valid = 1'b1;
    req_op = op;
    req_return = returning;
    req_mask = mask;
    req_tag = tag;
    req_last = last;
    for (int k = 0; k < LANES; k++) begin
      req_addr[16 * k +: 16] = base + 16'(k) * stride;
      req_data[32 * k +: 32] = operand + 32'(k);
    end

    waited = 0;
    while (req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready === 1'b1) begin
      accepted++;
    end else begin
      stalls++;
      $display("STALL request beat with tag %h never accepted", tag);
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end

    offer(OP_ADD, 1'b1, 16'hFFFF, 16'h0000, 16'd4, 32'h0000_0010, 8'h11, 1'b1);
    offer(OP_FADD, 1'b0, 16'hFFFF, 16'h0040, 16'd0, 32'h3F80_0000, 8'h12, 1'b1);
    offer(OP_XCHG, 1'b1, 16'h00F0, 16'h0080, 16'd0, 32'h0000_0100, 8'h13, 1'b1);
    offer(OP_CAS, 1'b1, 16'hFFFF, 16'h1000, 16'd4, 32'h0000_0000, 8'h14, 1'b0);
    offer(OP_CAS, 1'b1, 16'hFFFF, 16'h1000, 16'd4, 32'h0000_0200, 8'h14, 1'b1);
    offer(OP_ADD, 1'b1, 16'h0000, 16'h0000, 16'd4, 32'h0000_0000, 8'h15, 1'b1);
    offer(OP_SMAX, 1'b0, 16'hFFFF, 16'h2000, 16'd4, 32'h8000_0000, 8'h16, 1'b1);
  end

  // APB
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;

    waited = 0;
    while (pready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (pready === 1'b1) begin
      apb_done++;
      apb_errors += (pslverr === 1'b1);
    end else begin
      stalls++;
      $display("STALL APB transfer to %h never completed", address);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    presetn = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    presetn = 1'b1;

    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end

    apb_transfer(1'b0, CONFIG, '0);
    apb_transfer(1'b0, STATUS, '0);
    apb_transfer(1'b1, UNMAPPED, 32'h0000_0001);
    apb_transfer(1'b1, STATUS, 32'h0000_0007);
  end

  // SUMMARY
  // The traffic counts guard against a run in which nothing moved and so nothing could go unknown.
  initial begin
    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    if (unknowns == 0 && stalls == 0 && return_lasts == RETURNING_REQUESTS && apb_done == APB_TRANSFERS
        && apb_errors == 1) begin
      $display("FOUR-STATE PASS: %0d cycles checked from cycle %0d, no unknown control output, %0d beats accepted, %0d returns, %0d APB transfers",
               checks, CHECK_FROM, accepted, return_lasts, apb_done);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown output samples in %0d cycles, %0d stalls, %0d of %0d returns, %0d of %0d APB transfers, %0d of 1 APB errors",
               unknowns, checks, stalls, return_lasts, RETURNING_REQUESTS, apb_done, APB_TRANSFERS, apb_errors);
    end
    $finish;
  end

endmodule
