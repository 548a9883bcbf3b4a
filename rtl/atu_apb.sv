// APB3 registers that start the memory BIST and hold its result.
module atu_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,   // the core reset port, before its synchronizer
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        bist_run,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        core_alive
);

  // REGISTER WORD ADDRESSES
  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] CONFIG_WORD = 10'h002;

  logic done_synchronized;
  logic alive_synchronized;
  logic status_done;
  logic status_fail;
  logic ready;
  logic ready_for_start;
  logic start_held;
  logic accepted;
  logic [1:0] settle_count;
  logic result_fail;

  logic [9:0] word;
  logic mapped;
  logic start_request;
  logic start_allowed;
  logic pending;
  logic completing;
  logic [31:0] read_data;

  atu_sync u_done_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(bist_done),
    .q(done_synchronized)
  );

  // The core reset port clears the alive synchronizer at once, so a start write is held from the moment
  // rst_n is asserted. core_alive stays 0 for 32 clk cycles after the reset, so both stages hold 0 when
  // the clear is released.
  atu_sync_clear u_alive_sync (
    .clk(pclk),
    .clear_n(core_rst_n),
    .d(core_alive),
    .q(alive_synchronized)
  );

  // DECODE
  assign word = paddr[11:2];
  assign mapped = (word == CTRL_WORD) || (word == STATUS_WORD) || (word == CONFIG_WORD);
  assign start_request = pwrite && (word == CTRL_WORD) && pwdata[0];
  assign start_allowed = alive_synchronized && !bist_run && !done_synchronized;

  always_comb begin
    read_data = 32'h0000_0000;
    if (!pwrite) begin
      case (word)
        STATUS_WORD: read_data[2:0] = {bist_run, status_fail, status_done};
        CONFIG_WORD: read_data[3:0] = 4'(atu_pkg::TREE_INPUTS);
        default: read_data = 32'h0000_0000;
      endcase
    end
  end

  // TRANSFER
  // pready, prdata and pslverr are flops loaded at the setup edge. A transfer with no wait
  // therefore still completes in its first access cycle. A core reset asserted after that edge
  // takes pready of a start down again through the cleared alive flops.
  assign start_held = ready_for_start && !alive_synchronized;
  assign accepted = ready && !start_held;
  assign pending = psel && !(penable && accepted);
  assign completing = psel && penable && accepted;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_for_start <= 1'b0;
      prdata <= 32'h0000_0000;
      pslverr <= 1'b0;
    end else begin
      ready <= pending && (!start_request || start_allowed);
      ready_for_start <= pending && start_request;
      prdata <= pending ? read_data : 32'h0000_0000;
      pslverr <= pending && !mapped;
    end
  end

  // Gate with the reset so that pready falls as soon as presetn is asserted, not at the next edge.
  assign pready = accepted && rst_n;

  // BIST HANDSHAKE
  // bist_fail is stable from a cycle before bist_done rises and is sampled without a
  // synchronizer, in the first cycle of synchronized done. A core reset asserted close to
  // that edge can clear bist_fail before the cleared alive flops are seen, so the result is
  // recorded only if the core is still alive three cycles after the sample.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
      status_done <= 1'b0;
      status_fail <= 1'b0;
      settle_count <= 2'd0;
      result_fail <= 1'b0;
    end else if (completing && start_request) begin
      bist_run <= 1'b1;
      status_done <= 1'b0;
      status_fail <= 1'b0;
      settle_count <= 2'd0;
    end else if (bist_run && !alive_synchronized) begin
      bist_run <= 1'b0;
      settle_count <= 2'd0;
    end else if (bist_run && done_synchronized) begin
      if (settle_count == 2'd0) begin
        result_fail <= bist_fail;
      end
      if (settle_count == 2'd3) begin
        bist_run <= 1'b0;
        status_done <= 1'b1;
        status_fail <= result_fail;
        settle_count <= 2'd0;
      end else begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

endmodule
