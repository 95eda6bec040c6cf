// Port slice partition

module mre_slice
  import mre_pkg::*;
#(
  parameter int LANE_DEPTH = 16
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

endmodule
