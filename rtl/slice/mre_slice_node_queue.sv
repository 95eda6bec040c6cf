// Slice node queue

module mre_slice_node_queue
  import mre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // broadcast
  input  logic                        bcast_valid,
  input  logic [BCAST_HANDLE_LSB-1:0] bcast_node,

  // lookup side, data valid the cycle after a read
  input  logic                        read,
  output logic                        node_available,
  output logic [BCAST_HANDLE_LSB-1:0] node_data,

  output logic                        credit_node
);

  localparam int NODE_FIELDS_W = BCAST_HANDLE_LSB;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [63:0] read_data;
  logic        unused_ok;

  // pointers carry a wrap bit so that 64 stored nodes differ from none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credit_node <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(bcast_valid);
      read_pointer <= read_pointer + 7'(read);
      credit_node <= read;
    end
  end

  assign node_available = (write_pointer != read_pointer);

  mre_regfile_64x64 u_nodes (
    .clk           (clk),
    .write_enable  (bcast_valid),
    .write_address (write_pointer[5:0]),
    .write_data    ({{(64 - NODE_FIELDS_W){1'b0}}, bcast_node}),
    .read_enable   (read),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

  assign node_data = read_data[NODE_FIELDS_W-1:0];
  assign unused_ok = ^read_data[63:NODE_FIELDS_W];

  // Judge the assertions only once a reset has acted, since a simulation
  // may start from any state. Nothing but the assertions reads this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the walker holds a credit for every stored node
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    bcast_valid |-> write_pointer - read_pointer != 7'd64);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read |-> node_available);

endmodule
