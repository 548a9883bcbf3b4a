// March C- controller that tests the four macros of one partition in parallel.
module atu_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic         fail,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [63:0]  bist_wd,
  input  logic [255:0] bist_rd
);

  localparam int MACROS = 4;
  localparam int WORD_BITS = 64;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic       second_operation;    // the write of a read-write element
  logic [7:0] address;

  logic two_operations;
  logic descending;
  logic read_value;
  logic write_value;
  logic reading;
  logic last_address;
  logic element_finished;
  logic finishing;

  logic background;                // word value written or expected
  logic check_valid;
  logic check_value;
  logic [MACROS-1:0] mismatch;
  logic [3:0] finish_delay;

  // MARCH C- ELEMENTS
  always_comb begin
    two_operations = 1'b1;
    descending = 1'b0;
    read_value = 1'b0;
    write_value = 1'b0;
    case (element)
      3'd0: begin
        two_operations = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        descending = 1'b1;
        write_value = 1'b1;
      end
      3'd4: begin
        descending = 1'b1;
        read_value = 1'b1;
      end
      default: begin
        two_operations = 1'b0;
      end
    endcase
  end

  assign reading = (element != 3'd0) && !second_operation;
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
  assign element_finished = last_address && (!two_operations || second_operation);
  assign finishing = running && element_finished && (element == LAST_ELEMENT);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'h00;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'h00;
    end else if (running) begin
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;

        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          element <= element + 3'd1;

          // elements 3 and 4 start at the top row
          address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
        end
      end
    end
  end

  // MACRO PORT FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'h00;
      background <= 1'b0;
    end else if (start) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'h00;
      background <= 1'b0;
    end else begin
      bist_ce <= running;
      bist_we <= running && !reading;
      bist_addr <= address;
      background <= reading ? read_value : write_value;
    end
  end

  assign bist_wd = {WORD_BITS{background}};

  // READ CHECK
  // The macros sample a read one edge after the port flops launch it, so the check runs
  // one stage behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      mismatch <= '0;
    end else if (start) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      mismatch <= '0;
    end else begin
      check_valid <= bist_ce && !bist_we;
      check_value <= background;
      for (int m = 0; m < MACROS; m++) begin
        mismatch[m] <= check_valid
                       && (bist_rd[m*WORD_BITS +: WORD_BITS] != {WORD_BITS{check_value}});
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_delay <= 4'b0000;
      fail <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      finish_delay <= 4'b0000;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      finish_delay <= {finish_delay[2:0], finishing};
      fail <= fail || (|mismatch);
      done <= done || finish_delay[3];
    end
  end

endmodule
