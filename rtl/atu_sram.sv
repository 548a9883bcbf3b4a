// One 256x64 macro behind its memory BIST input mux.
module atu_sram (
  input  logic        clk,
  input  logic        mbist_mode,

  // functional inputs from the bank's macro input flops
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,

  // March C- controller
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wd,

  output logic [63:0] rd_out
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wd;

  // BIST MUX
  assign macro_ce = mbist_mode ? bist_ce : ce;
  assign macro_we = mbist_mode ? bist_we : we;
  assign macro_addr = mbist_mode ? bist_addr : addr;
  assign macro_wd = mbist_mode ? bist_wd : wd;

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rd_out)
  );

endmodule
