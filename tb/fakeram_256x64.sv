// Simulation model of the kit's 256x64 single-port macro, with a read fault for BIST tests.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
  logic [63:0] read_data;

  // FAULT SETTINGS
  string       fault_path;
  bit          fault_armed;
  int          fault_row;
  int          fault_bit;
  int          fault_count;
  int          read_count;

  // The pattern's parts, split at '*', must appear in order. A netlist flattens names with '/',
  // so "u_partition_7*u_sram_1_1" matches the RTL's and the netlist's instance alike.
  function automatic int find_from(string path, string part, int start);
    for (int i = start; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return i + part.len();
      end
    end
    return -1;
  endfunction

  function automatic bit path_contains(string path, string pattern);
    int position;
    int part_start;
    position = 0;
    part_start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        if (i > part_start) begin
          position = find_from(path, pattern.substr(part_start, i - 1), position);
          if (position < 0) begin
            return 1'b0;
          end
        end
        part_start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  // RANDOM CONTENTS AND FAULT PLUSARGS
  initial begin
    for (int row = 0; row < 256; row++) begin
      mem[row] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};

    fault_armed = 1'b0;
    fault_row = 0;
    fault_bit = 0;
    fault_count = 0;
    read_count = 0;
    if ($value$plusargs("sram_fault_path=%s", fault_path)) begin
      if (fault_path.len() == 0) begin
        $fatal(1, "%m: +sram_fault_path is empty");
      end
      if (!$value$plusargs("sram_fault_row=%d", fault_row) || fault_row < 0 || fault_row > 255) begin
        $fatal(1, "%m: +sram_fault_path needs +sram_fault_row=0..255");
      end
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit) || fault_bit < 0 || fault_bit > 63) begin
        $fatal(1, "%m: +sram_fault_path needs +sram_fault_bit=0..63");
      end
      if ($value$plusargs("sram_fault_count=%d", fault_count) && fault_count < 1) begin
        $fatal(1, "%m: +sram_fault_count must be 1 or more");
      end
      fault_armed = path_contains($sformatf("%m"), fault_path);
    end
  end

  // ACCESS
  // An unknown write enable or address with ce_in high wipes the array, as the kit model does.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
      for (int row = 0; row < 256; row++) begin
        mem[row] <= 'x;
      end
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && we_in) begin
      mem[addr_in] <= wd_in;
    end
    else if (ce_in === 1'b1) begin
      read_data = mem[addr_in];
      if (fault_armed && int'(addr_in) == fault_row) begin
        read_count = read_count + 1;
        if (fault_count == 0 || read_count == fault_count) begin
          read_data[fault_bit] = ~read_data[fault_bit];
        end
      end
      rd_out <= read_data;
    end
  end

endmodule
