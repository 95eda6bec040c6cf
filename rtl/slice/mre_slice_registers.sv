// Slice registers

module mre_slice_registers
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // register bus
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  // register values
  output logic [BITMAP_W-1:0]   port_enable,
  output logic [IF_W-1:0]       if_index,

  // interface table access
  output logic                  table_start,
  output logic                  table_write,
  output logic [31:0]           table_wdata,
  input  logic                  table_done,
  input  logic [31:0]           table_rdata,
  input  logic                  parity_error
);

  localparam logic [CFG_ADDR_W-1:0] PORT_ENABLE_OFFSET = 12'h000;
  localparam logic [CFG_ADDR_W-1:0] IF_INDEX_OFFSET = 12'h004;
  localparam logic [CFG_ADDR_W-1:0] IF_DATA_OFFSET = 12'h008;
  localparam logic [CFG_ADDR_W-1:0] ERROR_OFFSET = 12'h00C;

  logic                  select_port_enable;
  logic                  select_if_index;
  logic                  select_if_data;
  logic                  select_error;
  logic                  if_parity;
  logic                  clear_parity;
  logic [CFG_DATA_W-1:0] register_value;
  logic                  request;
  logic                  request_write;
  logic [CFG_ADDR_W-1:0] request_addr;
  logic [CFG_DATA_W-1:0] request_wdata;
  logic                  request_clk;

  // Capture the request before decoding it. The bus ports keep only a
  // quarter of the cycle inside the partition. The write data stays for
  // the read-modify-write of a table row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  mre_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (cfg_req),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  assign table_wdata = request_wdata;

  // decode
  assign select_port_enable = (request_addr == PORT_ENABLE_OFFSET);
  assign select_if_index = (request_addr == IF_INDEX_OFFSET);
  assign select_if_data = (request_addr == IF_DATA_OFFSET);
  assign select_error = (request_addr == ERROR_OFFSET);
  assign clear_parity = request & request_write & select_error & request_wdata[0];

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      if_index <= '0;
      if_parity <= 1'b0;
      table_start <= 1'b0;
      table_write <= 1'b0;
    end else begin
      if (request & request_write & select_port_enable) begin
        port_enable <= request_wdata[BITMAP_W-1:0];
      end
      if (request & request_write & select_if_index) begin
        if_index <= request_wdata[IF_W-1:0];
      end
      if_parity <= parity_error | (if_parity & ~clear_parity);
      table_start <= request & select_if_data;
      if (request & select_if_data) begin
        table_write <= request_write;
      end
    end
  end

  // read data
  always_comb begin
    register_value = '0;
    if (select_port_enable) begin
      register_value[BITMAP_W-1:0] = port_enable;
    end
    if (select_if_index) begin
      register_value[IF_W-1:0] = if_index;
    end
    if (select_error) begin
      register_value[0] = if_parity;
    end
  end

  // acknowledge registers next cycle, tables when done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= (request & ~select_if_data) | table_done;
      if (table_done) begin
        cfg_rdata <= table_write ? '0 : table_rdata;
      end else if (request & ~request_write) begin
        cfg_rdata <= register_value;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
