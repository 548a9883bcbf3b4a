// Behavioural 256x64 macro for the BIST bench, with a stuck-at-1 read bit.
module tb_memory (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd,
  input  logic        fault_enable,
  input  logic [7:0]  fault_row,
  input  logic [5:0]  fault_bit
);

  // rd carries this pattern after every cycle that is not a read, so a check on the wrong
  // cycle miscompares.
  localparam logic [63:0] POISON = 64'hA5A5_5A5A_0FF0_F00F;

  logic [63:0] rows [256];

  always_ff @(posedge clk) begin
    if (ce && we) begin
      rows[addr] <= wd;
      rd <= POISON;
    end else if (ce) begin
      rd <= rows[addr];
      if (fault_enable && (addr == fault_row)) begin
        rd[fault_bit] <= 1'b1;
      end
    end else begin
      rd <= POISON;
    end
  end

endmodule
