// Walk window probe

`timescale 1ns/1ps

module walk_window_probe;

  mre_walker_tb bench ();

  longint edges = 0;
  longint first_read = -1;
  longint last_read = -1;
  longint reads = 0;
  logic read_now;

  // count node bank reads on each rising edge
  assign read_now = (|bench.dut.u_loop.bank_enable) & ~bench.dut.u_loop.bank_write;

  always @(posedge bench.clk_core) begin
    if (read_now === 1'b1 && bench.compare_on) begin
      if (first_read < 0) begin
        first_read = edges;
      end
      last_read = edges;
      reads = reads + 1;
    end
    edges = edges + 1;
  end

  final begin
    $display("walk_window: first_read_edge %0d last_read_edge %0d reads %0d", first_read, last_read, reads);
  end

endmodule
