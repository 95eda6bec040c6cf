// Kasungu-MRE shared definitions

package mre_pkg;

  // descriptor fields
  localparam int DESC_W = 64;
  localparam int HANDLE_W = 19;
  localparam int LENGTH_W = 15;
  localparam int PORT_W = 6;
  localparam int IF_W = 12;
  localparam int GROUP_W = 12;
  localparam int DESC_HANDLE_LSB = 0;
  localparam int DESC_LENGTH_LSB = 19;
  localparam int DESC_SRC_PORT_LSB = 34;
  localparam int DESC_INGRESS_LSB = 40;
  localparam int DESC_GROUP_LSB = 52;

  // node table entry, one per 64-bit row
  localparam int NODE_W = 11;
  localparam int REP_ID_W = 16;
  localparam int NODE_LAST_BIT = 63;
  localparam int NODE_NEXT_LSB = 52;
  localparam int NODE_HAIRPIN_BIT = 51;
  localparam int NODE_L3_IF_LSB = 39;
  localparam int NODE_REP_ID_LSB = 23;
  localparam int NODE_PARITY_BIT = 22;

  // group head entry, four per 128-bit row
  localparam int HEAD_PTR_LSB = 0;
  localparam int HEAD_VALID_BIT = 11;
  localparam int HEAD_PARITY_BIT = 12;

  // interface entry, four per 128-bit row
  localparam int BITMAP_W = 16;
  localparam int VLAN_W = 12;
  localparam int IF_BITMAP_LSB = 0;
  localparam int IF_VLAN_LSB = 16;
  localparam int IF_VALID_BIT = 28;
  localparam int IF_PARITY_BIT = 29;

  // broadcast word, walker to slices
  localparam int BCAST_W = 83;
  localparam int BCAST_L3_IF_LSB = 0;
  localparam int BCAST_REP_ID_LSB = 12;
  localparam int BCAST_FIRST_BIT = 28;
  localparam int BCAST_LAST_BIT = 29;
  localparam int BCAST_DROP_BIT = 30;
  localparam int BCAST_HANDLE_LSB = 31;
  localparam int BCAST_LENGTH_LSB = 50;
  localparam int BCAST_SRC_PORT_LSB = 65;
  localparam int BCAST_INGRESS_LSB = 71;

  // copy word on a lane
  localparam int COPY_W = 96;
  localparam int COPY_PORT_LSB = 0;
  localparam int COPY_HANDLE_LSB = 4;
  localparam int COPY_LENGTH_LSB = 23;
  localparam int COPY_SRC_PORT_LSB = 38;
  localparam int COPY_INGRESS_LSB = 44;
  localparam int COPY_L3_IF_LSB = 56;
  localparam int COPY_VLAN_LSB = 68;
  localparam int COPY_REP_ID_LSB = 80;

  // release word and copy count
  localparam int COUNT_W = 17;
  localparam int REL_W = 36;

  // register bus
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;

  // credits
  localparam int NODE_QUEUE_DEPTH = 64;
  localparam int PACKET_CREDITS = 16;

  // scan chains per level
  localparam int WALKER_CHAINS = 4;
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 2;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int SCAN_CHAINS = WALKER_CHAINS + 4 * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

endpackage
