// Two-entry buffer of request beats behind the request link.
module atu_request_buffer
  import atu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  mbist_mode,

  // REQUEST LINK
  input  logic                                  req_valid,
  output logic                                  req_ready,
  input  logic [3:0]                            req_op,
  input  logic                                  req_return,
  input  logic [LANES-1:0]                      req_mask,
  input  logic [16*LANES-1:0]                   req_addr,
  input  logic [32*LANES-1:0]                   req_data,
  input  logic [TAG_BITS-1:0]                   req_tag,
  input  logic                                  req_last,

  // HEAD BEAT
  output logic                                  head_valid,
  input  logic                                  head_pop,
  output logic [3:0]                            head_op,
  output logic                                  head_return,
  output logic [LANES-1:0]                      head_mask,
  output logic [LANES-1:0][INDEX_BITS+3:0]      head_dword,
  output logic [LANES-1:0][31:0]                head_data,
  output logic [TAG_BITS-1:0]                   head_tag,
  output logic                                  head_last
);

  // ENTRIES
  // Only the dword index of each address is kept, because addr[1:0] is ignored.
  logic [3:0]                             entry_op [2];
  logic                                   entry_return [2];
  logic [LANES-1:0]                       entry_mask [2];
  logic [LANES-1:0][INDEX_BITS+3:0]       entry_dword [2];
  logic [LANES-1:0][31:0]                 entry_data [2];
  logic [TAG_BITS-1:0]                    entry_tag [2];
  logic                                   entry_last [2];

  logic       ready;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;

  assign push = req_valid & req_ready;

  // READY
  // The synchronized reset asserts asynchronously, so gating with it drops req_ready
  // as soon as the reset starts rather than at the next edge.
  assign req_ready = ready & rst_n;

  // WRITE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_op[write_pointer] <= req_op;
      entry_return[write_pointer] <= req_return;
      entry_mask[write_pointer] <= req_mask;
      for (int k = 0; k < LANES; k++) begin
        entry_dword[write_pointer][k] <= req_addr[16*k+2 +: INDEX_BITS+4];
      end
      entry_data[write_pointer] <= req_data;
      entry_tag[write_pointer] <= req_tag;
      entry_last[write_pointer] <= req_last;
    end
  end

  // HEAD
  assign head_valid = (count != 2'd0);
  assign head_op = entry_op[read_pointer];
  assign head_return = entry_return[read_pointer];
  assign head_mask = entry_mask[read_pointer];
  assign head_dword = entry_dword[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_last = entry_last[read_pointer];

  // POINTERS
  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 2'd1;
    end
    if (head_pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      ready <= !mbist_mode && (count_next != 2'd2);
    end
  end

endmodule
