// AHB-Lite slave and fabric half of the bridge

module mre_ahb_slave (
  input  logic        clk_fabric,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // bridge to the core domain
  output logic        bridge_req,
  output logic [13:0] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  output logic        bridge_live,
  input  logic        bridge_ack,
  input  logic        bridge_busy,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAITING,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        ack_sync;
  logic        busy_sync;
  logic        core_in_reset;
  logic        bridge_idle;
  logic        transfer;
  logic        unsupported;
  logic        start;
  logic        start_clk;
  logic        hrdata_load;
  logic        hrdata_clk;
  logic        address_load;
  logic        address_clk;
  logic [13:0] access_addr;
  logic        access_write;

  // core side state
  mre_sync u_ack_sync (
    .clk      (clk_fabric),
    .async_in (bridge_ack),
    .sync_out (ack_sync)
  );

  mre_sync u_busy_sync (
    .clk      (clk_fabric),
    .async_in (bridge_busy),
    .sync_out (busy_sync)
  );

  assign core_in_reset = ~core_rst_n;
  assign bridge_idle = ~bridge_req & ~ack_sync & ~busy_sync;

  // classify the address phase
  assign transfer = ahb_hsel & ahb_htrans[1];
  assign unsupported = (ahb_hsize != 3'd2)
                     | (ahb_haddr[1:0] != 2'd0)
                     | ahb_haddr[15]
                     | (ahb_haddr[14] & ahb_haddr[13]);

  // next state
  always_comb begin
    next_state = state;
    case (state)
      PENDING: begin
        if (core_in_reset) begin
          next_state = ERROR_FIRST;
        end else if (bridge_idle) begin
          next_state = WAITING;
        end
      end
      WAITING: begin
        if (core_in_reset) begin
          next_state = ERROR_FIRST;
        end else if (ack_sync) begin
          next_state = DONE;
        end
      end
      ERROR_FIRST: begin
        next_state = ERROR_LAST;
      end
      default: begin
        if (ahb_hready && ahb_hreadyout) begin
          if (!transfer) begin
            next_state = IDLE;
          end else if (unsupported || core_in_reset) begin
            next_state = ERROR_FIRST;
          end else begin
            next_state = PENDING;
          end
        end
      end
    endcase
  end

  // state and response
  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      state <= next_state;
      ahb_hreadyout <= (next_state == IDLE) || (next_state == DONE) || (next_state == ERROR_LAST);
      ahb_hresp <= (next_state == ERROR_FIRST) || (next_state == ERROR_LAST);
    end
  end

  // Open the read data gate in reset as well, so that the reset still clears
  // ahb_hrdata.
  assign hrdata_load = ~rst_n | ((state == WAITING) & (next_state == DONE));

  mre_clock_gate u_hrdata_gate (
    .clk       (clk_fabric),
    .enable    (hrdata_load),
    .scan_en   (scan_en),
    .gated_clk (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= bridge_rdata;
    end
  end

  // address phase
  assign address_load = (next_state == PENDING) & (state != PENDING);

  mre_clock_gate u_address_gate (
    .clk       (clk_fabric),
    .enable    (address_load),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_addr <= ahb_haddr[15:2];
    access_write <= ahb_hwrite;
  end

  // Start only outside the fabric reset, because the bridge itself ignores
  // that reset and would otherwise run an access that the slave has dropped.
  assign start = rst_n && (state == PENDING) && (next_state == WAITING);

  // Only a core reset clears the request. A fabric reset leaves the bridge to
  // finish its handshake, so that the core side never takes a stale request.
  always_ff @(posedge clk_fabric) begin
    if (core_in_reset) begin
      bridge_req <= 1'b0;
    end else if (start) begin
      bridge_req <= 1'b1;
    end else if (ack_sync) begin
      bridge_req <= 1'b0;
    end
  end

  // Held request, stable while bridge_req is high. bridge_live samples the
  // fabric reset pin at the edge that takes the write data. The
  // synchronized reset clears the slave only at the third clk_fabric edge
  // after the pin falls, and a master reset with the pin may drive other
  // write data from the fall itself, so the core half performs the access
  // only if the pin was still high at that edge. The sample settles for
  // the request's two synchronizer stages before the core half takes it.
  mre_clock_gate u_start_gate (
    .clk       (clk_fabric),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    bridge_addr <= access_addr;
    bridge_write <= access_write;
    bridge_wdata <= ahb_hwdata;
    bridge_live <= rst_pin_n;
  end

endmodule
