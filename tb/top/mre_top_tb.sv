// Kasungu-MRE top-level testbench

module mre_top_tb;

  import mre_pkg::*;
  import mre_top_model_pkg::*;
  import mre_top_scoreboard_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_SCRATCH = 16'h0004;
  localparam logic [15:0] CONTROL = 16'h1000;
  localparam logic [15:0] STATUS = 16'h1004;
  localparam logic [15:0] FENCE = 16'h1008;
  localparam logic [15:0] WALKER_ERROR = 16'h100C;
  localparam logic [15:0] HEAD_INDEX = 16'h1010;
  localparam logic [15:0] HEAD_DATA = 16'h1014;
  localparam logic [15:0] NODE_INDEX = 16'h1020;
  localparam logic [15:0] NODE_LOW = 16'h1024;
  localparam logic [15:0] NODE_HIGH = 16'h1028;
  localparam logic [15:0] PORT_ENABLE = 16'h0000;
  localparam logic [15:0] IF_INDEX = 16'h0004;
  localparam logic [15:0] IF_DATA = 16'h0008;
  localparam logic [15:0] SLICE_ERROR = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4530;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum int {
    BUS_OKAY,
    BUS_ERROR,
    BUS_IDLE,
    BUS_LATE_ERROR,
    BUS_EITHER
  } bus_expect_e;

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bus_expect_e expect_response;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    bit          error_wait;
    realtime     issued;
    realtime     done;
    int          token;
    table_e      kind;
    int          slice;
    int          index;
  } bus_transfer_t;

  // run settings
  string test_name;
  int    seed;
  real   core_period;
  real   fabric_period;
  bit    hairpin_rule;

  // clocks and resets
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;

  // dut ports
  logic                    desc_valid;
  logic [DESC_W-1:0]       desc_data;
  logic                    desc_ready;
  logic                    rel_valid;
  logic [REL_W-1:0]        rel_data;
  logic                    rel_ready;
  logic [7:0]              lane_valid;
  logic [8*COPY_W-1:0]     lane_data;
  logic [63:0]             port_ready;
  logic                    ahb_hsel;
  logic [15:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic [31:0]             ahb_hrdata;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  // reference model and scoreboard
  mre_top_model      model;
  mre_top_scoreboard board;

  // core side state
  longint      cycle;
  int          reset_edges;
  int          reset_quiet_edge;
  bit          reset_seen;
  bit          core_check;
  logic [DESC_W-1:0] desc_queue[$];
  int          desc_rate;
  int          rel_rate;
  bit          rel_alternate;
  int          ready_rate;
  logic [63:0] ready_hold;
  int          next_handle;
  int          traffic_left;
  int          traffic_groups[$];
  int          traffic_source;
  bit          control_on;
  bit          control_pending;
  bit          window_open;
  longint      window_copies;
  longint      window_accepts;
  longint      slice_copies[SLICES];
  longint      quarter_copies[SLICES][4];
  int          handle_bank[int];
  int          last_release_count;
  longint      bank_packets[4];
  longint      bank_copies[4];
  bit          order_log_on;
  longint      order_cycle[$];
  logic [1:0]  order_valid[$];
  int          order_port_low[$];
  int          order_port_high[$];

  // fabric side state
  longint      fabric_cycle;
  bit          fabric_seen;
  bit          fabric_check;
  int          fabric_low_edges;
  int          fabric_high_edges;
  bus_transfer_t bus_list[$];
  bit          bus_busy;
  bit          bus_active;
  bit          bus_started;
  int          bus_next;
  int          bus_in_data;
  int          bus_waited;
  int          bus_limit;
  int          sw_head_index;
  int          sw_node_index;
  logic [31:0] sw_node_low;
  int          sw_if_index[SLICES];
  int          table_waits_most;
  int          table_waits_least;
  bit          master_async;
  logic [31:0] master_reset_data;

  assign ahb_hready = ahb_hreadyout;

  mre_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (rel_ready),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .port_ready    (port_ready),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  mre_port_checker port_checker (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .core_check    (core_check),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .port_ready    (port_ready),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_ready     (rel_ready),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .fabric_check  (fabric_check),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // clocks
  initial begin
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    fabric_period = 2.5;
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    clk_fabric = 1'b0;
    #(0.37);
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  // report and finish

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void fail(string text);
    board.fail(text);
  endfunction

  task automatic abort(string text);
    board.fail(text);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    note($sformatf("%0d descriptors, %0d releases, %0d copies, %0d dropped by reset, %0d errors",
                   board.accepted, board.released, board.copies_seen, board.dropped, board.errors));
    $display("FIGURE cycles %0d", cycle);
    if (port_checker.failures > 0) note($sformatf("%0d port rules broken", port_checker.failures));
    if (board.errors == 0 && port_checker.failures == 0 && model.problem == "") $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // drive and watch the core-side ports

  function automatic int rep_of(int node);
    return (node * 2531 + 'h1234) & 'hFFFF;
  endfunction

  function automatic void push_desc(int group, int source = -1, int ingress = -1);
    int src;
    int length;
    src = source;
    if (src < 0) begin
      case (traffic_source)
        1: src = 16 * $urandom_range(3) + 15;
        2: src = 63;
        default: src = $urandom_range(63);
      endcase
    end
    if (ingress < 0) ingress = $urandom_range('hFFF, 'h800);
    length = $urandom_range('h7FFF, 1);
    desc_queue.push_back(make_descriptor(next_handle, length, src, ingress, group));
    next_handle = (next_handle + 1) % (1 << HANDLE_W);
  endfunction

  always @(posedge clk_core) begin
    bit taken;
    logic [63:0] ready_next;
    cycle++;
    board.cycle = cycle;
    taken = 1'b0;

    // follow a core reset at the pin
    if (!rst_core_n) begin
      reset_edges++;
      if (reset_edges == 1) reset_quiet_edge = 0;
      if (reset_quiet_edge == 0 && desc_ready === 1'b0 && rel_valid === 1'b0 && lane_valid === '0) begin
        reset_quiet_edge = reset_edges;
      end
      if (reset_edges == 4 && reset_seen) begin
        note($sformatf("outputs low from core reset edge %0d", reset_quiet_edge));
      end
      if (reset_edges == 4) begin
        board.flush();
        model.core_reset($realtime);
        control_on = 1'b0;
        control_pending = 1'b0;
        sw_head_index = 0;
        sw_node_index = 0;
        for (int s = 0; s < SLICES; s++) sw_if_index[s] = 0;
        reset_seen = 1'b1;
        core_check = 1'b1;
      end
      if (reset_edges >= 4 && (desc_ready !== 1'b0 || rel_valid !== 1'b0 || lane_valid !== '0)) begin
        fail($sformatf("core reset edge %0d: desc_ready %b rel_valid %b lane_valid %b", reset_edges, desc_ready,
                       rel_valid, lane_valid));
      end
    end else begin
      reset_edges = 0;
    end

    // take the transfers at the pins
    if (reset_seen && reset_edges < 4) begin
      if (desc_valid && desc_ready) begin
        board.accept(desc_data, $realtime);
        handle_bank[desc_handle(desc_data)] = desc_group(desc_data) / 1024;
        bank_packets[desc_group(desc_data) / 1024]++;
        void'(desc_queue.pop_front());
        taken = 1'b1;
        if (window_open) window_accepts++;
      end
      if (desc_ready && !control_on && !control_pending && reset_edges == 0) begin
        fail("desc_ready is high while CONTROL.enable is 0");
      end
      if (rel_valid && rel_ready) begin
        board.release_word(rel_data, $realtime);
        last_release_count = int'(rel_data[COUNT_W-1:0]);
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int lane = 2 * s; lane < 2 * s + 2; lane++) begin
          if (lane_valid[lane]) begin
            board.copy_word(s, lane_data[lane*COPY_W +: COPY_W], $realtime);
            slice_copies[s]++;
            quarter_copies[s][int'(lane_data[lane*COPY_W + COPY_L3_IF_LSB + 10 +: 2])]++;
            if (handle_bank.exists(int'(lane_data[lane*COPY_W + COPY_HANDLE_LSB +: HANDLE_W]))) begin
              bank_copies[handle_bank[int'(lane_data[lane*COPY_W + COPY_HANDLE_LSB +: HANDLE_W])]]++;
            end
          end
        end
      end
      if (window_open) window_copies += $countones(lane_valid);
      if (order_log_on && lane_valid[1:0] != 2'b00) begin
        order_cycle.push_back(cycle);
        order_valid.push_back(lane_valid[1:0]);
        order_port_low.push_back(int'(lane_data[0 +: 4]));
        order_port_high.push_back(int'(lane_data[COPY_W +: 4]));
      end
    end

    // offer the next descriptor
    if (traffic_left != 0 && desc_queue.size() < 2) begin
      push_desc(traffic_groups[$urandom_range(traffic_groups.size() - 1)]);
      if (traffic_left > 0) traffic_left--;
    end
    if (!desc_valid || taken) begin
      if (desc_queue.size() > 0 && (desc_rate >= 100 || $urandom_range(99) < desc_rate)) begin
        desc_valid <= 1'b1;
        desc_data <= desc_queue[0];
      end else begin
        desc_valid <= 1'b0;
        desc_data <= {$urandom, $urandom};
      end
    end

    // drive release ready
    if (rel_alternate) rel_ready <= !rel_ready;
    else rel_ready <= rel_rate >= 100 || $urandom_range(99) < rel_rate;

    // drive port ready
    ready_next = '1;
    if (ready_rate < 100) begin
      for (int p = 0; p < 64; p++) ready_next[p] = $urandom_range(99) < ready_rate;
    end
    port_ready <= ready_next & ~ready_hold;
  end

  // watch the fabric reset and master the AHB-Lite bus

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    if (!rst_fabric_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      if (fabric_seen && fabric_low_edges >= 4 && ahb_hreadyout !== 1'b0) begin
        fail($sformatf("ahb_hreadyout is high %0d fabric cycles into a fabric reset", fabric_low_edges));
      end
      if (fabric_low_edges >= 3) fabric_seen = 1'b1;
    end else begin
      if (fabric_high_edges == 0 && fabric_low_edges >= 4 && fabric_seen && ahb_hreadyout !== 1'b0) begin
        fail("ahb_hreadyout is high in the first fabric cycle after a fabric reset");
      end
      fabric_high_edges++;
      if (fabric_high_edges > 1) fabric_low_edges = 0;
    end
    fabric_check = fabric_seen;
  end

  function automatic string response_text(bit error);
    string text;
    text = "OKAY";
    if (error) text = "ERROR";
    return text;
  endfunction

  function automatic string direction(bus_transfer_t transfer);
    string text;
    text = "read";
    if (transfer.write) text = "write";
    return text;
  endfunction

  function automatic bit is_table_data(logic [15:0] address);
    if (address == HEAD_DATA || address == NODE_LOW || address == NODE_HIGH) return 1;
    return address >= 16'h2000 && address < 16'h6000 && address[11:0] == IF_DATA[11:0];
  endfunction

  function automatic bit bus_supported(bus_transfer_t transfer);
    return transfer.sel && transfer.trans[1] && transfer.size == 3'd2 && transfer.address[1:0] == 2'b00 &&
           transfer.address < 16'h6000;
  endfunction

  function automatic bus_transfer_t make_transfer(bit write, logic [15:0] address, logic [31:0] data = '0,
                                                  logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ,
                                                  bit sel = 1'b1);
    bus_transfer_t transfer;
    transfer.sel = sel;
    transfer.trans = trans;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.wdata = data;
    transfer.rdata = '0;
    transfer.error = 1'b0;
    transfer.aborted = 1'b0;
    transfer.waits = 0;
    transfer.error_wait = 1'b0;
    transfer.issued = 0;
    transfer.done = 0;
    transfer.token = -1;
    transfer.kind = TABLE_HEAD;
    transfer.slice = 0;
    transfer.index = 0;
    if (!sel || !trans[1]) transfer.expect_response = BUS_IDLE;
    else if (bus_supported(transfer)) transfer.expect_response = BUS_OKAY;
    else transfer.expect_response = BUS_ERROR;
    return transfer;
  endfunction

  // drive an address phase, or IDLE
  task automatic bus_present(int index);
    if (index < bus_list.size()) begin
      ahb_hsel <= bus_list[index].sel;
      ahb_htrans <= bus_list[index].trans;
      ahb_hwrite <= bus_list[index].write;
      ahb_haddr <= bus_list[index].address;
      ahb_hsize <= bus_list[index].size;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= IDLE;
      ahb_hwrite <= 1'b0;
      ahb_haddr <= 16'($urandom);
      ahb_hsize <= 3'd2;
    end
  endtask

  // note a table write once its address phase is taken, because a lookup may see it from then on
  function automatic void bus_start(int index);
    bus_transfer_t transfer;
    int slice;
    logic [11:0] offset;
    transfer = bus_list[index];
    transfer.issued = $realtime;
    transfer.token = -1;
    slice = int'(transfer.address[15:12]) - 2;
    offset = transfer.address[11:0];
    if (bus_supported(transfer) && transfer.write) begin
      if (transfer.address[15:12] == 4'h1) begin
        if (offset == HEAD_DATA[11:0]) begin
          transfer.kind = TABLE_HEAD;
          transfer.index = sw_head_index;
          transfer.token = model.begin_write(TABLE_HEAD, 0, sw_head_index, {32'h0, transfer.wdata}, $realtime);
        end
        if (offset == NODE_HIGH[11:0]) begin
          transfer.kind = TABLE_NODE;
          transfer.index = sw_node_index;
          transfer.token = model.begin_write(TABLE_NODE, 0, sw_node_index, {transfer.wdata, sw_node_low},
                                             $realtime);
        end
        if (offset == FENCE[11:0]) board.fence_issued($realtime);
        if (offset == CONTROL[11:0]) control_pending = 1'b1;
      end
      if (slice >= 0 && slice < SLICES) begin
        transfer.slice = slice;
        if (offset == IF_DATA[11:0]) begin
          transfer.kind = TABLE_INTERFACE;
          transfer.index = sw_if_index[slice];
          transfer.token = model.begin_write(TABLE_INTERFACE, slice, sw_if_index[slice], {32'h0, transfer.wdata},
                                             $realtime);
        end
        if (offset == PORT_ENABLE[11:0]) begin
          transfer.kind = TABLE_ENABLE;
          transfer.index = 0;
          transfer.token = model.begin_write(TABLE_ENABLE, slice, 0, {32'h0, transfer.wdata}, $realtime);
        end
      end
    end
    bus_list[index] = transfer;
  endfunction

  // check the response when the data phase ends and track the index registers
  function automatic void bus_complete(int index);
    bus_transfer_t transfer;
    int slice;
    logic [11:0] offset;
    transfer = bus_list[index];
    transfer.done = $realtime;
    transfer.rdata = ahb_hrdata;
    transfer.error = ahb_hresp;
    slice = int'(transfer.address[15:12]) - 2;
    offset = transfer.address[11:0];
    if (bus_supported(transfer) && transfer.write && !transfer.error) begin
      if (transfer.address[15:12] == 4'h1) begin
        if (offset == HEAD_INDEX[11:0]) sw_head_index = int'(transfer.wdata[11:0]);
        if (offset == NODE_INDEX[11:0]) sw_node_index = int'(transfer.wdata[10:0]);
        if (offset == NODE_LOW[11:0]) sw_node_low = transfer.wdata;
        if (offset == CONTROL[11:0]) control_on = transfer.wdata[0];
      end
      if (slice >= 0 && slice < SLICES && offset == IF_INDEX[11:0]) sw_if_index[slice] = int'(transfer.wdata[11:0]);
      if (transfer.token >= 0) model.finish_write(transfer.kind, transfer.slice, transfer.index, transfer.token, $realtime);
    end
    if (transfer.write && transfer.address == CONTROL) control_pending = 1'b0;
    if (bus_supported(transfer) && !transfer.error && is_table_data(transfer.address)) begin
      if (transfer.waits > table_waits_most) table_waits_most = transfer.waits;
      if (transfer.waits < table_waits_least) table_waits_least = transfer.waits;
    end

    case (transfer.expect_response)
      BUS_OKAY: begin
        if (transfer.error || transfer.waits == 0) begin
          fail($sformatf("%s %04h: %s after %0d wait states, expected OKAY after wait states",
                         direction(transfer), transfer.address, response_text(transfer.error),
                         transfer.waits));
        end
      end
      BUS_ERROR: begin
        if (!transfer.error || transfer.waits != 1 || !transfer.error_wait) begin
          fail($sformatf("%s %04h size %0d trans %0d: %s after %0d wait states, expected the two-cycle ERROR",
                         direction(transfer), transfer.address, transfer.size, transfer.trans,
                         response_text(transfer.error), transfer.waits));
        end
      end
      BUS_IDLE: begin
        if (transfer.error || transfer.waits != 0) begin
          fail($sformatf("idle transfer at %04h (sel %0d trans %0d): %s after %0d wait states, expected zero-wait OKAY",
                         transfer.address, transfer.sel, transfer.trans, response_text(transfer.error),
                         transfer.waits));
        end
      end
      BUS_LATE_ERROR: begin
        if (!transfer.error) begin
          fail($sformatf("%s %04h: OKAY, expected ERROR", direction(transfer), transfer.address));
        end
      end
      default: ;
    endcase
    bus_list[index] = transfer;
  endfunction

  // Run bus_list as back-to-back transfers. A fabric reset abandons the transfer in its data
  // phase, whose effect is then unknown. The master itself runs in the fabric always block,
  // because stimulus driven from a task at a clock edge reaches the design at that same edge.
  // The master is reset with rst_fabric_n, so from the first clk_fabric edge after the pin falls
  // it drives IDLE and inverted write data, and a slave that still takes ahb_hwdata then takes
  // data that no master meant to write. With master_async set, the master's registers are reset
  // asynchronously instead: cut_access drives IDLE and master_reset_data from the fall itself,
  // and the master holds them.
  task automatic bus_run(int limit = 4000);
    if (bus_busy) abort("two bus sequences at once");
    bus_busy = 1'b1;
    bus_next = 0;
    bus_in_data = -1;
    bus_waited = 0;
    bus_limit = limit;
    bus_started = 1'b0;
    bus_active = 1'b1;
    do @(negedge clk_fabric); while (bus_active);
    bus_busy = 1'b0;
  endtask

  always @(posedge clk_fabric) begin
    if (bus_active) begin
      if (!bus_started) begin
        bus_present(bus_next);
        ahb_hwdata <= $urandom;
        bus_started = 1'b1;
      end else if (!rst_fabric_n) begin
        if (bus_in_data >= 0) bus_list[bus_in_data].aborted = 1'b1;
        for (int i = bus_next; i < bus_list.size(); i++) bus_list[i].aborted = 1'b1;
        bus_present(bus_list.size());
        ahb_hwdata <= master_async ? master_reset_data : ~ahb_hwdata;
        bus_active = 1'b0;
      end else if (ahb_hreadyout) begin
        if (bus_in_data >= 0) bus_complete(bus_in_data);
        bus_in_data = -1;
        if (bus_next < bus_list.size()) begin
          bus_in_data = bus_next;
          bus_start(bus_in_data);
          ahb_hwdata <= bus_list[bus_in_data].wdata;
          bus_next++;
        end else begin
          ahb_hwdata <= $urandom;
        end
        bus_present(bus_next);
        if (bus_in_data < 0) bus_active = 1'b0;
      end else if (bus_in_data >= 0) begin
        bus_list[bus_in_data].waits++;
        if (ahb_hresp) bus_list[bus_in_data].error_wait = 1'b1;
      end
      bus_waited++;
      if (bus_active && bus_waited > bus_limit) begin
        abort($sformatf("bus transfer to %04h gets no response in %0d fabric cycles",
                        bus_list[bus_in_data < 0 ? 0 : bus_in_data].address, bus_limit));
      end
    end
  end

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, address, data));
    bus_run();
  endtask

  task automatic bus_read(logic [15:0] address, output logic [31:0] data);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b0, address));
    bus_run();
    data = bus_list[0].rdata;
  endtask

  task automatic bus_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== expected) fail($sformatf("%s at %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // access the tables

  function automatic logic [15:0] slice_base(int slice);
    return 16'h2000 + 16'(slice) * 16'h1000;
  endfunction

  task automatic head_write(int group, logic [31:0] entry);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, HEAD_INDEX, group));
    bus_list.push_back(make_transfer(1'b1, HEAD_DATA, entry));
    bus_run();
  endtask

  task automatic node_write(int node, logic [63:0] entry);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, NODE_INDEX, node));
    bus_list.push_back(make_transfer(1'b1, NODE_LOW, entry[31:0]));
    bus_list.push_back(make_transfer(1'b1, NODE_HIGH, entry[63:32]));
    bus_run();
  endtask

  task automatic interface_write(int slice, int l3_if, logic [31:0] entry);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, slice_base(slice) + IF_INDEX, l3_if));
    bus_list.push_back(make_transfer(1'b1, slice_base(slice) + IF_DATA, entry));
    bus_run();
  endtask

  task automatic enable_write(int slice, logic [15:0] mask);
    bus_write(slice_base(slice) + PORT_ENABLE, {16'h0, mask});
  endtask

  function automatic bit value_in(logic [63:0] value, logic [63:0] values[$]);
    foreach (values[i]) if (values[i] == value) return 1;
    return 0;
  endfunction

  task automatic head_check(int group);
    logic [63:0] values[$];
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, HEAD_INDEX, group));
    bus_list.push_back(make_transfer(1'b0, HEAD_DATA));
    bus_run();
    model.current(TABLE_HEAD, 0, group, $realtime, values);
    if (values.size() > 0 && !value_in({32'h0, bus_list[1].rdata}, values)) begin
      fail($sformatf("group head %0d reads %08h, expected %08h", group, bus_list[1].rdata, values[values.size()-1]));
    end
  endtask

  task automatic node_check(int node);
    logic [63:0] values[$];
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, NODE_INDEX, node));
    bus_list.push_back(make_transfer(1'b0, NODE_LOW));
    bus_list.push_back(make_transfer(1'b0, NODE_HIGH));
    bus_run();
    model.current(TABLE_NODE, 0, node, $realtime, values);
    if (values.size() > 0 && !value_in({bus_list[2].rdata, bus_list[1].rdata}, values)) begin
      fail($sformatf("node %0d reads %08h_%08h, expected %016h", node, bus_list[2].rdata, bus_list[1].rdata,
                     values[values.size()-1]));
    end
  endtask

  task automatic interface_check(int slice, int l3_if);
    logic [63:0] values[$];
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, slice_base(slice) + IF_INDEX, l3_if));
    bus_list.push_back(make_transfer(1'b0, slice_base(slice) + IF_DATA));
    bus_run();
    model.current(TABLE_INTERFACE, slice, l3_if, $realtime, values);
    if (values.size() > 0 && !value_in({32'h0, bus_list[1].rdata}, values)) begin
      fail($sformatf("slice %0d interface %0d reads %08h, expected %08h", slice, l3_if, bus_list[1].rdata,
                     values[values.size()-1]));
    end
  endtask

  // write one interface in every slice, with bit 16s+p of ports for port p of slice s
  task automatic set_interface(int l3_if, logic [63:0] ports, logic [3:0] valid = 4'hF, logic [3:0] corrupt = 4'h0);
    for (int s = 0; s < SLICES; s++) begin
      interface_write(s, l3_if, make_interface(ports[16*s +: 16], $urandom_range('hFFF), valid[s], corrupt[s],
                                               2'($urandom)));
    end
  endtask

  task automatic set_node(int node, bit last, int next, int l3_if, int rep_id = -1, bit hairpin = 0, bit corrupt = 0);
    if (rep_id < 0) rep_id = rep_of(node);
    node_write(node, make_node(last, next, hairpin, l3_if, rep_id, corrupt, 22'($urandom)));
  endtask

  task automatic set_head(int group, int head, bit valid = 1, bit corrupt = 0);
    head_write(group, make_head(head, valid, corrupt, 19'($urandom)));
  endtask

  // build a list on consecutive nodes from first_node, one node per interface
  task automatic set_list(int group, int first_node, int interfaces[$]);
    foreach (interfaces[i]) begin
      set_node(first_node + i, i == interfaces.size() - 1, first_node + i + 1, interfaces[i]);
    end
    set_head(group, first_node);
  endtask

  function automatic logic [63:0] random_ports(int per_slice_max, int lowest = 0);
    logic [63:0] ports;
    ports = '0;
    for (int s = 0; s < SLICES; s++) begin
      int count;
      count = $urandom_range(per_slice_max, lowest);
      for (int k = 0; k < count; k++) ports[16*s + $urandom_range(15)] = 1'b1;
    end
    return ports;
  endfunction

  task automatic start_engine(logic [15:0] enables = 16'hFFFF);
    for (int s = 0; s < SLICES; s++) enable_write(s, enables);
    bus_write(CONTROL, 32'h1);
  endtask

  // control the traffic

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // wait until every queued descriptor is taken, every packet released and the lanes quiet
  task automatic wait_idle(int limit = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(negedge clk_core);
      waited++;
      if (traffic_left == 0 && desc_queue.size() == 0 && !desc_valid && board.in_flight() == 0 && lane_valid == '0 &&
          !rel_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit) begin
        abort($sformatf("engine not idle after %0d cycles: %0d queued, %0d in flight, lanes %b", limit,
                        desc_queue.size(), board.in_flight(), lane_valid));
      end
    end
  endtask

  task automatic settle();
    if (traffic_left < 0) traffic_left = 0;
    wait_idle();
    board.drain($realtime);
  endtask

  task automatic traffic(int groups[$], int count = -1);
    traffic_groups = groups;
    traffic_left = count;
  endtask

  task automatic stop_traffic();
    traffic_left = 0;
  endtask

  task automatic check_errors(logic [3:0] walker, logic [3:0] slices[SLICES]);
    bus_check(WALKER_ERROR, {28'h0, walker}, "walker ERROR");
    for (int s = 0; s < SLICES; s++) bus_check(slice_base(s) + SLICE_ERROR, {31'h0, slices[s][0]}, "slice ERROR");
  endtask

  task automatic check_no_errors();
    logic [3:0] none[SLICES];
    for (int s = 0; s < SLICES; s++) none[s] = '0;
    check_errors(4'h0, none);
  endtask

  // measure throughput on groups of eight interfaces with four ports in every slice, then with
  // nodes of three and five ports in turn, so that nodes end halfway through a cycle

  task automatic test_workload();
    int lower_counts[3];
    int figures[4];
    string names[4];
    int lowest;
    lower_counts[0] = 2;
    lower_counts[1] = 3;
    lower_counts[2] = 4;

    // write the tables
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 8; i++) begin
        logic [63:0] ports;
        ports = '0;
        for (int s = 0; s < SLICES; s++) begin
          for (int j = 0; j < lower_counts[k]; j++) ports[16*s + (i + s + j) % 8] = 1'b1;
          for (int j = 0; j < 4 - lower_counts[k]; j++) ports[16*s + 8 + (i + s + j) % 7] = 1'b1;
        end
        set_interface('h100 + 16 * k + i, ports);
      end
      for (int i = 0; i < 8; i++) set_node(64 * k + 8 + i, i == 7, 64 * k + 9 + i, 'h100 + 16 * k + i);
      set_head(16 + k, 64 * k + 8);
      names[k] = $sformatf("split %0d and %0d", lower_counts[k], 4 - lower_counts[k]);
    end

    // three ports in ports 0 to 6 and five in ports 7 to 14, alternating node by node and slice by slice
    for (int i = 0; i < 8; i++) begin
      logic [63:0] ports;
      ports = '0;
      for (int s = 0; s < SLICES; s++) begin
        if ((i + s) % 2 == 0) for (int j = 0; j < 3; j++) ports[16*s + (i + s + 2 * j) % 7] = 1'b1;
        else for (int j = 0; j < 5; j++) ports[16*s + 7 + (i + s + 3 * j) % 8] = 1'b1;
        if ($countones(ports[16*s +: 16]) != ((i + s) % 2 == 0 ? 3 : 5)) abort("workload node ports overlap");
      end
      set_interface('h130 + i, ports);
    end
    for (int i = 0; i < 8; i++) set_node(64 * 3 + 8 + i, i == 7, 64 * 3 + 9 + i, 'h130 + i);
    set_head(19, 64 * 3 + 8);
    names[3] = "alternating 3 and 5";
    start_engine();
    traffic_source = 1;
    note("tables written, engine enabled");

    // send 100 packets of each pattern back to back
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    for (int k = 0; k < 4; k++) begin
      int groups[$];
      int seen_before;
      groups.push_back(16 + k);
      seen_before = board.copies_seen;
      traffic(groups, 100);
      while (board.copies_seen == seen_before) @(negedge clk_core);
      wait_cycles(100);
      window_copies = 0;
      window_open = 1'b1;
      wait_cycles(1000);
      window_open = 1'b0;
      figures[k] = int'(window_copies);
      note($sformatf("%s: %0d copies in 1000 cycles", names[k], figures[k]));
      settle();
    end

    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    lowest = figures[0];
    for (int k = 1; k < 4; k++) if (figures[k] < lowest) lowest = figures[k];
    $display("FIGURE copies_per_1000_cycles %0d", lowest);
    for (int k = 0; k < 4; k++) begin
      if (figures[k] < 8000) fail($sformatf("workload %s gives %0d copies per 1000 cycles, below 8000", names[k],
                                            figures[k]));
    end
    check_no_errors();
  endtask

  // check the bus protocol and the register map

  task automatic test_ahb();
    logic [15:0] unlisted[$];
    logic [15:0] unmapped[$];
    logic [31:0] expected[$];
    logic [31:0] data;
    logic [63:0] node_value;

    // read the reset values
    bus_check(TOP_ID, ID_VALUE, "ID");
    bus_check(TOP_SCRATCH, 32'h0, "SCRATCH");
    bus_check(CONTROL, 32'h0, "CONTROL");
    bus_check(STATUS, 32'h0, "STATUS");
    bus_check(WALKER_ERROR, 32'h0, "walker ERROR");
    bus_check(HEAD_INDEX, 32'h0, "HEAD_INDEX");
    bus_check(NODE_INDEX, 32'h0, "NODE_INDEX");
    for (int s = 0; s < SLICES; s++) begin
      bus_check(slice_base(s) + PORT_ENABLE, 32'h0, "PORT_ENABLE");
      bus_check(slice_base(s) + IF_INDEX, 32'h0, "IF_INDEX");
      bus_check(slice_base(s) + SLICE_ERROR, 32'h0, "slice ERROR");
    end
    note("reset values read");

    // check that unlisted offsets read 0 and ignore writes
    unlisted = '{16'h0008, 16'h000C, 16'h0100, 16'h0FFC, 16'h1018, 16'h101C, 16'h102C, 16'h1030, 16'h1FFC,
                 16'h2010, 16'h2FFC, 16'h3010, 16'h4800, 16'h5FFC};
    foreach (unlisted[i]) bus_write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) bus_check(unlisted[i], 32'h0, "unlisted offset");
    bus_check(TOP_SCRATCH, 32'h0, "SCRATCH after unlisted writes");
    bus_check(CONTROL, 32'h0, "CONTROL after unlisted writes");

    // write and read every field
    bus_write(TOP_SCRATCH, 32'hFFFF_FFFF);
    bus_check(TOP_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    bus_write(TOP_SCRATCH, 32'hA5C3_5A3C);
    bus_check(TOP_SCRATCH, 32'hA5C3_5A3C, "SCRATCH");
    bus_write(CONTROL, 32'hFFFF_FFFE);
    bus_check(CONTROL, 32'h0, "CONTROL");
    bus_write(CONTROL, 32'hFFFF_FFFF);
    bus_check(CONTROL, 32'h1, "CONTROL");
    bus_write(CONTROL, 32'h0);
    bus_write(HEAD_INDEX, 32'hFFFF_FFFF);
    bus_check(HEAD_INDEX, 32'h0000_0FFF, "HEAD_INDEX");
    bus_write(NODE_INDEX, 32'hFFFF_FFFF);
    bus_check(NODE_INDEX, 32'h0000_07FF, "NODE_INDEX");
    for (int s = 0; s < SLICES; s++) begin
      bus_write(slice_base(s) + IF_INDEX, 32'hFFFF_F000 | (32'h111 * s));
      bus_write(slice_base(s) + PORT_ENABLE, 32'hFFFF_0000 | (32'h1248 << s));
    end
    for (int s = 0; s < SLICES; s++) begin
      bus_check(slice_base(s) + IF_INDEX, 32'h111 * s, "IF_INDEX");
      bus_check(slice_base(s) + PORT_ENABLE, (32'h1248 << s) & 32'hFFFF, "PORT_ENABLE");
    end

    // check that read-only and write-1-to-clear fields ignore writes
    bus_write(TOP_ID, 32'h0);
    bus_check(TOP_ID, ID_VALUE, "ID after a write");
    bus_write(STATUS, 32'hFFFF_FFFF);
    bus_check(STATUS, 32'h0, "STATUS after a write");
    bus_write(WALKER_ERROR, 32'hFFFF_FFFF);
    bus_check(WALKER_ERROR, 32'h0, "walker ERROR after a write");
    bus_write(slice_base(2) + SLICE_ERROR, 32'hFFFF_FFFF);
    bus_check(slice_base(2) + SLICE_ERROR, 32'h0, "slice ERROR after a write");
    note("register fields checked");

    // send unsupported transfers, which end with ERROR and have no effect
    bus_write(TOP_SCRATCH, 32'h1234_5678);
    interface_write(1, 5, 32'h3000_0001);
    head_write(6, 32'h0000_0801);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus_list.delete();
      bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'hDEAD_0000 | size, 3'(size)));
      bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH, 32'h0, 3'(size)));
      bus_list.push_back(make_transfer(1'b1, HEAD_DATA, 32'hDEAD_0000 | size, 3'(size)));
      bus_run();
    end
    unmapped = '{16'h0005, 16'h0006, 16'h0007, 16'h1002, 16'h1015, 16'h2009, 16'h300B, 16'h6000, 16'h7FFC,
                 16'h8000, 16'hC004, 16'hFFFC};
    foreach (unmapped[i]) begin
      bus_list.delete();
      bus_list.push_back(make_transfer(1'b1, unmapped[i], 32'hBAD0_0000 | i));
      bus_list.push_back(make_transfer(1'b0, unmapped[i]));
      bus_run();
    end
    bus_check(TOP_SCRATCH, 32'h1234_5678, "SCRATCH after unsupported writes");
    bus_check(HEAD_INDEX, 32'h6, "HEAD_INDEX after unsupported writes");
    head_check(6);
    interface_check(1, 5);
    note("ERROR responses checked");

    // send transfers without select, IDLE and BUSY, which get zero-wait OKAY
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'h0BAD_0BAD, 3'd2, NONSEQ, 1'b0));
    bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'h0BAD_0BAD, 3'd2, IDLE, 1'b1));
    bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'h0BAD_0BAD, 3'd2, BUSY, 1'b1));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH, 32'h0, 3'd2, IDLE, 1'b1));
    bus_run();
    bus_check(TOP_SCRATCH, 32'h1234_5678, "SCRATCH after idle transfers");

    // run back-to-back transfers mixed with idle cycles and errors
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'h0000_0011));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
    bus_list.push_back(make_transfer(1'b1, HEAD_INDEX, 32'h0000_0ABC));
    bus_list.push_back(make_transfer(1'b0, HEAD_INDEX));
    bus_list.push_back(make_transfer(1'b0, TOP_ID));
    bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'h0000_0022));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH, 32'h0, 3'd2, IDLE, 1'b1));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH, 32'h0, 3'd2, BUSY, 1'b1));
    bus_list.push_back(make_transfer(1'b0, TOP_ID, 32'h0, 3'd2, SEQ));
    bus_list.push_back(make_transfer(1'b0, 16'h6000));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
    bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'h0000_0033, 3'd1));
    bus_list.push_back(make_transfer(1'b1, slice_base(3) + PORT_ENABLE, 32'h0000_8001));
    bus_list.push_back(make_transfer(1'b0, slice_base(3) + PORT_ENABLE));
    bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'h0000_0044, 3'd2, SEQ));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
    bus_run();
    expected = '{32'h0, 32'h11, 32'h0, 32'hABC, ID_VALUE, 32'h0, 32'h0, 32'h22, 32'h0, ID_VALUE, 32'h0, 32'h22,
                 32'h0, 32'h0, 32'h8001, 32'h0, 32'h44};
    foreach (expected[i]) begin
      if (!bus_list[i].write && bus_list[i].expect_response == BUS_OKAY && bus_list[i].rdata !== expected[i]) begin
        fail($sformatf("back-to-back transfer %0d reads %08h from %04h, expected %08h", i, bus_list[i].rdata,
                       bus_list[i].address, expected[i]));
      end
    end
    note("back-to-back transfers checked");

    // End reads in every bridge state: from the top, walker and slice regions, right behind a
    // write, and with ERROR responses between them. The port checker lets ahb_hrdata change only
    // at the end of a transfer.
    bus_write(TOP_SCRATCH, 32'h600D_CAFE);
    bus_write(HEAD_INDEX, 32'h0000_0123);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH, 32'h0, 3'd2, IDLE));
    bus_list.push_back(make_transfer(1'b0, 16'h6000));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH, 32'h0, 3'd2, BUSY));
    bus_list.push_back(make_transfer(1'b0, HEAD_INDEX));
    bus_list.push_back(make_transfer(1'b0, HEAD_INDEX, 32'h0, 3'd0));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH, 32'h0, 3'd2, IDLE, 1'b0));
    bus_list.push_back(make_transfer(1'b1, slice_base(2) + PORT_ENABLE, 32'h0000_0F0F));
    bus_list.push_back(make_transfer(1'b0, slice_base(2) + PORT_ENABLE));
    bus_list.push_back(make_transfer(1'b0, TOP_ID, 32'h0, 3'd2, SEQ));
    bus_list.push_back(make_transfer(1'b0, TOP_ID, 32'h0, 3'd2, IDLE));
    bus_run();
    expected = '{32'h600D_CAFE, 32'h600D_CAFE, 32'h0, 32'h600D_CAFE, 32'h123, 32'h0, 32'h123, 32'h0, 32'h0F0F,
                 ID_VALUE, ID_VALUE};
    foreach (expected[i]) begin
      if (!bus_list[i].write && bus_list[i].expect_response != BUS_ERROR && bus_list[i].rdata !== expected[i]) begin
        fail($sformatf("transfer %0d (%s at %04h) ends with read data %08h, expected %08h", i,
                       bus_list[i].expect_response == BUS_IDLE ? "idle" : "read", bus_list[i].address,
                       bus_list[i].rdata, expected[i]));
      end
    end
    note("read data held across idle transfers and ERROR responses");

    // access the tables through the index and data registers
    node_value = make_node(1'b1, 3, 1'b0, 9, 'hBEEF, 1'b0, 22'h2AAAAA);
    head_write(12, make_head(77, 1'b1, 1'b0, 19'h5A5A5));
    node_write(77, node_value);
    interface_write(2, 9, make_interface(16'h8421, 'h321, 1'b1, 1'b0, 2'b10));
    head_check(12);
    node_check(77);
    interface_check(2, 9);
    bus_read(NODE_LOW, data);
    bus_check(NODE_HIGH, node_value[63:32], "NODE_DATA_HI");
    check_no_errors();
    bus_check(STATUS, 32'h0, "STATUS");
  endtask

  // check table readback and row updates, alone and under traffic

  task automatic test_tables();
    int groups[$];
    int idle_most;
    int allowed;

    // write one head row entry by entry
    for (int g = 'h104; g < 'h108; g++) head_write(g, make_head($urandom_range('h7FF), g[0], g[1], 19'($urandom)));
    for (int g = 'h104; g < 'h108; g++) head_check(g);
    head_write('h106, make_head(5, 1'b1, 1'b0, 19'h7FFFF));
    for (int g = 'h104; g < 'h108; g++) head_check(g);

    // write and read nodes
    for (int n = 'h700; n < 'h704; n++) node_write(n, {$urandom, $urandom});
    for (int n = 'h700; n < 'h704; n++) node_check(n);

    // write one interface row in every slice, each slice holding different entries
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 'h204; i < 'h208; i++) interface_write(s, i, $urandom);
    end
    interface_write(3, 'h205, 32'hFFFF_FFFF);
    interface_write(0, 'h205, 32'h0);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 'h204; i < 'h208; i++) interface_check(s, i);
    end
    note($sformatf("readback without traffic checked, table accesses take %0d to %0d wait states",
                   table_waits_least, table_waits_most));
    idle_most = table_waits_most;
    table_waits_most = 0;

    // build lists for groups 8 to 11, which share one head row, on interfaces 40 to 43, which share one row
    for (int i = 0; i < 4; i++) set_interface(40 + i, random_ports(3, 1));
    set_interface(50, random_ports(2));
    for (int g = 0; g < 4; g++) begin
      int old_list[$];
      int new_list[$];
      old_list = '{40 + g, 40 + (g + 1) % 4};
      new_list = '{40 + (g + 2) % 4, 50, 40 + g};
      set_list(8 + g, 32 + 8 * g, old_list);
      foreach (new_list[i]) set_node(64 + 8 * g + i, i == 2, 64 + 8 * g + i + 1, new_list[i]);
    end
    start_engine();
    groups = '{8, 9, 10, 11};
    traffic(groups);
    wait_cycles(200);
    note("traffic running");

    // rewrite the head row entry by entry with lookups in between
    for (int g = 0; g < 4; g++) begin
      head_write(8 + g, make_head(64 + 8 * g, 1'b1, 1'b0, 19'($urandom)));
      wait_cycles($urandom_range(60, 10));
    end
    for (int g = 8; g < 12; g++) head_check(g);
    note("head row rewritten under traffic");

    // rewrite the interface row of slice 2 entry by entry
    for (int i = 0; i < 4; i++) begin
      interface_write(2, 40 + i, make_interface(16'($urandom), $urandom_range('hFFF), i != 3, 1'b0, 2'($urandom)));
      wait_cycles($urandom_range(60, 10));
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 40; i < 44; i++) interface_check(s, i);
    end
    note("interface row rewritten under traffic");

    // write and read unreachable nodes under traffic
    for (int n = 'h710; n < 'h714; n++) node_write(n, {$urandom, $urandom});
    for (int n = 'h710; n < 'h714; n++) node_check(n);
    for (int n = 32; n < 34; n++) node_check(n);
    // Allow a busy table 16 core cycles of delay, plus one fabric cycle of synchronizer phase.
    allowed = idle_most + int'($ceil(16.0 * core_period / fabric_period)) + 1;
    note($sformatf("under traffic, table accesses take up to %0d wait states", table_waits_most));
    if (table_waits_most > allowed) begin
      fail($sformatf("a table access under traffic takes %0d wait states, %0d allowed", table_waits_most, allowed));
    end
    wait_cycles(100);
    settle();
    check_no_errors();

    // write and read an entry in each quarter of the interface table in every slice, a value then its complement
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int q = 0; q < 4; q++) begin
          logic [31:0] value;
          value = 32'hA5C3_0F96 ^ {4'(s), 4'(q), 24'h5A5A5A} ^ {20'h0, 12'(q * 'h111 + s)};
          if (round == 1) value = ~value;
          interface_write(s, 'h400 * q + 'h0A5, value);
          interface_write(s, 'h400 * q + 'h35A, $urandom);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int q = 0; q < 4; q++) begin
          interface_check(s, 'h400 * q + 'h0A5);
          interface_check(s, 'h400 * q + 'h35A);
        end
      end
    end
    note("interface entries in every quarter read back");

    // send lists that name interfaces in every quarter
    for (int q = 0; q < 4; q++) begin
      set_interface('h400 * q + 'h0A5, random_ports(4, 1));
      set_interface('h400 * q + 'h35A, random_ports(4, 1));
    end
    for (int s = 0; s < SLICES; s++) for (int q = 0; q < 4; q++) quarter_copies[s][q] = 0;
    set_list('h20, 'h180, '{'h0A5, 'h4A5, 'h8A5, 'hCA5});
    set_list('h21, 'h188, '{'hF5A, 'hB5A, 'h75A, 'h35A});
    set_list('h22, 'h190, '{'h8A5});
    set_list('h23, 'h198, '{'hCA5, 'h8A5, 'hB5A, 'h0A5, 'hF5A});
    set_list('h24, 'h1A0, '{'hB5A});
    groups = '{'h20, 'h21, 'h22, 'h23, 'h24};
    traffic(groups, 200);
    wait_idle();
    board.drain($realtime);
    for (int s = 0; s < SLICES; s++) begin
      note($sformatf("slice %0d: %0d, %0d, %0d and %0d copies on interfaces of quarters 0 to 3", s,
                     quarter_copies[s][0], quarter_copies[s][1], quarter_copies[s][2], quarter_copies[s][3]));
      for (int q = 0; q < 4; q++) begin
        if (quarter_copies[s][q] == 0) fail($sformatf("slice %0d sends no copy on interfaces %03h to %03h", s,
                                                      'h400 * q, 'h400 * q + 'h3FF));
      end
    end
    check_no_errors();
    head_banks();
    busy_table_waits();
  endtask

  // Groups 1024 b to 1024 b + 1023 have their heads in head bank b. Write and read an entry in two
  // rows of every bank, then send lists whose heads lie in every bank and in every entry of a row.
  task automatic head_banks();
    int groups[$];
    int interfaces[$];
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 4; b++) begin
        logic [31:0] value;
        value = 32'h5A3C_C3A5 ^ {4'(b), 28'h0} ^ 32'(b * 'h1111);
        if (round == 1) value = ~value;
        head_write('h400 * b + 'h0A6, value);
        head_write('h400 * b + 'h359, $urandom);
      end
      for (int b = 0; b < 4; b++) begin
        head_check('h400 * b + 'h0A6);
        head_check('h400 * b + 'h359);
      end
    end
    note("group heads in every head bank read back");

    interfaces = '{'h0A5, 'h4A5, 'h8A5, 'hCA5, 'h35A, 'h75A, 'hB5A, 'hF5A};
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++) begin
        int list[$];
        int group;
        group = 'h400 * b + 'h1C4 + 'h124 * k + (b + 2 * k) % 4;
        list.delete();
        for (int i = 0; i <= (b + k) % 3; i++) list.push_back(interfaces[(2 * b + k + i) % 8]);
        set_list(group, 'h1C0 + 8 * (2 * b + k), list);
        groups.push_back(group);
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_packets[b] = 0;
      bank_copies[b] = 0;
    end
    traffic(groups, 160);
    wait_idle();
    board.drain($realtime);
    for (int b = 0; b < 4; b++) begin
      note($sformatf("head bank %0d: %0d packets, %0d copies", b, bank_packets[b], bank_copies[b]));
      if (bank_packets[b] == 0 || bank_copies[b] == 0) fail($sformatf("no copy of a group in head bank %0d", b));
    end
    for (int i = 0; i < groups.size(); i++) head_check(groups[i]);
    check_no_errors();
  endtask

  // Time one IF_DATA access on its own, after the bridge has gone idle, and count each
  // slice's copies from the request until the last lookups of the wait have left the lanes.
  task automatic timed_interface_access(int slice, bit write, int l3_if, logic [31:0] value, output int waits,
                                        output longint cycles, output longint copies[SLICES]);
    logic [63:0] values[$];
    longint start_cycle;
    longint start_copies[SLICES];
    bus_write(slice_base(slice) + IF_INDEX, l3_if);
    wait_cycles(24);

    start_cycle = cycle;
    start_copies = slice_copies;
    bus_list.delete();
    bus_list.push_back(make_transfer(write, slice_base(slice) + IF_DATA, value));
    bus_run();
    wait_cycles(10);
    waits = bus_list[0].waits;
    cycles = cycle - start_cycle;
    for (int s = 0; s < SLICES; s++) copies[s] = slice_copies[s] - start_copies[s];

    // check the read data
    if (!write) begin
      model.current(TABLE_INTERFACE, slice, l3_if, $realtime, values);
      if (values.size() > 0 && !value_in({32'h0, bus_list[0].rdata}, values)) begin
        fail($sformatf("slice %0d interface %0d reads %08h, expected %08h", slice, l3_if, bus_list[0].rdata,
                       values[values.size()-1]));
      end
    end
  endtask

  // Time IF_DATA reads and writes on the idle engine, then again while a walk keeps every slice
  // issuing a node in every cycle, so that each access must wait its full 16 cycles.
  task automatic busy_table_waits();
    int idle_waits[SLICES][2];
    int busy_waits;
    int difference;
    int lowest;
    int highest;
    int list[$];
    int groups[$];
    longint cycles;
    longint copies[SLICES];
    logic [31:0] entry;
    string kind;

    // one port in every slice for each of four interfaces, never port 15, which is the source
    for (int i = 0; i < 4; i++) begin
      logic [63:0] ports;
      ports = '0;
      for (int s = 0; s < SLICES; s++) ports[16*s + 3*s + i] = 1'b1;
      set_interface('h6A0 + i, ports);
    end
    for (int n = 0; n < 24; n++) list.push_back('h6A0 + n % 4);
    set_list('h30, 'h400, list);

    // time the accesses on the idle engine
    for (int s = 0; s < SLICES; s++) begin
      for (int write = 0; write < 2; write++) begin
        entry = make_interface(16'($urandom), $urandom_range('hFFF), 1'b1, 1'b0, 2'($urandom));
        timed_interface_access(s, write, 'h6B0 + s, entry, idle_waits[s][write], cycles, copies);
      end
    end
    note($sformatf("idle engine: IF_DATA reads take %0d, %0d, %0d and %0d wait states, writes %0d, %0d, %0d and %0d",
                   idle_waits[0][0], idle_waits[1][0], idle_waits[2][0], idle_waits[3][0], idle_waits[0][1],
                   idle_waits[1][1], idle_waits[2][1], idle_waits[3][1]));

    // A busy slice claims the 16th cycle of waiting and an idle one the first, so an access under
    // the walk takes 15 core cycles longer. The request synchronizer moves each access by up to one
    // core cycle and the count in fabric cycles rounds by up to one, which gives these bounds. A
    // claim in the 8th cycle of waiting gives at most 4 more wait states.
    lowest = int'($floor(14.0 * core_period / fabric_period));
    highest = int'($ceil(16.0 * core_period / fabric_period));

    // start the walk
    traffic_source = 1;
    groups = '{'h30};
    traffic(groups);
    wait_cycles(200);
    note($sformatf("sustained walk running, an access under it must take %0d to %0d more wait states", lowest,
                   highest));

    // time the same accesses under the walk
    for (int s = 0; s < SLICES; s++) begin
      for (int write = 0; write < 2; write++) begin
        kind = write ? "write" : "read";
        entry = make_interface(16'($urandom), $urandom_range('hFFF), 1'b1, 1'b0, 2'($urandom));
        timed_interface_access(s, write, 'h6B0 + s, entry, busy_waits, cycles, copies);
        difference = busy_waits - idle_waits[s][write];
        note($sformatf("slice %0d %s: %0d wait states, %0d more than idle, %0d, %0d, %0d and %0d copies in %0d cycles",
                       s, kind, busy_waits, difference, copies[0], copies[1], copies[2], copies[3], cycles));

        // Require a copy in every cycle of the window, less one for each cycle that the access
        // holds the issue in its own slice, so that no claim could have come from a gap in the walk.
        for (int t = 0; t < SLICES; t++) begin
          if (copies[t] + 1 < cycles - (t == s ? 1 + write : 0)) begin
            fail($sformatf("walk not sustained: slice %0d sends %0d copies in %0d cycles around slice %0d's %s",
                           t, copies[t], cycles, s, kind));
          end
        end

        if (difference < lowest || difference > highest) begin
          fail($sformatf("slice %0d IF_DATA %s under the walk takes %0d more wait states than idle, expected %0d to %0d",
                         s, kind, difference, lowest, highest));
        end
      end
    end

    // stop the walk and check the written entries
    stop_traffic();
    traffic_source = 0;
    settle();
    for (int s = 0; s < SLICES; s++) interface_check(s, 'h6B0 + s);
    check_no_errors();
  endtask

  // check valid and ready on descriptors and releases

  task automatic test_flow();
    int one_node[$];
    int mixed[$];
    int accepted;

    // build one-node groups and longer lists
    for (int i = 0; i < 8; i++) begin
      logic [63:0] ports;
      ports = '0;
      for (int s = 0; s < SLICES; s++) ports[16 * s + (i + 3 * s) % 16] = 1'b1;
      set_interface('h60 + i, ports);
      set_node(200 + i, 1'b1, 0, 'h60 + i);
      set_head(32 + i, 200 + i);
      one_node.push_back(32 + i);
    end
    for (int g = 0; g < 4; g++) begin
      int list[$];
      for (int i = 0; i <= g + 1; i++) list.push_back('h60 + (g + 3 * i) % 8);
      set_list(40 + g, 220 + 8 * g, list);
      mixed.push_back(40 + g);
    end
    foreach (one_node[i]) mixed.push_back(one_node[i]);
    start_engine();
    traffic_source = 1;

    // measure one descriptor a cycle
    traffic(one_node, 700);
    wait_cycles(150);
    window_accepts = 0;
    window_open = 1'b1;
    wait_cycles(500);
    window_open = 1'b0;
    accepted = int'(window_accepts);
    note($sformatf("one-node groups: %0d descriptors in 500 cycles", accepted));
    $display("FIGURE descriptors_per_1000_cycles %0d", 2 * accepted);
    if (accepted < 500) fail($sformatf("one-node groups back to back take %0d descriptors in 500 cycles", accepted));
    settle();

    // change valid and ready at random every cycle
    traffic_source = 0;
    desc_rate = 50;
    rel_rate = 50;
    traffic(mixed, 500);
    wait_idle();
    note("random desc_valid and rel_ready done");

    // toggle release ready every cycle under one-node groups
    desc_rate = 100;
    rel_rate = 100;
    rel_alternate = 1'b1;
    traffic(one_node, 300);
    wait_idle();
    rel_alternate = 1'b0;

    // stall the releases for long stretches
    traffic(mixed);
    for (int k = 0; k < 4; k++) begin
      rel_rate = 0;
      wait_cycles(150);
      rel_rate = 100;
      wait_cycles(60);
    end
    desc_rate = 30;
    rel_rate = 20;
    wait_cycles(300);
    desc_rate = 100;
    rel_rate = 100;
    settle();
    check_no_errors();

    disable_under_traffic();
    check_no_errors();
  endtask

  // Clear CONTROL.enable while a descriptor of a two-node group is offered in every cycle. Every
  // descriptor taken at the pins, including those still in the top's pin slice when the write
  // arrives, must be walked, copied and released with the engine disabled, and no further one
  // may be taken. The descriptors still offered wait at the pins until the engine is enabled again.
  task automatic disable_under_traffic();
    int groups[$];
    int offsets[$];
    int accepted;
    int released;
    longint start;
    int latency;
    set_interface(10, 64'h0003_0003_0003_0003);
    set_list(1, 260, '{10, 10});
    groups = '{1};
    traffic_source = 1;

    // time one packet alone
    accepted = board.accepted;
    released = board.released;
    push_desc(1);
    for (int i = 0; i < 200 && board.accepted == accepted; i++) wait_cycles(1);
    start = cycle;
    for (int i = 0; i < 400 && board.released == released; i++) wait_cycles(1);
    latency = int'(cycle - start);
    if (board.released != released + 1) abort("a lone packet of group 1 gets no release in 400 cycles");
    wait_idle();
    board.drain($realtime);
    note($sformatf("group 1 alone: release %0d cycles after its descriptor", latency));

    offsets = '{6, 1, 9, 14, 23};
    foreach (offsets[k]) begin
      int held;
      int limit;
      int waited;
      int quiet;
      int last_release;
      int ready_cycles;
      longint copies;

      // disable the engine under traffic
      accepted = board.accepted;
      released = board.released;
      copies = board.copies_seen;
      traffic(groups);
      wait_cycles(offsets[k]);
      bus_write(CONTROL, 32'h0);
      stop_traffic();

      // Allow the packets still in flight one lone packet's latency and two cycles each behind
      // it, because every packet of group 1 takes two node reads and four copies in each slice,
      // with a margin of 16 cycles for node credits and the release slice.
      held = board.in_flight();
      limit = latency + 2 * held + 16;
      waited = 0;
      quiet = 0;
      last_release = -1;
      ready_cycles = 0;
      while (quiet < 40 && waited < limit + 40) begin
        wait_cycles(1);
        waited++;
        if (desc_ready !== 1'b0) ready_cycles++;
        if (last_release < 0 && board.in_flight() == 0) last_release = waited;
        if (board.in_flight() == 0 && lane_valid == '0) quiet++;
        else quiet = 0;
      end

      // check the packets and the pins before enabling again
      note($sformatf("CONTROL.enable cleared %0d cycles into traffic: %0d descriptors accepted, %0d released, %0d copies",
                     offsets[k], board.accepted - accepted, board.released - released, board.copies_seen - copies));
      if (last_release >= 0) begin
        note($sformatf("%0d packets in flight at the response, the last released %0d cycles later, %0d allowed", held,
                       last_release, limit));
      end
      if (board.in_flight() != 0) begin
        fail($sformatf("with CONTROL.enable 0, %0d of %0d accepted descriptors get no release in %0d cycles",
                       board.in_flight(), board.accepted - accepted, waited));
      end else begin
        if (last_release > limit) begin
          fail($sformatf("with CONTROL.enable 0, the last release comes %0d cycles after the response, %0d allowed",
                         last_release, limit));
        end
        board.drain($realtime);
      end
      if (ready_cycles > 0) fail($sformatf("desc_ready is high in %0d cycles with CONTROL.enable 0", ready_cycles));
      if (desc_valid !== 1'b1) fail("no descriptor is left waiting at the pins while the engine is disabled");
      bus_check(CONTROL, 32'h0, "CONTROL after the disabling write");

      // enable again and take the waiting descriptors
      bus_write(CONTROL, 32'h1);
      wait_idle();
      board.drain($realtime);
    end
  endtask

  // check broken lists and entries

  task automatic send_and_wait(int group, int count = 1, int source = -1, int ingress = -1);
    for (int i = 0; i < count; i++) push_desc(group, source, ingress);
    wait_idle();
  endtask

  task automatic test_errors();
    logic [3:0] slices[SLICES];
    logic [3:0] none[SLICES];
    int mixed[$];
    int hairpin_bit;
    for (int s = 0; s < SLICES; s++) none[s] = '0;

    // write the interfaces
    set_interface('h300, 64'h0002_0004_0008_0010);
    set_interface('h301, 64'h0100_0200_0400_0800);
    set_interface('h302, 64'h00F0_0F00_000F_F000, 4'b1011, 4'b0010);
    set_interface('h303, 64'h8000_0001_0000_0000, 4'b1100);

    // build the groups
    set_list(100, 'h10, '{'h300, 'h301});
    set_node('h20, 1'b0, 'h21, 'h303);
    set_node('h21, 1'b0, 'h20, 'h300);
    set_head(101, 'h20);
    set_node('h30, 1'b0, 'h31, 'h300);
    set_node('h31, 1'b0, 'h32, 'h301, -1, 1'b0, 1'b1);
    set_node('h32, 1'b1, 0, 'h300);
    set_head(102, 'h30);
    set_head(103, 'h10, 1'b0);
    set_head(104, 'h10, 1'b1, 1'b1);
    set_list(105, 'h40, '{'h302, 'h300});
    set_list(106, 'h50, '{'h301, 'h300, 'h303});
    set_node('h60, 1'b0, 'h61, 'h300, -1, 1'b0);
    set_node('h61, 1'b1, 0, 'h301, -1, 1'b1);
    set_head(107, 'h60);
    start_engine();
    check_no_errors();

    // walk a list with a cycle
    send_and_wait(100);
    send_and_wait(101);
    send_and_wait(100);
    check_errors(4'b0100, none);
    bus_write(WALKER_ERROR, 32'h0);
    bus_check(WALKER_ERROR, 32'h4, "walker ERROR after writing 0");
    bus_write(WALKER_ERROR, 32'h4);
    check_no_errors();
    note("walk limit checked");

    // walk into a node parity error
    send_and_wait(102);
    send_and_wait(100);
    check_errors(4'b0010, none);

    // look up a group head that is not valid, then one with a parity error
    send_and_wait(103);
    check_errors(4'b0010, none);
    send_and_wait(104);
    check_errors(4'b0011, none);
    bus_write(WALKER_ERROR, 32'h1);
    check_errors(4'b0010, none);
    bus_write(WALKER_ERROR, 32'h2);
    check_no_errors();
    note("head and node errors checked");

    // look up an interface that is not valid in slice 2 and has a parity error in slice 1
    send_and_wait(105, 2);
    slices = none;
    slices[1] = 4'b0001;
    check_errors(4'b0000, slices);
    bus_write(slice_base(1) + SLICE_ERROR, 32'h1);
    check_no_errors();

    // repeat the events while the sticky bits stay set
    send_and_wait(102);
    send_and_wait(104);
    send_and_wait(102);
    send_and_wait(105);
    slices[1] = 4'b0001;
    check_errors(4'b0011, slices);
    bus_write(WALKER_ERROR, 32'hF);
    bus_write(slice_base(1) + SLICE_ERROR, 32'hFFFF_FFFF);
    check_no_errors();

    // prune source ports and send a node on the packet's ingress interface
    send_and_wait(106, 1, 16 * 2 + 11);
    send_and_wait(106, 1, 16 * 0 + 4);
    send_and_wait(107, 1, 63, 'h300);
    send_and_wait(107, 1, 63, 'h301);
    hairpin_bit = hairpin_rule ? 8 : 0;
    check_errors(4'(hairpin_bit), none);
    if (hairpin_rule) bus_write(WALKER_ERROR, 32'h8);
    note("pruning checked");

    // mix every case but the cycle, with ready and release stalls
    mixed = '{100, 102, 103, 104, 105, 106, 107};
    ready_rate = 80;
    rel_rate = 70;
    traffic(mixed, 300);
    wait_idle();
    ready_rate = 100;
    rel_rate = 100;
    settle();
    slices[1] = 4'b0001;
    check_errors(4'b0011, slices);
    bus_write(WALKER_ERROR, 32'hF);
    bus_write(slice_base(1) + SLICE_ERROR, 32'h1);
    check_no_errors();

    parity_while_held();
    hairpin_tables();
    hairpin_cases();
  endtask

  // A node parity error in a walk that waits for node credits. A node with four ports in every
  // slice takes each slice two cycles, so once the node queues are full the walk, which could read
  // a node a cycle, runs on returned credits alone: a node read is mostly followed by a cycle
  // without credit, in which the walk holds its next pointer. A corrupt node that is not last then
  // aborts the walk while that pointer is held. The walk must end there with its closing node, the
  // next list must start, and the node behind the corrupt one must never be read.
  task automatic parity_while_held();
    logic [3:0] none[SLICES];
    int accepted;
    for (int s = 0; s < SLICES; s++) none[s] = '0;
    set_interface('h310, 64'h0F00_00F0_000F_0F00);
    set_interface('h311, 64'h0001_0001_0001_0001);
    for (int i = 0; i < 8; i++) set_node('h380 + i, i == 7, 'h381 + i, 'h310);
    set_head(109, 'h380);
    for (int i = 0; i < 5; i++) set_node('h390 + i, 1'b0, 'h391 + i, 'h310);
    set_node('h395, 1'b0, 'h396, 'h310, -1, 1'b0, 1'b1);
    set_node('h396, 1'b1, 0, 'h311);
    set_head(108, 'h390);
    accepted = board.accepted;
    for (int i = 0; i < 24; i++) push_desc(109, 63);
    for (int i = 0; i < 40; i++) begin
      push_desc(108, 63);
      push_desc(109, 63);
    end
    wait_idle();
    board.drain($realtime);
    note($sformatf("%0d packets, 40 of them with a corrupt node, on four-port nodes", board.accepted - accepted));
    check_errors(4'b0010, none);
    bus_write(WALKER_ERROR, 32'h2);
    check_no_errors();
  endtask

  // The hairpin rule of the ECO revision, selected with +hairpin: a node whose L3 interface equals
  // the packet's ingress interface gives no copy unless its hairpin bit is set, and the walk goes on.
  // ERROR.hairpin_drop (bit 3) is set by the first drop and stays set until software writes 1 to
  // it. The base revision keeps every copy, and bit 3 reads 0. Release counts are checked against
  // counts worked out here from the bitmaps, besides the scoreboard's check against the model.

  task automatic hairpin_tables();
    set_interface('h320, 64'h0010_0020_0040_0080);
    set_interface('h321, 64'h0300_0000_0C00_0003);
    set_interface('h322, 64'h0001_8000_0001_0100);
    set_interface('h324, 64'h0000_0000_0000_0008);
    set_interface('h325, 64'h0000_0200_0000_0000);
    // group 110: a node on the ingress interface between two others
    set_node('h340, 1'b0, 'h341, 'h320);
    set_node('h341, 1'b0, 'h342, 'h321);
    set_node('h342, 1'b1, 0, 'h322);
    set_head(110, 'h340);
    // group 111: the ingress interface with the hairpin bit set, then as the last node without it
    set_node('h348, 1'b0, 'h349, 'h321, -1, 1'b1);
    set_node('h349, 1'b1, 0, 'h321);
    set_head(111, 'h348);
    // group 112: every node on the ingress interface, none with the hairpin bit
    for (int i = 0; i < 3; i++) set_node('h350 + i, i == 2, 'h351 + i, 'h321);
    set_head(112, 'h350);
    // group 113: one node on the ingress interface with the hairpin bit
    set_node('h358, 1'b1, 0, 'h321, -1, 1'b1);
    set_head(113, 'h358);
    // group 115: a corrupt node on the ingress interface, then one that the walk must not reach
    set_node('h368, 1'b0, 'h369, 'h321, -1, 1'b0, 1'b1);
    set_node('h369, 1'b1, 0, 'h320);
    set_head(115, 'h368);
    // group 114: a cycle of two nodes, which ends at the walk limit of 2,048 nodes
    set_node('h360, 1'b0, 'h361, 'h324);
    set_node('h361, 1'b0, 'h360, 'h325);
    set_head(114, 'h360);
  endtask

  // send one packet from port 63 and check the count of its release
  task automatic hairpin_packet(int group, int ingress, int base_count, int eco_count, string what);
    int expected;
    int released;
    expected = hairpin_rule ? eco_count : base_count;
    released = board.released;
    push_desc(group, 63, ingress);
    wait_idle();
    if (board.released != released + 1) fail($sformatf("%s: %0d releases", what, board.released - released));
    else if (last_release_count != expected) begin
      fail($sformatf("%s: release count %0d, expected %0d", what, last_release_count, expected));
    end
    note($sformatf("%s: release count %0d", what, last_release_count));
  endtask

  task automatic hairpin_cases();
    logic [3:0] none[SLICES];
    logic [3:0] drop;
    int groups[$];
    for (int s = 0; s < SLICES; s++) none[s] = '0;
    drop = hairpin_rule ? 4'b1000 : 4'b0000;
    bus_write(WALKER_ERROR, 32'hF);
    check_no_errors();

    // no drop: a node on the ingress interface with the hairpin bit, and a packet from elsewhere
    hairpin_packet(113, 'h321, 6, 6, "hairpin bit set");
    hairpin_packet(110, 'h7FF, 14, 14, "no node on the ingress interface");
    check_no_errors();

    // the first drop sets the sticky bit; the walk goes on to the node behind
    hairpin_packet(110, 'h321, 14, 8, "middle node on the ingress interface");
    check_errors(drop, none);
    hairpin_packet(112, 'h321, 18, 0, "every node on the ingress interface");
    check_errors(drop, none);

    // writes of 0 to bit 3 keep it; a write of 1 clears it
    bus_write(WALKER_ERROR, 32'h0);
    check_errors(drop, none);
    bus_write(WALKER_ERROR, 32'hFFFF_FFF7);
    check_errors(drop, none);
    bus_write(WALKER_ERROR, 32'h8);
    check_no_errors();
    hairpin_packet(113, 'h321, 6, 6, "hairpin bit set, after the clear");
    check_no_errors();

    // a kept first node with the hairpin bit and a dropped last node set it again
    hairpin_packet(111, 'h321, 12, 6, "hairpin bit set, then the last node dropped");
    check_errors(drop, none);
    bus_write(WALKER_ERROR, 32'h8);
    check_no_errors();

    // a node that fails parity ends the walk as a node parity error and is never a hairpin copy
    hairpin_packet(115, 'h321, 0, 0, "corrupt node on the ingress interface");
    check_errors(4'b0010, none);
    bus_write(WALKER_ERROR, 32'h2);
    check_no_errors();

    // drops at the walk limit: the 2,048th node, then the 2,047th with the 2,048th kept
    hairpin_packet(114, 'h325, 2048, 1024, "walk limit, last node read on the ingress interface");
    check_errors(4'b0100 | drop, none);
    bus_write(WALKER_ERROR, 32'hC);
    check_no_errors();
    hairpin_packet(114, 'h324, 2048, 1024, "walk limit, the node before the last on the ingress interface");
    check_errors(4'b0100 | drop, none);
    bus_write(WALKER_ERROR, 32'hF);

    // the cases back to back with ready stalls, against the model
    groups = '{110, 111, 112, 113};
    ready_rate = 85;
    for (int i = 0; i < 60; i++) push_desc(groups[$urandom_range(3)], 63, $urandom_range(1) ? 'h321 : 'h320);
    wait_idle();
    ready_rate = 100;
    board.drain($realtime);
    check_errors(drop, none);
    bus_write(WALKER_ERROR, 32'hF);
    check_no_errors();
  endtask

  task automatic test_hairpin();
    hairpin_tables();
    start_engine();
    hairpin_cases();
  endtask

  // unlink, fence, poll and reuse while old packets are stalled

  task automatic poll_status(int expected, int limit, output int polls);
    logic [31:0] data;
    polls = 0;
    forever begin
      bus_read(STATUS, data);
      polls++;
      if (data[0] == expected[0]) break;
      if (polls >= limit) begin
        fail($sformatf("STATUS.fence_pending stays %0d after %0d reads", data[0], polls));
        break;
      end
    end
    if (data[0] == 1'b0) board.fence_cleared(bus_list[0].done);
  endtask

  task automatic test_fence();
    int polls;
    int groups[$];
    int accepted;

    // build old list A on nodes 0x100 and 0x101 and new list B on other nodes and interfaces
    set_interface('h400, 64'h0001_0002_0024_0002);
    set_interface('h401, 64'h0010_0100_0024_0001);
    set_interface('h410, 64'h0001_0002_0024_0002);
    set_interface('h411, 64'h0010_0100_0024_0001);
    set_interface('h420, 64'h0200_0200_0200_0200);
    set_node('h100, 1'b0, 'h101, 'h400, 'hA100);
    set_node('h101, 1'b1, 0, 'h401, 'hA101);
    set_node('h200, 1'b0, 'h201, 'h410, 'hB200);
    set_node('h201, 1'b1, 0, 'h411, 'hB201);
    set_node('h300, 1'b0, 'h301, 'h420, 'hC300);
    set_node('h301, 1'b1, 0, 'h420, 'hC301);
    set_head(200, 'h100);
    set_head(201, 'h300);
    start_engine();

    // fence with nothing in flight
    bus_write(FENCE, 32'h1);
    poll_status(0, 50, polls);
    fence_held_slice();

    // stall slice 1 under packets of group 200
    ready_hold = 64'h0000_0000_FFFF_0000;
    traffic_source = 2;
    for (int i = 0; i < 60; i++) push_desc(200);
    wait_cycles(400);
    accepted = board.accepted;
    note($sformatf("slice 1 held: %0d packets accepted, %0d released, %0d waiting at the pins", accepted,
                   board.released, desc_queue.size()));
    if (desc_queue.size() == 0) fail("holding slice 1 does not stall the engine");

    // unlink, then fence
    head_write(200, make_head('h200, 1'b1, 1'b0, 19'($urandom)));
    bus_write(FENCE, 32'h1);
    bus_check(STATUS, 32'h1, "STATUS after FENCE");
    wait_cycles(300);
    bus_check(STATUS, 32'h1, "STATUS while slice 1 is held");
    bus_write(FENCE, 32'h1);
    bus_check(STATUS, 32'h1, "STATUS after a second FENCE");
    wait_cycles(300);
    bus_check(STATUS, 32'h1, "STATUS while slice 1 is held");
    note("fence pending while stalled");

    // release the stall, wait for the fence and reuse node 0x101 and interface 0x401
    ready_hold = '0;
    poll_status(0, 400, polls);
    note($sformatf("fence cleared after %0d reads", polls));
    set_node('h101, 1'b1, 0, 'h401, 'hD101);
    set_interface('h401, 64'h8000_4000_2000_1000);
    set_node('h301, 1'b0, 'h101, 'h420, 'hC301);
    groups = '{200, 201};
    traffic(groups, 200);
    wait_idle();

    // repeat with the walk stalled by a single port
    ready_hold = 64'h0000_0000_0200_0000;
    for (int i = 0; i < 40; i++) push_desc(201);
    wait_cycles(300);
    set_head(201, 'h200);
    bus_write(FENCE, 32'h1);
    bus_check(STATUS, 32'h1, "STATUS after FENCE");
    wait_cycles(200);
    bus_check(STATUS, 32'h1, "STATUS while port 25 is held");
    ready_hold = '0;
    poll_status(0, 400, polls);
    set_node('h300, 1'b1, 0, 'h401, 'hE300);
    set_node('h101, 1'b1, 0, 'h420, 'hE101);
    set_head(201, 'h300);
    traffic(groups, 100);
    settle();
    bus_check(STATUS, 32'h0, "STATUS when idle");
    check_no_errors();

    // fence with nothing in flight after all the traffic: the fence covers no packet
    bus_write(FENCE, 32'h1);
    poll_status(0, 20, polls);
    note($sformatf("fence with nothing in flight cleared after %0d reads", polls));
  endtask

  // Hold slice 0 behind port 0 under a packet of 50 nodes with copies for ports 0 and 1 in slice 0.
  // Its lanes (2 x LANE_DEPTH copies), editor and node buffer (6 nodes) take about 30 of its nodes,
  // so slice 0 cannot look up its last node, while the walk ends (50 nodes fit the 64 node credits)
  // and the other slices finish it and the packets behind it. With two and then three packets in
  // flight only in slice 0, a FENCE must hold fence_pending at 1 until the port returns, and it must
  // clear after that, as it must for a FENCE with nothing in flight in between.
  task automatic fence_held_slice();
    int polls;
    int released;
    set_interface('h430, 64'h0000_0000_0020_0003);
    set_interface('h431, 64'h0000_0080_0000_0004);
    for (int i = 0; i < 50; i++) set_node('h500 + i, i == 49, 'h501 + i, 'h430, 'h5000 + i);
    set_head(202, 'h500);
    set_list(203, 'h540, '{'h431});
    for (int count = 2; count <= 3; count++) begin
      ready_hold = 64'h1;
      released = board.released;
      push_desc(202, 63);
      for (int i = 1; i < count; i++) push_desc(203, 63);
      wait_cycles(300);
      note($sformatf("port 0 held: %0d packets in flight, %0d released, %0d waiting at the pins", board.in_flight(),
                     board.released - released, desc_queue.size()));
      if (desc_queue.size() != 0 || board.in_flight() != count) begin
        fail($sformatf("%0d packets are not all accepted behind port 0", count));
      end
      if (board.released != released) fail("a packet held in slice 0 is released");
      bus_write(FENCE, 32'h1);
      bus_check(STATUS, 32'h1, $sformatf("STATUS with %0d packets held in slice 0", count));
      wait_cycles(200);
      bus_check(STATUS, 32'h1, $sformatf("STATUS with %0d packets held in slice 0 200 cycles later", count));
      ready_hold = '0;
      poll_status(0, 100, polls);
      note($sformatf("fence over %0d packets held in slice 0 cleared after %0d reads", count, polls));
      wait_idle();
      board.drain($realtime);
      bus_write(FENCE, 32'h1);
      poll_status(0, 20, polls);
    end
    check_no_errors();
  endtask

  // hold one port not ready for 10,000 cycles

  task automatic test_stall();
    int groups[$];
    int accepted_before;
    int copies_before;
    for (int i = 0; i < 6; i++) begin
      logic [63:0] ports;
      ports = random_ports(3, 1);
      ports[19] = i[0];
      set_interface('h500 + i, ports);
    end
    set_list(300, 'h80, '{'h500, 'h501, 'h502});
    set_list(301, 'h90, '{'h503, 'h504, 'h505, 'h501});
    set_list(302, 'hA0, '{'h502});
    start_engine();
    groups = '{300, 301, 302};
    ready_rate = 95;
    traffic(groups);
    wait_cycles(400);

    // hold port 19
    accepted_before = board.accepted;
    copies_before = board.copies_seen;
    ready_hold[19] = 1'b1;
    note("port 19 held not ready");
    wait_cycles(5000);
    window_copies = 0;
    window_open = 1'b1;
    wait_cycles(5000);
    window_open = 1'b0;
    note($sformatf("during the hold: %0d descriptors and %0d copies, %0d copies in its last 5000 cycles",
                   board.accepted - accepted_before, board.copies_seen - copies_before, window_copies));
    if (window_copies != 0) fail($sformatf("%0d copies leave late in the stall of port 19", window_copies));

    // release port 19
    ready_hold[19] = 1'b0;
    wait_cycles(600);
    ready_rate = 100;
    settle();
    check_no_errors();
  endtask

  // check lane order after a stall, a port disabled while queued and same-port streams

  task automatic test_order();
    int list[$];
    int groups[$];
    longint raised;
    longint span_start;
    int first;

    set_interface('h600, 64'h0000_0000_0000_000F);
    set_node('h600, 1'b1, 0, 'h600);
    set_head(400, 'h600);
    set_interface('h601, 64'h0000_0000_0000_0060);
    set_node('h601, 1'b1, 0, 'h601);
    set_head(401, 'h601);
    set_interface('h602, 64'h0000_0080_0000_0000);
    for (int i = 0; i < 8; i++) list.push_back('h602);
    set_list(402, 'h610, list);
    for (int i = 0; i < 6; i++) set_interface('h620 + i, random_ports(6));
    set_list(403, 'h630, '{'h620, 'h621, 'h622});
    set_list(404, 'h640, '{'h623, 'h624});
    set_list(405, 'h650, '{'h625, 'h620, 'h623, 'h621});
    start_engine();
    traffic_source = 2;

    // send copies for ports 0 to 3 of slice 0 with port 1 not ready
    ready_hold[1] = 1'b1;
    order_log_on = 1'b1;
    push_desc(400);
    wait_cycles(80);
    if (order_valid.size() != 1 || order_valid[0] != 2'b01 || order_port_low[0] != 0) begin
      fail($sformatf("with port 1 held, slice 0 sends %0d cycles of copies, expected one copy for port 0",
                     order_valid.size()));
    end
    raised = cycle;
    ready_hold[1] = 1'b0;
    wait_idle();
    order_log_on = 1'b0;
    for (int i = 0; i < order_valid.size(); i++) begin
      note($sformatf("slice 0 cycle %0d: lanes %b ports %0d %0d", order_cycle[i] - raised, order_valid[i],
                     order_port_low[i], order_port_high[i]));
    end
    first = -1;
    for (int i = 0; i < order_valid.size(); i++) if (order_cycle[i] > raised) begin
      first = i;
      break;
    end
    if (first < 0 || order_valid[first] != 2'b11 && order_valid[first] != 2'b01 || order_port_low[first] != 1) begin
      fail("after port 1 returns, lane 0 does not carry the copy for port 1");
    end
    board.drain($realtime);

    // disable port 5 while its copies wait
    ready_hold[5] = 1'b1;
    for (int i = 0; i < 3; i++) push_desc(401);
    for (int i = 0; i < 400 && board.released < board.accepted + desc_queue.size(); i++) wait_cycles(1);
    if (board.released != board.accepted) fail("packets held by port 5 are not released");
    enable_write(0, 16'hFFDF);
    for (int i = 0; i < 2; i++) push_desc(401);
    wait_cycles(100);
    ready_hold[5] = 1'b0;
    wait_idle();
    enable_write(0, 16'hFFFF);
    board.drain($realtime);
    note("port disabled while queued");

    // send consecutive copies for one port
    span_start = slice_copies[2];
    order_log_on = 1'b0;
    for (int i = 0; i < 10; i++) push_desc(402);
    wait_idle();
    note($sformatf("%0d copies for port 39 in a row", slice_copies[2] - span_start));

    // change the enables under traffic with random ready
    groups = '{400, 401, 402, 403, 404, 405};
    traffic_source = 0;
    ready_rate = 85;
    traffic(groups, 400);
    for (int k = 0; k < 6; k++) begin
      wait_cycles(100);
      enable_write(3, 16'($urandom));
      enable_write(0, 16'($urandom) | 16'h0001);
    end
    wait_idle();
    ready_rate = 100;
    enable_write(3, 16'hFFFF);
    enable_write(0, 16'hFFFF);
    settle();
    check_no_errors();
  endtask

  // reset the core domain alone in mid-traffic

  task automatic core_reset_pulse(int length);
    @(posedge clk_core);
    #(core_period * $urandom_range(90, 10) / 100.0);
    rst_core_n = 1'b0;
    note($sformatf("core reset asserted for %0d cycles", length));
    repeat (length) @(posedge clk_core);
  endtask

  task automatic test_core_reset();
    int groups[$];
    for (int i = 0; i < 5; i++) set_interface('h700 + i, random_ports(4, 1));
    set_list(500, 'h700, '{'h700, 'h701, 'h702});
    set_list(501, 'h708, '{'h703, 'h704});
    set_list(502, 'h710, '{'h704, 'h700, 'h702, 'h703});
    start_engine();
    bus_write(TOP_SCRATCH, 32'h5EED_0001);
    groups = '{500, 501, 502};
    ready_rate = 90;
    rel_rate = 80;
    traffic(groups);
    wait_cycles(500);

    // reset during a read, with accesses in the middle of it
    fork
      begin
        bus_list.delete();
        bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
        bus_list[0].expect_response = BUS_EITHER;
        bus_run();
        if (!bus_list[0].error && bus_list[0].rdata != 32'h5EED_0001) begin
          fail($sformatf("SCRATCH read across the core reset returns %08h", bus_list[0].rdata));
        end
        note($sformatf("SCRATCH read across the core reset ends with %s", response_text(bus_list[0].error)));
      end
      begin
        repeat (2) @(posedge clk_fabric);
        core_reset_pulse(2);
      end
    join
    repeat (4) @(posedge clk_fabric);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b0, TOP_ID));
    bus_list.push_back(make_transfer(1'b1, TOP_SCRATCH, 32'h0BAD_0BAD));
    bus_list.push_back(make_transfer(1'b1, CONTROL, 32'h1));
    bus_list[2].expect_response = BUS_ERROR;
    bus_list[0].expect_response = BUS_ERROR;
    bus_list[1].expect_response = BUS_ERROR;
    bus_run();
    repeat (30) @(posedge clk_core);

    // release the reset with an access in the first fabric cycle after it and one right behind
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b0, CONTROL));
    bus_list.push_back(make_transfer(1'b0, TOP_ID));
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
    bus_list[0].expect_response = BUS_LATE_ERROR;
    @(negedge clk_fabric);
    fork
      bus_run();
      begin
        @(posedge clk_fabric);
        #(fabric_period * $urandom_range(80, 20) / 100.0);
        rst_core_n = 1'b1;
      end
    join
    if (bus_list[1].rdata != ID_VALUE) fail($sformatf("ID after the core reset reads %08h", bus_list[1].rdata));
    if (bus_list[2].rdata != 32'h0) fail($sformatf("SCRATCH after the core reset reads %08h", bus_list[2].rdata));
    note("core reset released");

    // check reset values and kept tables before enabling
    bus_check(CONTROL, 32'h0, "CONTROL after the core reset");
    bus_check(STATUS, 32'h0, "STATUS after the core reset");
    bus_check(HEAD_INDEX, 32'h0, "HEAD_INDEX after the core reset");
    for (int s = 0; s < SLICES; s++) bus_check(slice_base(s) + PORT_ENABLE, 32'h0, "PORT_ENABLE after the core reset");
    check_no_errors();
    head_check(501);
    node_check('h701);
    for (int s = 0; s < SLICES; s++) interface_check(s, 'h702);
    wait_cycles(50);
    start_engine();
    wait_cycles(600);

    // reset again for longer with every ready high
    ready_rate = 100;
    rel_rate = 100;
    wait_cycles(200);
    core_reset_pulse(40);
    rst_core_n = 1'b1;
    wait_cycles(20);
    bus_check(CONTROL, 32'h0, "CONTROL after the second core reset");
    start_engine();
    wait_cycles(400);
    settle();
    check_no_errors();
  endtask

  // reset the fabric domain alone in mid-traffic

  task automatic test_fabric_reset();
    int groups[$];
    logic [63:0] values[$];
    for (int i = 0; i < 4; i++) begin
      logic [63:0] ports;
      ports = '0;
      for (int s = 0; s < SLICES; s++) ports[16 * s + (i * 5 + s) % 16] = 1'b1;
      set_interface('h7A0 + i, ports);
    end
    set_list(600, 'h7A0, '{'h7A0, 'h7A1, 'h7A2, 'h7A3});
    set_list(601, 'h7A8, '{'h7A2});
    interface_write(0, 'h7F0, make_interface(16'h00FF, 'h123, 1'b1));
    start_engine();
    bus_write(TOP_SCRATCH, 32'h5EED_0002);
    groups = '{600, 601};
    traffic(groups);
    wait_cycles(300);

    // cut a table write waiting for its slot with a two-cycle fabric reset
    bus_write(slice_base(0) + IF_INDEX, 32'h7F0);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b1, slice_base(0) + IF_DATA, make_interface(16'hFF00, 'h456, 1'b1)));
    bus_list[0].expect_response = BUS_EITHER;
    @(negedge clk_fabric);
    fork
      bus_run();
      begin
        repeat (4) @(posedge clk_fabric);
        #(fabric_period * $urandom_range(80, 20) / 100.0);
        rst_fabric_n = 1'b0;
        repeat (2) @(posedge clk_fabric);
        #(fabric_period * $urandom_range(80, 20) / 100.0);
        rst_fabric_n = 1'b1;
      end
    join
    note($sformatf("fabric reset cut the write (aborted %0d)", bus_list[0].aborted));
    while (!rst_fabric_n) @(posedge clk_fabric);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
    bus_list.push_back(make_transfer(1'b0, slice_base(0) + IF_DATA));
    bus_run();
    if (bus_list[0].rdata != 32'h5EED_0002) begin
      fail($sformatf("first read after the fabric reset returns %08h, expected SCRATCH 5eed0002", bus_list[0].rdata));
    end
    model.current(TABLE_INTERFACE, 0, 'h7F0, $realtime, values);
    if (!value_in({32'h0, bus_list[1].rdata}, values)) begin
      fail($sformatf("interface 0x7f0 reads %08h after the cut write", bus_list[1].rdata));
    end
    if (bus_list[1].rdata == make_interface(16'hFF00, 'h456, 1'b1)) note("the cut write took effect");
    else note("the cut write did not take effect");
    interface_write(0, 'h7F0, make_interface(16'h0F0F, 'h789, 1'b1));
    interface_check(0, 'h7F0);
    note("access after the fabric reset checked");

    // offer a transfer during a longer fabric reset
    @(posedge clk_fabric);
    #(fabric_period * $urandom_range(80, 20) / 100.0);
    rst_fabric_n = 1'b0;
    repeat (3) @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = TOP_SCRATCH;
    ahb_hsize = 3'd2;
    repeat (6) @(negedge clk_fabric);
    ahb_hwdata = 32'h0BAD_0BAD;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    @(posedge clk_fabric);
    #(fabric_period * $urandom_range(80, 20) / 100.0);
    rst_fabric_n = 1'b1;
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b0, TOP_SCRATCH));
    bus_list.push_back(make_transfer(1'b0, CONTROL));
    bus_list.push_back(make_transfer(1'b0, slice_base(2) + PORT_ENABLE));
    bus_run();
    if (bus_list[0].rdata != 32'h5EED_0002) fail($sformatf("SCRATCH after the fabric reset reads %08h", bus_list[0].rdata));
    if (bus_list[1].rdata != 32'h1) fail($sformatf("CONTROL after the fabric reset reads %08h", bus_list[1].rdata));
    if (bus_list[2].rdata != 32'hFFFF) fail($sformatf("PORT_ENABLE after the fabric reset reads %08h", bus_list[2].rdata));
    head_check(600);
    node_check('h7A1);
    wait_cycles(300);
    settle();
    cut_access_sweep();
    async_master_sweep();
    check_no_errors();
  endtask

  // time after which the two clocks repeat their phase
  function automatic realtime clock_repeat();
    longint core_ps;
    longint fabric_ps;
    longint a;
    longint b;
    core_ps = 2 * longint'($rtoi(core_period * 500.0 + 0.5));
    fabric_ps = 2 * longint'($rtoi(fabric_period * 500.0 + 0.5));
    a = core_ps;
    b = fabric_ps;
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return real'(core_ps / a * fabric_ps) / 1000.0;
  endfunction

  // Read ID, then at once make the cut access, which waits in its data phase for the read's
  // handshake to return to idle. rst_fabric_n falls fall ns after the cut access's address phase
  // and stays low for nine clk_fabric cycles. With async_master set, the master is reset
  // asynchronously: from the fall itself it drives IDLE and reset_data on ahb_hwdata.
  task automatic cut_access(bus_transfer_t cut, realtime start_time, realtime fall, bit async_master = 1'b0,
                            logic [31:0] reset_data = '0);
    if ($realtime > start_time) abort("the cut accesses of one step overrun their slots");
    #(start_time - $realtime);
    bus_list.delete();
    bus_list.push_back(make_transfer(1'b0, TOP_ID));
    bus_list.push_back(cut);
    bus_list[1].expect_response = BUS_EITHER;
    fork
      bus_run();
      begin
        wait (bus_active && bus_in_data == 1);
        #(bus_list[1].issued + fall - $realtime);
        rst_fabric_n = 1'b0;
        if (async_master) begin
          master_async = 1'b1;
          master_reset_data = reset_data;
          ahb_hsel = 1'b0;
          ahb_htrans = IDLE;
          ahb_hwrite = 1'b0;
          ahb_hwdata = reset_data;
        end
        repeat (9) @(posedge clk_fabric);
        #(fabric_period / 2.0);
        rst_fabric_n = 1'b1;
      end
    join
    master_async = 1'b0;
    if (bus_list[0].error || bus_list[0].rdata !== ID_VALUE) begin
      fail($sformatf("ID ahead of the cut access reads %08h", bus_list[0].rdata));
    end
    if (!bus_list[1].aborted) fail($sformatf("the fabric reset does not cut the %s of %04h", direction(cut), cut.address));
    while (ahb_hreadyout !== 1'b1) @(posedge clk_fabric);
  endtask

  // 1 if the cut access was made, 0 if it was dropped, -1 if neither
  function automatic int cut_outcome(string what, logic [31:0] data, logic [31:0] old_value, logic [31:0] own_value);
    if (data === own_value) return 1;
    if (data === old_value) return 0;
    fail($sformatf("%s reads %08h after the cut access, neither the old value %08h nor the master's own %08h", what,
                   data, old_value, own_value));
    return -1;
  endfunction

  function automatic string outcome_text(int outcome);
    string text;
    text = "made";
    if (outcome == 0) text = "dropped";
    if (outcome < 0) text = "made with other data";
    return text;
  endfunction

  // A fabric reset whose pin falls in the second data-phase cycle of an access that waits for the
  // bridge, with a master that drives other data from the first clk_fabric edge after the fall. A
  // cut write must leave the old value or its own, and a cut read of NODE_DATA_LO changes the kept
  // bits only where the cut writes of the same clock phase were made.
  //
  // The edge at which the request would be raised depends on the phase of clk_core, not on where
  // the pin falls within the cycle. The three accesses of a step start whole periods of both clocks
  // apart, so they meet the same phase and must all be made or all be dropped. Each step moves the
  // phase by one clk_fabric cycle.
  task automatic cut_access_sweep();
    realtime repeat_ns;
    realtime spacing;
    realtime anchor;
    logic [63:0] row_kept;
    logic [63:0] row_cut;
    logic [31:0] data;
    int made_steps;
    int dropped_steps;

    repeat_ns = clock_repeat();
    if (repeat_ns > 3000.0) begin
      fail($sformatf("the clocks repeat their phase only every %0.3f ns, too long for the cut access sweep", repeat_ns));
      return;
    end
    spacing = repeat_ns * $ceil(500.0 / repeat_ns);
    row_kept = make_node(1'b1, 0, 1'b0, 'h7C0, 'h1C0, 1'b0, 22'h15555);
    row_cut = make_node(1'b0, 'h7C0, 1'b1, 'h3C1, 'hE3C1, 1'b0, 22'h2AAAA);
    node_write('h7C0, row_kept);
    node_write('h7C1, row_cut);
    bus_write(slice_base(2) + IF_INDEX, 32'h345);
    made_steps = 0;
    dropped_steps = 0;
    @(negedge clk_fabric);
    anchor = $realtime + 400.0;

    for (int step = 0; step < 11; step++) begin
      realtime fall;
      logic [31:0] scratch_old;
      logic [31:0] entry_old;
      int outcome[3];
      fall = 2.6 + 0.2 * step;
      scratch_old = 32'h1111_0000 | step;
      entry_old = 32'h1111_0100 | step;

      // set the old values and the kept bits
      bus_write(TOP_SCRATCH, scratch_old);
      bus_write(slice_base(2) + IF_DATA, entry_old);
      bus_write(NODE_INDEX, 32'h7C0);
      bus_read(NODE_LOW, data);
      bus_write(NODE_INDEX, 32'h7C1);
      bus_check(NODE_HIGH, row_kept[63:32], "NODE_DATA_HI before the cut read");

      // cut a write of SCRATCH, a write of an interface entry and a read of node 0x7c1
      cut_access(make_transfer(1'b1, TOP_SCRATCH, 32'h2222_0000), anchor, fall);
      cut_access(make_transfer(1'b1, slice_base(2) + IF_DATA, 32'h2222_0001), anchor + spacing, fall);
      cut_access(make_transfer(1'b0, NODE_LOW), anchor + 2 * spacing, fall);

      // read back
      bus_read(TOP_SCRATCH, data);
      outcome[0] = cut_outcome("SCRATCH", data, scratch_old, 32'h2222_0000);
      bus_read(slice_base(2) + IF_DATA, data);
      outcome[1] = cut_outcome("slice 2 interface 0x345", data, entry_old, 32'h2222_0001);
      bus_read(NODE_HIGH, data);
      outcome[2] = cut_outcome("NODE_DATA_HI", data, row_kept[63:32], row_cut[63:32]);
      note($sformatf("pin falls %0.1f ns into the cut access: SCRATCH write %s, IF_DATA write %s, NODE_DATA_LO read %s",
                     fall, outcome_text(outcome[0]), outcome_text(outcome[1]), outcome_text(outcome[2])));

      // The writes show the edge at which the slave raised their request, so the read, raised at
      // the same edge, may take effect only where they were made with the master's own data.
      if (outcome[0] != outcome[1]) begin
        fail($sformatf("at one clock phase the cut SCRATCH write is %s and the cut IF_DATA write %s",
                       outcome_text(outcome[0]), outcome_text(outcome[1])));
      end else if (outcome[2] == 1 && outcome[0] != 1) begin
        fail("the cut NODE_DATA_LO read is made, while the cut writes at the same clock phase are not made with their own data");
      end else if (outcome[2] == 0 && outcome[0] == 1) begin
        fail("the cut NODE_DATA_LO read is dropped, while the cut writes at the same clock phase are made");
      end
      if (outcome[0] == 1 && outcome[1] == 1 && outcome[2] == 1) made_steps++;
      if (outcome[0] == 0 && outcome[1] == 0 && outcome[2] == 0) dropped_steps++;
      anchor += 3 * spacing + fabric_period;
    end
    note($sformatf("of 11 steps, %0d made every cut access and %0d dropped every one", made_steps, dropped_steps));
  endtask

  // A fabric reset of a master whose registers are reset asynchronously: from the fall itself it
  // drives IDLE and its write-data register's reset value, which is 0 or another value. The fall
  // is swept from 0.15 to 9.9 ns after the address phase of a write that waits in its data phase
  // for the bridge, in steps of 0.25 ns, alternately over a SCRATCH write and a write of slice 2's
  // interface entry 0x345. The steps start whole periods of both clocks apart, so the write would
  // raise its request at the same edge in every step, and the sweep crosses the clk_fabric cycle
  // before that edge and the cycle after it. A cut write must leave the old value or write its own data, never the
  // master's reset value. Since the write would start at one edge in every step, each write is
  // dropped for every fall up to some point and made for every fall after it.
  task automatic async_master_sweep();
    realtime repeat_ns;
    realtime spacing;
    realtime anchor;
    logic [31:0] data;
    int last_dropped[2];
    int first_made[2];
    int made_count[2];
    string names[2];

    repeat_ns = clock_repeat();
    if (repeat_ns > 3000.0) begin
      fail($sformatf("the clocks repeat their phase only every %0.3f ns, too long for the reset sweep", repeat_ns));
      return;
    end
    spacing = repeat_ns * $ceil(400.0 / repeat_ns);
    names[0] = "SCRATCH";
    names[1] = "slice 2 interface 0x345";
    for (int kind = 0; kind < 2; kind++) begin
      last_dropped[kind] = -1;
      first_made[kind] = -1;
      made_count[kind] = 0;
    end
    bus_write(slice_base(2) + IF_INDEX, 32'h345);
    @(negedge clk_fabric);
    anchor = $realtime + 300.0;

    for (int step = 0; step < 40; step++) begin
      realtime fall;
      int kind;
      logic [15:0] address;
      logic [31:0] old_value;
      logic [31:0] own_value;
      logic [31:0] reset_value;
      int outcome;
      fall = 0.15 + 0.25 * step;
      kind = step % 2;
      address = kind == 0 ? TOP_SCRATCH : slice_base(2) + IF_DATA;
      old_value = kind == 0 ? 32'h1111_1111 : 32'h0ABC_DEF0;
      own_value = 32'h2222_0000 + step;
      reset_value = (step % 4) < 2 ? 32'h0 : 32'h085F_BB50 ^ step;

      bus_write(address, old_value);
      cut_access(make_transfer(1'b1, address, own_value), anchor, fall, 1'b1, reset_value);
      bus_read(address, data);
      if (data === reset_value) begin
        fail($sformatf("%s reads %08h, the master's reset value, after the cut write of %08h with the pin falling %0.2f ns into it",
                       names[kind], data, own_value, fall));
        outcome = -1;
      end else begin
        outcome = cut_outcome(names[kind], data, old_value, own_value);
      end
      note($sformatf("master reset at the fall %0.2f ns into the cut %s write, reset value %08h: %s", fall, names[kind],
                     reset_value, outcome_text(outcome)));
      if (outcome == 0) last_dropped[kind] = step;
      if (outcome == 1) begin
        made_count[kind]++;
        if (first_made[kind] < 0) first_made[kind] = step;
      end
      anchor += spacing;
    end

    for (int kind = 0; kind < 2; kind++) begin
      if (first_made[kind] >= 0 && last_dropped[kind] > first_made[kind]) begin
        fail($sformatf("the cut %s write is made with the pin falling %0.2f ns into it and dropped at %0.2f ns",
                       names[kind], 0.15 + 0.25 * first_made[kind], 0.15 + 0.25 * last_dropped[kind]));
      end
      if (first_made[kind] < 0) note($sformatf("the cut %s write was made in none of its 20 steps", names[kind]));
      else note($sformatf("the cut %s write was made in %0d of its 20 steps, from the fall %0.2f ns on", names[kind],
                          made_count[kind], 0.15 + 0.25 * first_made[kind]));
    end
  endtask

  // run random lists, entries and readies with table writes in flight

  task automatic test_random();
    int groups[$];
    int rounds;
    for (int i = 0; i < 24; i++) begin
      set_interface('h40 + i, random_ports(5), 4'($urandom) | 4'($urandom));
    end
    for (int g = 0; g < 12; g++) begin
      int list[$];
      int length;
      list.delete();
      length = $urandom_range(6, 1);
      for (int i = 0; i < length; i++) list.push_back('h40 + $urandom_range(23));
      set_list(700 + g, 16 * g + 1, list);
      groups.push_back(700 + g);
    end
    set_head(712, 1, 1'b0);
    groups.push_back(712);
    start_engine();
    rounds = 30;

    traffic(groups);
    for (int r = 0; r < rounds; r++) begin
      desc_rate = $urandom_range(100, 40);
      rel_rate = $urandom_range(100, 30);
      ready_rate = $urandom_range(100, 80);
      ready_hold = '0;
      if ($urandom_range(3) == 0) ready_hold[$urandom_range(63)] = 1'b1;
      traffic_source = $urandom_range(1);
      case ($urandom_range(4))
        0: set_interface('h40 + $urandom_range(23), random_ports(5), 4'($urandom) | 4'($urandom));
        1: set_head(700 + $urandom_range(11), 16 * $urandom_range(11) + 1);
        2: enable_write($urandom_range(3), 16'($urandom) | 16'($urandom));
        3: interface_check($urandom_range(3), 'h40 + $urandom_range(23));
        default: head_check(700 + $urandom_range(12));
      endcase
      wait_cycles($urandom_range(200, 50));
      if (r % 10 == 9) note($sformatf("round %0d: %0d descriptors, %0d copies", r + 1, board.accepted, board.copies_seen));
    end
    ready_hold = '0;
    ready_rate = 100;
    rel_rate = 100;
    desc_rate = 100;
    settle();
    check_no_errors();
  endtask

  // select and run the test

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    hairpin_rule = $test$plusargs("hairpin");
    void'($urandom(seed));

    model = new(hairpin_rule);
    board = new(model);
    cycle = 0;
    fabric_cycle = 0;
    reset_edges = 0;
    reset_quiet_edge = 0;
    reset_seen = 1'b0;
    core_check = 1'b0;
    fabric_seen = 1'b0;
    fabric_check = 1'b0;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    desc_rate = 100;
    rel_rate = 100;
    rel_alternate = 1'b0;
    ready_rate = 100;
    ready_hold = '0;
    next_handle = $urandom_range(1000);
    last_release_count = -1;
    traffic_left = 0;
    traffic_source = 0;
    control_on = 1'b0;
    control_pending = 1'b0;
    window_open = 1'b0;
    window_copies = 0;
    window_accepts = 0;
    for (int s = 0; s < SLICES; s++) begin
      slice_copies[s] = 0;
      for (int q = 0; q < 4; q++) quarter_copies[s][q] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      bank_packets[b] = 0;
      bank_copies[b] = 0;
    end
    order_log_on = 1'b0;
    bus_busy = 1'b0;
    bus_active = 1'b0;
    bus_started = 1'b0;
    sw_head_index = 0;
    sw_node_index = 0;
    sw_node_low = '0;
    table_waits_most = 0;
    table_waits_least = 1000;
    for (int s = 0; s < SLICES; s++) sw_if_index[s] = 0;
    master_async = 1'b0;
    master_reset_data = '0;

    desc_valid = 1'b0;
    desc_data = '0;
    rel_ready = 1'b1;
    port_ready = '1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    $display("[0] %s: seed %0d, clk_core %0.3f ns, clk_fabric %0.3f ns, hairpin rule %0d", test_name, seed,
             core_period, fabric_period, hairpin_rule);

    // hold both resets from time 0
    repeat (12) @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_fabric);
    #(fabric_period * 0.6);
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_core);
    note("out of reset");

    case (test_name)
      "workload": test_workload();
      "ahb": test_ahb();
      "tables": test_tables();
      "flow": test_flow();
      "errors": test_errors();
      "fence": test_fence();
      "stall": test_stall();
      "order": test_order();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "random": test_random();
      "hairpin": test_hairpin();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // end a hung run
  initial begin
    longint limit;
    real period;
    period = 1.176;
    void'($value$plusargs("period_ns=%f", period));
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 60000;
    #(period * limit);
    abort($sformatf("watchdog: run still going after %0d core cycles", limit));
  end

endmodule
