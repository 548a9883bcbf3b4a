// Bank of two macros with its read-modify-write ALU, row registers and write slots.
module atu_bank
  import atu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // early copy of the pass, registered two cycles before its access edge
  input  logic                     early_valid,
  input  logic                     early_phase,
  input  logic [ROW_BITS-1:0]      early_row,

  // pass from the reduction tree, registered one cycle before its access edge
  input  logic                     pass_valid,
  input  logic [3:0]               pass_op,
  input  logic                     pass_return,
  input  logic [INDEX_BITS-1:0]    pass_index,
  input  logic [31:0]              pass_value,
  input  logic [31:0]              pass_compare,
  input  logic [3:0]               pass_lane,

  // macro input flops and read data
  output logic [1:0]               macro_ce,
  output logic [1:0]               macro_we,
  output logic [1:0][ROW_BITS-1:0] macro_addr,
  output logic [1:0][63:0]         macro_wd,
  input  logic [1:0][63:0]         macro_rd,

  // pre-op value, one cycle after the access edge
  output logic                     answer_valid,
  output logic [3:0]               answer_lane,
  output logic [31:0]              answer_value
);

  // ROW REGISTERS
  logic [1:0][63:0]         q_data;
  logic [1:0][ROW_BITS-1:0] q_row;
  logic [1:0]               q_pending;      // row still owed to its macro

  // ACCESS STAGE
  logic                     access_valid;
  logic [3:0]               access_op;
  logic                     access_return;
  logic [ROW_BITS-1:0]      access_row;
  logic                     access_half;
  logic                     access_macro;
  logic [31:0]              access_value;
  logic [31:0]              access_compare;
  logic [3:0]               access_lane;
  logic [1:0]               access_from_q;
  logic [1:0]               access_from_w;
  logic [1:0]               access_from_macro;

  // ALU STAGE
  logic                     alu_valid;
  logic [ROW_BITS-1:0]      alu_row;
  logic                     alu_half;
  logic                     alu_macro;
  logic [31:0]              alu_kept;       // other half of the old row

  // SLOT CONTROL
  logic                     hit_q;
  logic                     hit_w;
  logic [1:0]               read_slot;      // macro sampling its read inputs at the next edge
  logic [1:0]               landing;
  logic [1:0]               write_due;
  logic [1:0]               next_from_q;
  logic [1:0]               next_from_w;
  logic [1:0]               next_from_macro;
  logic [1:0]               lookup_from_q;
  logic [1:0]               lookup_from_w;
  logic [1:0]               lookup_from_macro;

  // ROW DATAPATH
  logic [63:0]              old_row;
  logic [31:0]              old_dword;
  logic [31:0]              kept_dword;
  logic [31:0]              new_dword;
  logic [63:0]              new_row;

  // FORWARDING LOOKUP
  // In this cycle the access stage holds the macro's pass at A-2, and Q holds the pass at A-4.
  assign hit_q = access_valid && access_row == early_row;
  assign hit_w = q_pending[early_phase] && q_row[early_phase] == early_row;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_slot[m] = early_phase == 1'(m);
      landing[m] = alu_valid && alu_macro == 1'(m);
      write_due[m] = q_pending[m] && !(landing[m] && alu_row == q_row[m]);
      next_from_q[m] = early_valid && read_slot[m] && hit_q;
      next_from_w[m] = early_valid && read_slot[m] && !hit_q && hit_w;
      next_from_macro[m] = early_valid && read_slot[m] && !hit_q && !hit_w;
    end
  end

  // MACRO INPUT FLOPS AND PENDING ROWS
  // The read slot macro loads its read, the other macro loads the write of Q from the pass at A-4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
      q_pending <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (read_slot[m]) begin
          macro_ce[m] <= next_from_macro[m];
          macro_we[m] <= 1'b0;
        end else begin
          macro_ce[m] <= write_due[m];
          macro_we[m] <= write_due[m];
          q_pending[m] <= landing[m];
        end
      end
    end
  end

  // The write data follows Q at every write slot without an enable, because W is forwarded only when its write is due.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (read_slot[m]) begin
        macro_addr[m] <= early_row;
      end else begin
        macro_addr[m] <= q_row[m];
        macro_wd[m] <= q_data[m];
      end
    end
  end

  // LOOKUP AND ACCESS REGISTERS
  // The source select waits one cycle in the lookup register, so that it reaches the access stage with its pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_from_q <= '0;
      lookup_from_w <= '0;
      lookup_from_macro <= '0;
      access_valid <= 1'b0;
      access_from_q <= '0;
      access_from_w <= '0;
      access_from_macro <= '0;
    end else begin
      lookup_from_q <= next_from_q;
      lookup_from_w <= next_from_w;
      lookup_from_macro <= next_from_macro;
      access_valid <= pass_valid;
      access_from_q <= lookup_from_q;
      access_from_w <= lookup_from_w;
      access_from_macro <= lookup_from_macro;
    end
  end

  always_ff @(posedge clk) begin
    access_op <= pass_op;
    access_return <= pass_return;
    access_row <= pass_index[INDEX_BITS-1:2];
    access_half <= pass_index[1];
    access_macro <= pass_index[0];
    access_value <= pass_value;
    access_compare <= pass_compare;
    access_lane <= pass_lane;
  end

  // OLD ROW SELECT
  always_comb begin
    old_row = '0;
    for (int m = 0; m < 2; m++) begin
      old_row = old_row | ({64{access_from_q[m]}} & q_data[m]);
      old_row = old_row | ({64{access_from_w[m]}} & macro_wd[m]);
      old_row = old_row | ({64{access_from_macro[m]}} & macro_rd[m]);
    end
  end

  assign old_dword = access_half ? old_row[63:32] : old_row[31:0];
  assign kept_dword = access_half ? old_row[31:0] : old_row[63:32];

  assign answer_valid = access_valid && access_return;
  assign answer_lane = access_lane;
  assign answer_value = old_dword;

  // ALU
  atu_op_unit u_op_unit (
    .clk     (clk),
    .op      (access_op),
    .a       (old_dword),
    .b       (access_value),
    .compare (access_compare),
    .result  (new_dword)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_valid <= 1'b0;
    end else begin
      alu_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    alu_row <= access_row;
    alu_half <= access_half;
    alu_macro <= access_macro;
    alu_kept <= kept_dword;
  end

  // ROW MERGE INTO Q
  assign new_row = alu_half ? {new_dword, alu_kept} : {alu_kept, new_dword};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (landing[m]) begin
        q_data[m] <= new_row;
        q_row[m] <= alu_row;
      end
    end
  end

endmodule
