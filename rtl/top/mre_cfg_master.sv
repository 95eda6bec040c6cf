// Register bus master and top registers

module mre_cfg_master
  import mre_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // bridge from the fabric domain
  input  logic                      bridge_req,
  input  logic [13:0]               bridge_addr,
  input  logic                      bridge_write,
  input  logic [31:0]               bridge_wdata,
  input  logic                      bridge_live,
  output logic                      bridge_ack,
  output logic                      bridge_busy,
  output logic [31:0]               bridge_rdata,

  // register bus, walker on 0 and slice s on s+1
  output logic [4:0]                cfg_req,
  output logic [4:0]                cfg_write,
  output logic [5*CFG_ADDR_W-1:0]   cfg_addr,
  output logic [5*CFG_DATA_W-1:0]   cfg_wdata,
  input  logic [4:0]                cfg_ack,
  input  logic [5*CFG_DATA_W-1:0]   cfg_rdata,

  // copy of the walker's CONTROL.enable
  output logic                      desc_enable
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_4530;
  localparam logic [13:0] ID_WORD = 14'h000;
  localparam logic [13:0] SCRATCH_WORD = 14'h001;
  localparam logic [13:0] CONTROL_WORD = 14'h400;

  logic                    req_sync;
  logic                    take;
  logic                    take_clk;
  logic                    issue;
  logic                    issue_clk;
  logic                    waiting;
  logic [13:0]             access_addr;
  logic                    access_write;
  logic [31:0]             access_wdata;
  logic                    access_live;
  logic [3:0]              region;
  logic [4:0]              target;
  logic                    local_access;
  logic                    control_write;
  logic                    scratch_load;
  logic                    scratch_clk;
  logic [31:0]             scratch;
  logic [31:0]             local_rdata;
  logic [4:0]              ack_in;
  logic                    ack_clk;
  logic [5*CFG_DATA_W-1:0] rdata_in;
  logic                    answer;
  logic [31:0]             answer_rdata;
  logic                    rdata_load;
  logic                    rdata_clk;

  // request from the fabric domain
  mre_sync u_req_sync (
    .clk      (clk_core),
    .async_in (bridge_req),
    .sync_out (req_sync)
  );

  assign take = req_sync & ~bridge_busy;

  // copy the held request
  mre_clock_gate u_take_gate (
    .clk       (clk_core),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    access_addr <= bridge_addr;
    access_write <= bridge_write;
    access_wdata <= bridge_wdata;
    access_live <= bridge_live;
  end

  // Decode the region. An access that the fabric half raised after its
  // reset pin fell goes to no partition, is answered at once and has no
  // effect.
  assign region = access_addr[13:10];

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      target[p] = access_live & (region == 4'(p + 1));
    end
  end

  assign local_access = ~|target;

  // top registers
  always_comb begin
    local_rdata = '0;
    if (!access_write && access_addr == ID_WORD) begin
      local_rdata = ID_VALUE;
    end
    if (!access_write && access_addr == SCRATCH_WORD) begin
      local_rdata = scratch;
    end
  end

  // Open the scratch gate in reset as well, so that the reset still clears it.
  assign scratch_load = ~rst_n | (issue & access_live & access_write & (access_addr == SCRATCH_WORD));

  mre_clock_gate u_scratch_gate (
    .clk       (clk_core),
    .enable    (scratch_load),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= access_wdata;
    end
  end

  // Follow writes to the walker's CONTROL register, so that the descriptor
  // pin can hold desc_ready low while the engine is disabled. The copy
  // clears when a disabling write is sent and sets only when the walker has
  // answered an enabling one, so it is never high while the walker's bit is 0.
  assign control_write = access_live & access_write & (access_addr == CONTROL_WORD);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      desc_enable <= 1'b0;
    end else if (issue && control_write && !access_wdata[0]) begin
      desc_enable <= 1'b0;
    end else if (waiting && answer && control_write && access_wdata[0]) begin
      desc_enable <= 1'b1;
    end
  end

  // request registers, one set per partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_req <= '0;
    end else begin
      cfg_req <= issue ? target : 5'd0;
    end
  end

  // Load the request words only when a request is issued. A partition
  // reads them only under cfg_req, which rises on the same edge.
  mre_clock_gate u_issue_gate (
    .clk       (clk_core),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    for (int p = 0; p < 5; p++) begin
      cfg_write[p] <= access_write;
      cfg_addr[p*CFG_ADDR_W +: CFG_ADDR_W] <= {access_addr[9:0], 2'b00};
      cfg_wdata[p*CFG_DATA_W +: CFG_DATA_W] <= access_wdata;
    end
  end

  // answer registers, one set per partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ack_in <= '0;
    end else begin
      ack_in <= cfg_ack;
    end
  end

  // Take the read data only with an acknowledge, because it is read only
  // through an answer.
  mre_clock_gate u_ack_gate (
    .clk       (clk_core),
    .enable    (|cfg_ack),
    .scan_en   (scan_en),
    .gated_clk (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    rdata_in <= cfg_rdata;
  end

  assign answer = |(ack_in & target);

  always_comb begin
    answer_rdata = '0;
    for (int p = 0; p < 5; p++) begin
      if (target[p]) begin
        answer_rdata = answer_rdata | rdata_in[p*CFG_DATA_W +: CFG_DATA_W];
      end
    end
  end

  // handshake
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bridge_busy <= 1'b0;
      issue <= 1'b0;
      waiting <= 1'b0;
      bridge_ack <= 1'b0;
    end else begin
      bridge_busy <= take | (bridge_busy & ~(bridge_ack & ~req_sync));
      issue <= take;
      waiting <= (issue & ~local_access) | (waiting & ~answer);
      bridge_ack <= (issue & local_access) | (waiting & answer) | (bridge_ack & req_sync);
    end
  end

  // Keep the read data out of reset. It must stay still while the fabric
  // side samples it, even when a core reset drops bridge_ack meanwhile.
  assign rdata_load = (issue & local_access) | (waiting & answer);

  mre_clock_gate u_rdata_gate (
    .clk       (clk_core),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (issue && local_access) begin
      bridge_rdata <= local_rdata;
    end else begin
      bridge_rdata <= answer_rdata;
    end
  end

endmodule
