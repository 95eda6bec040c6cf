// Walker register FIFO

module mre_walker_fifo #(
  parameter int WIDTH = 16,
  parameter int POINTER_W = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic                 out_valid,
  output logic [WIDTH-1:0]     out_data,
  output logic [POINTER_W:0]   count
);

  localparam int DEPTH = 1 << POINTER_W;

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [DEPTH-1:0]     row_clk;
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

  // storage rows, each on a clock gated by its own push
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic [WIDTH-1:0] row;

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == POINTER_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[i])
    );

    always_ff @(posedge row_clk[i]) begin
      row <= push_data;
    end

    assign storage[i] = row;
  end

endmodule
