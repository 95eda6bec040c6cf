// Walker register FIFO

module mre_walker_fifo #(
  parameter int WIDTH = 16,
  parameter int POINTER_W = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic                 out_valid,
  output logic [WIDTH-1:0]     out_data,
  output logic [POINTER_W:0]   count
);

  localparam int DEPTH = 1 << POINTER_W;

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  assign out_valid = count != '0;
  assign out_data = storage[read_pointer];

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

endmodule
