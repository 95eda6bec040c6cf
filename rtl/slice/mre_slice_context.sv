// Slice packet context queue

module mre_slice_context
  import mre_pkg::*;
#(
  parameter int CONTEXT_W = BCAST_W - BCAST_HANDLE_LSB
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // broadcast
  input  logic                      bcast_valid,
  input  logic                      bcast_first,
  input  logic [CONTEXT_W-1:0]      bcast_context,

  // source port for the lookup
  input  logic [3:0]                lookup_index,
  output logic [PORT_W-1:0]         lookup_src_port,

  // packet fields for the editor
  input  logic [1:0][3:0]           edit_index,
  output logic [1:0][CONTEXT_W-1:0] edit_fields
);

  localparam int DEPTH = PACKET_CREDITS;
  localparam int SRC_PORT_LSB = BCAST_SRC_PORT_LSB - BCAST_HANDLE_LSB;

  logic [3:0]           write_pointer;
  logic                 write;
  logic [DEPTH-1:0]     row_clk;
  logic [CONTEXT_W-1:0] rows [DEPTH];

  assign write = bcast_valid & bcast_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(write);
    end
  end

  // storage rows
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic [CONTEXT_W-1:0] row;

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (write_pointer == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[i])
    );

    always_ff @(posedge row_clk[i]) begin
      row <= bcast_context;
    end

    assign rows[i] = row;
  end

  // read ports
  assign lookup_src_port = rows[lookup_index][SRC_PORT_LSB +: PORT_W];
  assign edit_fields[0] = rows[edit_index[0]];
  assign edit_fields[1] = rows[edit_index[1]];

endmodule
