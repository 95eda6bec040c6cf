// Kasungu-MRE top level

module mre_top
  import mre_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_fabric,
  input  logic                      rst_fabric_n,

  // descriptor
  input  logic                      desc_valid,
  input  logic [DESC_W-1:0]         desc_data,
  output logic                      desc_ready,

  // release
  output logic                      rel_valid,
  output logic [REL_W-1:0]          rel_data,
  input  logic                      rel_ready,

  // copy lanes and port ready
  output logic [7:0]                lane_valid,
  output logic [8*COPY_W-1:0]       lane_data,
  input  logic [63:0]               port_ready,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [15:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,

  // scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int SLICES = 4;

  // resets
  logic                       core_rst_n;
  logic                       fabric_rst_n;
  logic                       core_rst_fabric_n;
  logic                       walker_rst_n;
  logic [SLICES-1:0]          slice_rst_n;

  // bridge
  logic                       bridge_req;
  logic [13:0]                bridge_addr;
  logic                       bridge_write;
  logic [31:0]                bridge_wdata;
  logic                       bridge_live;
  logic                       bridge_ack;
  logic                       bridge_busy;
  logic [31:0]                bridge_rdata;

  // register bus, walker on 0 and slice s on s+1
  logic [4:0]                 cfg_req;
  logic [4:0]                 cfg_write;
  logic [5*CFG_ADDR_W-1:0]    cfg_addr;
  logic [5*CFG_DATA_W-1:0]    cfg_wdata;
  logic [4:0]                 cfg_ack;
  logic [5*CFG_DATA_W-1:0]    cfg_rdata;
  logic                       desc_enable;

  // descriptor and release
  logic                       desc_slice_ready;
  logic                       desc_slice_room;
  logic                       desc_take;
  logic                       walker_desc_valid;
  logic [DESC_W-1:0]          walker_desc_data;
  logic                       walker_desc_ready;
  logic                       walker_rel_valid;
  logic [REL_W-1:0]           walker_rel_data;
  logic                       walker_rel_ready;

  // broadcast and returns
  logic                       walker_bcast_valid;
  logic [BCAST_W-1:0]         walker_bcast_data;
  logic [SLICES-1:0]          bcast_valid;
  logic                       bcast_clk;
  logic [SLICES*BCAST_W-1:0]  bcast_data;
  logic [SLICES-1:0]          slice_credit_node;
  logic [SLICES-1:0]          slice_credit_packet;
  logic [SLICES-1:0]          slice_count_valid;
  logic [SLICES*COUNT_W-1:0]  slice_count_data;
  logic [SLICES-1:0]          credit_node;
  logic [SLICES-1:0]          credit_packet;
  logic [SLICES-1:0]          count_valid;
  logic [SLICES-1:0]          count_clk;
  logic [SLICES*COUNT_W-1:0]  count_data;

  // ready and lanes
  logic [63:0]                ready_capture;
  logic [7:0]                 slice_lane_valid;
  logic [8*COPY_W-1:0]        slice_lane_data;

  // scan
  logic [WALKER_CHAINS-1:0]   walker_scan_out;
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_out;

  // synchronize the resets
  mre_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_n)
  );

  mre_reset_sync u_fabric_reset_sync (
    .clk         (clk_fabric),
    .async_rst_n (rst_fabric_n),
    .sync_rst_n  (fabric_rst_n)
  );

  mre_reset_sync u_core_reset_fabric_sync (
    .clk         (clk_fabric),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_fabric_n)
  );

  // one reset stage per partition
  always_ff @(posedge clk_core) begin
    walker_rst_n <= core_rst_n;
    slice_rst_n <= {SLICES{core_rst_n}};
  end

  // AHB-Lite slave
  mre_ahb_slave u_ahb_slave (
    .clk_fabric    (clk_fabric),
    .rst_n         (fabric_rst_n),
    .rst_pin_n     (rst_fabric_n),
    .core_rst_n    (core_rst_fabric_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_live   (bridge_live),
    .bridge_ack    (bridge_ack),
    .bridge_busy   (bridge_busy),
    .bridge_rdata  (bridge_rdata)
  );

  // register bus master
  mre_cfg_master u_cfg_master (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_live  (bridge_live),
    .bridge_ack   (bridge_ack),
    .bridge_busy  (bridge_busy),
    .bridge_rdata (bridge_rdata),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .desc_enable  (desc_enable)
  );

  // Drive desc_ready from a flop of its own, high only when the engine is
  // enabled and the pin slice will have room. The room term repeats the
  // slice's own in_ready update, so desc_ready never exceeds in_ready.
  assign desc_take = desc_valid & desc_ready;
  assign desc_slice_room = walker_desc_ready | ~walker_desc_valid | (desc_slice_ready & ~desc_take);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= desc_enable & desc_slice_room;
    end
  end

  // check the room prediction
  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (!desc_ready || desc_slice_ready);
    end
  end

  // descriptor pin slice
  mre_reg_slice #(
    .WIDTH (DESC_W)
  ) u_desc_slice (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (desc_take),
    .in_data   (desc_data),
    .in_ready  (desc_slice_ready),
    .out_valid (walker_desc_valid),
    .out_data  (walker_desc_data),
    .out_ready (walker_desc_ready)
  );

  // release pin slice
  mre_reg_slice #(
    .WIDTH (REL_W)
  ) u_rel_slice (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (walker_rel_valid),
    .in_data   (walker_rel_data),
    .in_ready  (walker_rel_ready),
    .out_valid (rel_valid),
    .out_data  (rel_data),
    .out_ready (rel_ready)
  );

  // broadcast, one register per slice
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bcast_valid <= '0;
    end else begin
      bcast_valid <= {SLICES{walker_bcast_valid}};
    end
  end

  // Hold the broadcast words while no node is sent. A slice takes them
  // only under bcast_valid.
  mre_clock_gate u_bcast_gate (
    .clk       (clk_core),
    .enable    (walker_bcast_valid),
    .scan_en   (scan_en),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_data <= {SLICES{walker_bcast_data}};
  end

  // credits and counts
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      credit_node <= '0;
      credit_packet <= '0;
      count_valid <= '0;
    end else begin
      credit_node <= slice_credit_node;
      credit_packet <= slice_credit_packet;
      count_valid <= slice_count_valid;
    end
  end

  // Hold each slice's count until its next one. The walker takes it only
  // under count_valid.
  for (genvar s = 0; s < SLICES; s++) begin : g_count
    mre_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (slice_count_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (count_clk[s])
    );

    always_ff @(posedge count_clk[s]) begin
      count_data[s*COUNT_W +: COUNT_W] <= slice_count_data[s*COUNT_W +: COUNT_W];
    end
  end

  // port ready capture
  always_ff @(posedge clk_core) begin
    ready_capture <= port_ready;
  end

  // lane registers at the pins
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= slice_lane_valid;
    end
    lane_data <= slice_lane_data;
  end

  // walker
  mre_walker u_walker (
    .clk_core      (clk_core),
    .rst_n         (walker_rst_n),
    .desc_valid    (walker_desc_valid),
    .desc_data     (walker_desc_data),
    .desc_ready    (walker_desc_ready),
    .rel_valid     (walker_rel_valid),
    .rel_data      (walker_rel_data),
    .rel_ready     (walker_rel_ready),
    .bcast_valid   (walker_bcast_valid),
    .bcast_data    (walker_bcast_data),
    .credit_node   (credit_node),
    .credit_packet (credit_packet),
    .count_valid   (count_valid),
    .count_data    (count_data),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0 +: CFG_ADDR_W]),
    .cfg_wdata     (cfg_wdata[0 +: CFG_DATA_W]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0 +: CFG_DATA_W]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (walker_scan_out)
  );

  // slice 0
  mre_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[0]),
    .slice_id      (2'd0),
    .bcast_valid   (bcast_valid[0]),
    .bcast_data    (bcast_data[0*BCAST_W +: BCAST_W]),
    .credit_node   (slice_credit_node[0]),
    .credit_packet (slice_credit_packet[0]),
    .count_valid   (slice_count_valid[0]),
    .count_data    (slice_count_data[0*COUNT_W +: COUNT_W]),
    .rdy_port      (ready_capture[15:0]),
    .lane_valid    (slice_lane_valid[1:0]),
    .lane_data     (slice_lane_data[0*2*COPY_W +: 2*COPY_W]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_wdata     (cfg_wdata[1*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1*CFG_DATA_W +: CFG_DATA_W]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (slice_scan_out[3:0])
  );

  // slice 1
  mre_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[1]),
    .slice_id      (2'd1),
    .bcast_valid   (bcast_valid[1]),
    .bcast_data    (bcast_data[1*BCAST_W +: BCAST_W]),
    .credit_node   (slice_credit_node[1]),
    .credit_packet (slice_credit_packet[1]),
    .count_valid   (slice_count_valid[1]),
    .count_data    (slice_count_data[1*COUNT_W +: COUNT_W]),
    .rdy_port      (ready_capture[31:16]),
    .lane_valid    (slice_lane_valid[3:2]),
    .lane_data     (slice_lane_data[1*2*COPY_W +: 2*COPY_W]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_wdata     (cfg_wdata[2*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2*CFG_DATA_W +: CFG_DATA_W]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (slice_scan_out[7:4])
  );

  // slice 2
  mre_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[2]),
    .slice_id      (2'd2),
    .bcast_valid   (bcast_valid[2]),
    .bcast_data    (bcast_data[2*BCAST_W +: BCAST_W]),
    .credit_node   (slice_credit_node[2]),
    .credit_packet (slice_credit_packet[2]),
    .count_valid   (slice_count_valid[2]),
    .count_data    (slice_count_data[2*COUNT_W +: COUNT_W]),
    .rdy_port      (ready_capture[47:32]),
    .lane_valid    (slice_lane_valid[5:4]),
    .lane_data     (slice_lane_data[2*2*COPY_W +: 2*COPY_W]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_wdata     (cfg_wdata[3*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3*CFG_DATA_W +: CFG_DATA_W]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (slice_scan_out[11:8])
  );

  // slice 3
  mre_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_n         (slice_rst_n[3]),
    .slice_id      (2'd3),
    .bcast_valid   (bcast_valid[3]),
    .bcast_data    (bcast_data[3*BCAST_W +: BCAST_W]),
    .credit_node   (slice_credit_node[3]),
    .credit_packet (slice_credit_packet[3]),
    .count_valid   (slice_count_valid[3]),
    .count_data    (slice_count_data[3*COUNT_W +: COUNT_W]),
    .rdy_port      (ready_capture[63:48]),
    .lane_valid    (slice_lane_valid[7:6]),
    .lane_data     (slice_lane_data[3*2*COPY_W +: 2*COPY_W]),
    .cfg_req       (cfg_req[4]),
    .cfg_write     (cfg_write[4]),
    .cfg_addr      (cfg_addr[4*CFG_ADDR_W +: CFG_ADDR_W]),
    .cfg_wdata     (cfg_wdata[4*CFG_DATA_W +: CFG_DATA_W]),
    .cfg_ack       (cfg_ack[4]),
    .cfg_rdata     (cfg_rdata[4*CFG_DATA_W +: CFG_DATA_W]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (slice_scan_out[15:12])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out = {3'b000, slice_scan_out, walker_scan_out};

endmodule
