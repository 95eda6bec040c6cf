// Slice lane queue

module mre_slice_lane_queue
  import mre_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // write from the editor
  input  logic              write,
  input  logic [COPY_W-1:0] write_data,
  output logic              has_room,

  // head to the departure logic
  input  logic              read,
  output logic              head_valid,
  output logic [3:0]        head_port,
  output logic [COPY_W-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      port_select;
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0]      row_clk;
  logic                  read_clk;
  logic [COPY_W-1:0]     selected [DEPTH];
  logic [3:0]            port_selected [DEPTH];

  // write pointer and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (write & ~read) begin
        count <= count + COUNT_BITS'(1);
      end else if (read & ~write) begin
        count <= count - COUNT_BITS'(1);
      end
    end
  end

  // Read pointers. The late read strobe gates their clock instead of
  // steering a multiplexer per bit. The port field has its own copy of the
  // pointer, because the full word loads the other one too heavily for the
  // departure decision.
  mre_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_select <= DEPTH'(1);
      port_select <= DEPTH'(1);
    end else begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      port_select <= {port_select[DEPTH-2:0], port_select[DEPTH-1]};
    end
  end

  // Count the copy in the editor's register as stored. The expander's next
  // copy reaches this queue one cycle after that one.
  assign has_room = write ? (count < COUNT_BITS'(DEPTH - 1)) : (count < COUNT_BITS'(DEPTH));
  assign head_valid = (count != '0);

  // storage rows
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic [COPY_W-1:0] row;

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[i])
    );

    always_ff @(posedge row_clk[i]) begin
      row <= write_data;
    end

    assign selected[i] = row & {COPY_W{read_select[i]}};
    assign port_selected[i] = row[COPY_PORT_LSB +: 4] & {4{port_select[i]}};
  end

  // read the head
  always_comb begin
    head_data = '0;
    head_port = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | selected[i];
      head_port = head_port | port_selected[i];
    end
  end

  // Judge the assertions only once a reset has acted, since a simulation
  // may start from any state. Nothing but the assertions reads this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // occupancy checks
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) write |-> count < COUNT_BITS'(DEPTH));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read |-> head_valid);

endmodule
