// Walker partition

module mre_walker
  import mre_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,

  // descriptor from the top's pin slice
  input  logic                      desc_valid,
  input  logic [DESC_W-1:0]         desc_data,
  output logic                      desc_ready,

  // release to the top's pin slice
  output logic                      rel_valid,
  output logic [REL_W-1:0]          rel_data,
  input  logic                      rel_ready,

  // broadcast to the four slices
  output logic                      bcast_valid,
  output logic [BCAST_W-1:0]        bcast_data,

  // returns from the four slices
  input  logic [3:0]                credit_node,
  input  logic [3:0]                credit_packet,
  input  logic [3:0]                count_valid,
  input  logic [4*COUNT_W-1:0]      count_data,

  // register bus
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_W-1:0]     cfg_addr,
  input  logic [CFG_DATA_W-1:0]     cfg_wdata,
  output logic                      cfg_ack,
  output logic [CFG_DATA_W-1:0]     cfg_rdata,

  // scan
  input  logic                      scan_en,
  input  logic [WALKER_CHAINS-1:0]  scan_in,
  output logic [WALKER_CHAINS-1:0]  scan_out
);

endmodule
