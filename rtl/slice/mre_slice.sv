// Port slice partition

module mre_slice
  import mre_pkg::*;
#(
  parameter int LANE_DEPTH = 20
) (
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic [1:0]                slice_id,

  // broadcast from the walker
  input  logic                      bcast_valid,
  input  logic [BCAST_W-1:0]        bcast_data,

  // returns to the walker
  output logic                      credit_node,
  output logic                      credit_packet,
  output logic                      count_valid,
  output logic [COUNT_W-1:0]        count_data,

  // port ready from the top's capture register
  input  logic [15:0]               rdy_port,

  // copy lanes 2s and 2s+1
  output logic [1:0]                lane_valid,
  output logic [2*COPY_W-1:0]       lane_data,

  // register bus
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_W-1:0]     cfg_addr,
  input  logic [CFG_DATA_W-1:0]     cfg_wdata,
  output logic                      cfg_ack,
  output logic [CFG_DATA_W-1:0]     cfg_rdata,

  // scan
  input  logic                      scan_en,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  // Six buffer slots cover the five cycles from a node's issue to the reuse
  // of its slot, so one node a cycle can pass the lookup.
  localparam int BUFFER_DEPTH = 6;
  localparam int CONTEXT_W = BCAST_W - BCAST_HANDLE_LSB;

  // broadcast capture
  logic                        node_valid;
  logic [BCAST_W-1:0]          node_word;
  logic                        bcast_clk;

  // node queue to lookup
  logic                        node_read;
  logic                        node_available;
  logic [BCAST_HANDLE_LSB-1:0] node_data;

  // packet context
  logic [3:0]                  lookup_index;
  logic [PORT_W-1:0]           lookup_src_port;
  logic [1:0][3:0]             edit_index;
  logic [1:0][CONTEXT_W-1:0]   edit_fields;

  // lookup to expander
  logic                        buffer_write;
  logic [BITMAP_W-1:0]         buffer_mask;
  logic [4:0]                  buffer_copies;
  logic                        buffer_last;
  logic [IF_W-1:0]             buffer_l3_if;
  logic [REP_ID_W-1:0]         buffer_rep_id;
  logic [VLAN_W-1:0]           buffer_vlan;
  logic [3:0]                  buffer_context;
  logic [1:0]                  buffer_pops;

  // lane queues
  logic [1:0]                  lane_room;
  logic [1:0]                  lane_write;
  logic [1:0][COPY_W-1:0]      lane_write_data;
  logic [1:0]                  head_valid;
  logic [1:0][3:0]             head_port;
  logic [1:0][COPY_W-1:0]      head_data;
  logic [1:0]                  head_read;

  // registers
  logic [BITMAP_W-1:0]         port_enable;
  logic [IF_W-1:0]             if_index;
  logic                        table_start;
  logic                        table_write;
  logic [31:0]                 table_wdata;
  logic                        table_done;
  logic [31:0]                 table_rdata;
  logic                        parity_error;
  logic                        unused_scan;

  // chains are stitched in the layout
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // Capture the broadcast before it is stored. Its ports keep only a
  // quarter of the cycle inside the partition.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= bcast_valid;
    end
  end

  mre_clock_gate u_bcast_gate (
    .clk       (clk_core),
    .enable    (bcast_valid),
    .scan_en   (scan_en),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    node_word <= bcast_data;
  end

  mre_slice_node_queue u_node_queue (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .bcast_valid    (node_valid),
    .bcast_node     (node_word[BCAST_HANDLE_LSB-1:0]),
    .read           (node_read),
    .node_available (node_available),
    .node_data      (node_data),
    .credit_node    (credit_node)
  );

  mre_slice_context #(
    .CONTEXT_W (CONTEXT_W)
  ) u_context (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bcast_valid     (node_valid),
    .bcast_first     (node_word[BCAST_FIRST_BIT]),
    .bcast_context   (node_word[BCAST_W-1:BCAST_HANDLE_LSB]),
    .lookup_index    (lookup_index),
    .lookup_src_port (lookup_src_port),
    .edit_index      (edit_index),
    .edit_fields     (edit_fields)
  );

  mre_slice_lookup #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_lookup (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .slice_id         (slice_id),
    .node_available   (node_available),
    .node_read        (node_read),
    .node_data        (node_data),
    .context_index    (lookup_index),
    .context_src_port (lookup_src_port),
    .buffer_write     (buffer_write),
    .buffer_mask      (buffer_mask),
    .buffer_copies    (buffer_copies),
    .buffer_last      (buffer_last),
    .buffer_l3_if     (buffer_l3_if),
    .buffer_rep_id    (buffer_rep_id),
    .buffer_vlan      (buffer_vlan),
    .buffer_context   (buffer_context),
    .buffer_pops      (buffer_pops),
    .count_valid      (count_valid),
    .count_data       (count_data),
    .port_enable      (port_enable),
    .if_index         (if_index),
    .table_start      (table_start),
    .table_write      (table_write),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .parity_error     (parity_error)
  );

  mre_slice_expander #(
    .BUFFER_DEPTH (BUFFER_DEPTH),
    .CONTEXT_W    (CONTEXT_W)
  ) u_expander (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .node_write     (buffer_write),
    .node_mask      (buffer_mask),
    .node_copies    (buffer_copies),
    .node_last      (buffer_last),
    .node_l3_if     (buffer_l3_if),
    .node_rep_id    (buffer_rep_id),
    .node_vlan      (buffer_vlan),
    .node_context   (buffer_context),
    .node_pops      (buffer_pops),
    .context_index  (edit_index),
    .context_fields (edit_fields),
    .lane_room      (lane_room),
    .lane_write     (lane_write),
    .lane_data      (lane_write_data),
    .credit_packet  (credit_packet)
  );

  for (genvar q = 0; q < 2; q++) begin : g_lane
    mre_slice_lane_queue #(
      .DEPTH (LANE_DEPTH)
    ) u_queue (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (lane_write[q]),
      .write_data (lane_write_data[q]),
      .has_room   (lane_room[q]),
      .read       (head_read[q]),
      .head_valid (head_valid[q]),
      .head_port  (head_port[q]),
      .head_data  (head_data[q])
    );
  end

  mre_slice_departure u_departure (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rdy_port   (rdy_port),
    .head_valid (head_valid),
    .head_port  (head_port),
    .head_data  (head_data),
    .head_read  (head_read),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

  mre_slice_registers u_registers (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .port_enable  (port_enable),
    .if_index     (if_index),
    .table_start  (table_start),
    .table_write  (table_write),
    .table_wdata  (table_wdata),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .parity_error (parity_error)
  );

endmodule
