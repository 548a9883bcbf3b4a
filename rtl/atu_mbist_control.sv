// Core-side start and result collection for the eight partition BIST controllers.
module atu_mbist_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_mode,
  input  logic       bist_run,
  output logic       mbist_start,
  input  logic [7:0] partition_done,
  input  logic [7:0] partition_fail,
  output logic       bist_done,
  output logic       bist_fail,
  output logic       core_alive
);

  localparam int ALIVE_DELAY_BITS = 5;

  logic run_synchronized;
  logic run_previous;
  logic [ALIVE_DELAY_BITS-1:0] alive_count;
  logic [1:0] start_delay;
  logic armed;                     // every partition has dropped done since this start
  logic refused;                   // a start in functional mode, which tests no macro

  atu_sync u_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_run),
    .q(run_synchronized)
  );

  // CORE ALIVE
  // Keep core_alive low for 32 cycles after reset. The pclk side then sees even a short
  // core reset and aborts the run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_count <= '0;
      core_alive <= 1'b0;
    end else begin
      if (!(&alive_count)) begin
        alive_count <= alive_count + 1'b1;
      end
      core_alive <= &alive_count;
    end
  end

  // START PULSE
  // run_previous resets to 1 and is held there until core_alive rises. A run level left
  // high across a core reset then starts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
      mbist_start <= 1'b0;
      start_delay <= 2'b00;
    end else begin
      run_previous <= run_synchronized || !core_alive;
      mbist_start <= run_synchronized && !run_previous;
      start_delay <= {start_delay[0], mbist_start};
    end
  end

  // RESULT
  // partition_done stays high from the last run until the start pulse reaches the partitions.
  // Done is taken only after every partition has been seen low from the fourth cycle after
  // the pulse, which allows two flops on the way to atu_mbist.
  // With mbist_mode low the partitions' controllers are stopped, so the run is answered at once
  // as done and failed. mbist_mode changes only during a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      refused <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (!run_synchronized || !run_previous || mbist_start || (|start_delay)) begin
        armed <= 1'b0;
      end else if (partition_done == 8'h00) begin
        armed <= 1'b1;
      end
      refused <= run_synchronized && (refused || (mbist_start && !mbist_mode));
      bist_done <= run_synchronized && ((armed && (&partition_done)) || refused);
      bist_fail <= (|partition_fail) || !mbist_mode;
    end
  end

endmodule
