// Slice departure and lane output

module mre_slice_departure
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // port ready from the top's capture register
  input  logic [15:0]            rdy_port,

  // lane queue heads
  input  logic [1:0]             head_valid,
  input  logic [1:0][3:0]        head_port,
  input  logic [1:0][COPY_W-1:0] head_data,
  output logic [1:0]             head_read,

  // lane output register
  output logic [1:0]             lane_valid,
  output logic [2*COPY_W-1:0]    lane_data
);

  logic [15:0]       ready_register;
  logic              oldest_queue;
  logic [1:0]        head_ready;
  logic              same_port;
  logic              old_ready;
  logic              young_ready;
  logic [COPY_W-1:0] old_copy;
  logic [COPY_W-1:0] young_copy;
  logic              leave_old;
  logic              leave_young;
  logic [1:0]        lane_clk;
  logic [COPY_W-1:0] lane_old;
  logic [COPY_W-1:0] lane_young;

  // ready register
  always_ff @(posedge clk) begin
    ready_register <= rdy_port;
  end

  // judge both heads, then order them
  assign head_ready[0] = head_valid[0] & ready_register[head_port[0]];
  assign head_ready[1] = head_valid[1] & ready_register[head_port[1]];
  assign same_port = (head_port[0] == head_port[1]);
  assign old_ready = oldest_queue ? head_ready[1] : head_ready[0];
  assign young_ready = oldest_queue ? head_ready[0] : head_ready[1];

  // decide departures
  assign leave_old = old_ready;
  assign leave_young = old_ready & young_ready & ~same_port;
  assign head_read[0] = oldest_queue ? leave_young : leave_old;
  assign head_read[1] = oldest_queue ? leave_old : leave_young;

  // track the queue holding the oldest copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_queue <= 1'b0;
      lane_valid <= 2'b00;
    end else begin
      oldest_queue <= oldest_queue ^ (leave_old & ~leave_young);
      lane_valid <= {leave_young, leave_old};
    end
  end

  // lane output register, the older copy on lane 0
  assign old_copy = oldest_queue ? head_data[1] : head_data[0];
  assign young_copy = oldest_queue ? head_data[0] : head_data[1];

  mre_clock_gate u_gate_old (
    .clk       (clk),
    .enable    (leave_old),
    .scan_en   (scan_en),
    .gated_clk (lane_clk[0])
  );

  mre_clock_gate u_gate_young (
    .clk       (clk),
    .enable    (leave_young),
    .scan_en   (scan_en),
    .gated_clk (lane_clk[1])
  );

  always_ff @(posedge lane_clk[0]) begin
    lane_old <= old_copy;
  end

  always_ff @(posedge lane_clk[1]) begin
    lane_young <= young_copy;
  end

  assign lane_data = {lane_young, lane_old};

  // Judge the assertions only once a reset has acted, since a simulation
  // may start from any state. Nothing but the assertions reads this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // departure rules
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    leave_old |-> ready_register[old_copy[COPY_PORT_LSB +: 4]]);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    leave_young |-> ready_register[young_copy[COPY_PORT_LSB +: 4]]);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) lane_valid[1] |-> lane_valid[0]);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    lane_valid[1] |-> lane_data[COPY_PORT_LSB +: 4] != lane_data[COPY_W + COPY_PORT_LSB +: 4]);

endmodule
