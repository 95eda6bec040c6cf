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

endmodule
