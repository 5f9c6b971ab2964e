// Memory access checks
module txbf_sram_checks #(
  parameter int WIDTH = 48
) (
  input logic             clk,
  input logic             reset_n,
  input logic             enable,
  input logic             write,
  input logic             read,
  input logic [WIDTH-1:0] memory_data,
  input logic             capture,
  input logic [WIDTH-1:0] read_data
);

  logic read_access;

  assign read_access = enable && read;

  // at most one read every other cycle
  read_spacing: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    read_access |=> !read_access)
    else $error("%m: memory read in two consecutive cycles");

  // a read is never a write-through, so writes in the free cycles keep the output
  read_only: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    read_access |-> !write)
    else $error("%m: memory read and write in one cycle");

  // the output holds until the capture edge two cycles after the read
  output_held: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(read_access, 2) |-> $stable(memory_data))
    else $error("%m: memory output changed before its capture");

  // the capture register loads exactly two cycles after each read, and at no other edge
  // A reset at either edge after a read clears the read tracking and cancels that capture.
  capture_timing: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    capture == ($past(read_access, 2) && $past(reset_n, 1) === 1'b1 && $past(reset_n, 2) === 1'b1))
    else $error("%m: capture not exactly two cycles after a read");

  capture_data: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    capture |=> read_data === $past(memory_data))
    else $error("%m: captured data differs from the memory output");

endmodule
