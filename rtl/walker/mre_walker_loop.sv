// Walker node loop

module mre_walker_loop
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // head queue front: context, invalid flag, head pointer
  input  logic                 head_valid,
  input  logic [63:0]          head_entry,
  output logic                 start,

  // credits and release slots
  input  logic [3:0]           credit_node,
  input  logic [3:0]           credit_packet,
  input  logic                 release_pop,

  // node table access
  input  logic                 node_request,
  input  logic                 access_write,
  input  logic                 access_force,
  input  logic [NODE_W-1:0]    node_index,
  input  logic [63:0]          node_write_data,
  output logic                 node_grant,
  output logic                 node_read_done,
  output logic [63:0]          node_read_data,

  // error events
  output logic                 node_parity_event,
  output logic                 walk_limit_event,

  // broadcast register
  output logic                 bcast_valid,
  output logic [BCAST_W-1:0]   bcast_data
);

  localparam int HEAD_INVALID_BIT = 11;
  localparam int CONTEXT_LSB = 12;
  localparam int CONTEXT_W = 52;
  localparam logic [11:0] WALK_LIMIT = 12'd2048;

  // node banks
  logic [7:0]  bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_data [8];

  // slot in its read cycle
  logic [7:0]  read_bank;
  logic        slot_read;
  logic        slot_close_limit;
  logic        slot_close_head;
  logic        slot_first;
  logic        slot_table_read;
  logic [CONTEXT_W-1:0] slot_context;

  // walk state
  logic        held_valid;
  logic [NODE_W-1:0] held_pointer;
  logic [11:0] walk_count;
  logic        at_limit;

  // credit counters
  logic [6:0]  node_credit [4];
  logic [4:0]  packet_credit [4];
  logic [4:0]  slots_used;
  logic [6:0]  node_credit_next [4];
  logic [4:0]  packet_credit_next [4];
  logic [4:0]  slots_next;
  logic        credit_ok;
  logic        start_credit_ok;

  // node register
  logic        node_valid;
  logic        node_real;
  logic        node_first;
  logic        node_parity_bad;
  logic        abort;
  logic [63:23] node_data;
  logic [CONTEXT_W-1:0] node_context;

  // loop terms
  logic [63:0] read_data;
  logic        last;
  logic [NODE_W-1:0] next;
  logic        parity_fail;
  logic        follow;
  logic        held;
  logic        force_node;
  logic        continue_ok;
  logic        take_next;
  logic        resume;
  logic        start_ok;
  logic        start_other;
  logic        table_other;
  logic [NODE_W-1:0] other_pointer;
  logic        other_read;
  logic [7:0]  other_enable;
  logic [7:0]  next_enable;
  logic        head_invalid;
  logic        node_slot;
  logic        issue_read;
  logic        stall;
  logic        refund;
  logic        node_good;
  logic        node_drop;

  // pick the last read by its registered bank
  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      read_data = read_data | (bank_data[bank] & {64{read_bank[bank]}});
    end
  end

  assign last = read_data[NODE_LAST_BIT];
  assign next = read_data[NODE_NEXT_LSB +: NODE_W];

  // registered terms of the choice
  assign follow = slot_read & ~abort;
  assign held = held_valid & ~abort;
  assign force_node = access_force & node_request;
  assign continue_ok = follow & credit_ok & ~force_node;
  assign resume = ~force_node & held & credit_ok;
  assign start_ok = head_valid & start_credit_ok;
  assign start_other = ~force_node & ~held & start_ok;
  assign table_other = force_node | (node_request & ~resume & ~start_other & ~(follow & credit_ok));
  assign head_invalid = head_entry[HEAD_INVALID_BIT];

  // choose the other address
  always_comb begin
    if (resume) begin
      other_pointer = held_pointer;
    end else if (start_other) begin
      other_pointer = head_entry[NODE_W-1:0];
    end else begin
      other_pointer = node_index;
    end
  end

  assign other_read = (resume & ~at_limit) | (start_other & ~head_invalid) | table_other;

  // decode the banks
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      other_enable[bank] = other_read & (other_pointer[10:8] == bank[2:0]);
      next_enable[bank] = ~at_limit & (next[10:8] == bank[2:0]);
    end
  end

  // late select: only the last flag and the next pointer arrive here
  assign take_next = continue_ok & ~last;
  assign bank_address = take_next ? next[7:0] : other_pointer[7:0];
  assign bank_enable = take_next ? next_enable : other_enable;
  assign bank_write = table_other & access_write;

  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < 8; bank_index++) begin : g_bank
      mre_sram_256x64 u_bank (
        .clk        (clk),
        .enable     (bank_enable[bank_index]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (node_write_data),
        .read_data  (bank_data[bank_index])
      );
    end
  endgenerate

  // slot issued this cycle
  assign start = start_other & ~take_next;
  assign node_slot = take_next | resume | start;
  assign issue_read = ((take_next | resume) & ~at_limit) | (start & ~head_invalid);
  assign stall = follow & ~last & ~continue_ok;
  assign refund = abort & (slot_read | slot_close_limit);
  assign node_grant = table_other;
  assign node_read_done = slot_table_read;
  assign node_read_data = read_data;

  // slot registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
      slot_read <= 1'b0;
      slot_close_limit <= 1'b0;
      slot_close_head <= 1'b0;
      slot_table_read <= 1'b0;
    end else begin
      read_bank <= bank_enable & {8{~bank_write}};
      slot_read <= issue_read;
      slot_close_limit <= (take_next | resume) & at_limit;
      slot_close_head <= start & head_invalid;
      slot_table_read <= table_other & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    slot_first <= start;
    if (start) begin
      slot_context <= head_entry[CONTEXT_LSB +: CONTEXT_W];
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      at_limit <= 1'b0;
    end else begin
      held_valid <= stall | (held & ~resume);
      if (start) begin
        at_limit <= 1'b0;
      end else if (issue_read) begin
        at_limit <= walk_count == WALK_LIMIT - 12'd1;
      end
    end
  end

  // count the nodes of the walk and keep the next pointer of every node read
  always_ff @(posedge clk) begin
    if (start) begin
      walk_count <= 12'd1;
    end else if (issue_read) begin
      walk_count <= walk_count + 12'd1;
    end
    if (follow) begin
      held_pointer <= next;
    end
  end

  // credits and release slots
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      node_credit_next[s] = node_credit[s] + 7'(credit_node[s]) + 7'(refund) - 7'(node_slot);
      packet_credit_next[s] = packet_credit[s] + 5'(credit_packet[s]) - 5'(start);
    end
  end

  assign slots_next = slots_used + 5'(start) - 5'(release_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        node_credit[s] <= 7'(NODE_QUEUE_DEPTH);
        packet_credit[s] <= 5'(PACKET_CREDITS);
      end
      slots_used <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        node_credit[s] <= node_credit_next[s];
        packet_credit[s] <= packet_credit_next[s];
      end
      slots_used <= slots_next;
    end
  end

  // credit flags need no reset, because no slot can be chosen in the
  // first cycle after one
  always_ff @(posedge clk) begin
    logic credit_all;
    logic packet_all;
    credit_all = 1'b1;
    packet_all = 1'b1;
    for (int s = 0; s < 4; s++) begin
      credit_all = credit_all & (node_credit_next[s] != '0);
      packet_all = packet_all & (packet_credit_next[s] != '0);
    end
    credit_ok <= credit_all;
    start_credit_ok <= credit_all & packet_all & (slots_next < 5'(PACKET_CREDITS));
  end

  // node register, with the abort of a walk whose node failed parity
  assign parity_fail = ^read_data[63:NODE_PARITY_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      abort <= 1'b0;
    end else begin
      node_valid <= (slot_read | slot_close_limit | slot_close_head) & ~abort;
      abort <= follow & parity_fail & ~last;
    end
  end

  always_ff @(posedge clk) begin
    node_context <= slot_context;
    node_real <= slot_read;
    node_first <= slot_first;
    node_parity_bad <= slot_read & parity_fail;
    node_data <= read_data[63:23];
  end

  // drop causes
  assign node_good = node_real & ~node_parity_bad;
  assign node_drop = ~node_good;

  // broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_data <= '0;
    end else begin
      bcast_valid <= node_valid;
      if (node_valid) begin
        bcast_data[BCAST_L3_IF_LSB +: IF_W] <= node_good ? node_data[NODE_L3_IF_LSB +: IF_W] : '0;
        bcast_data[BCAST_REP_ID_LSB +: REP_ID_W] <= node_good ? node_data[NODE_REP_ID_LSB +: REP_ID_W] : '0;
        bcast_data[BCAST_FIRST_BIT] <= node_first;
        bcast_data[BCAST_LAST_BIT] <= node_data[NODE_LAST_BIT] | ~node_good;
        bcast_data[BCAST_DROP_BIT] <= node_drop;
        bcast_data[BCAST_HANDLE_LSB +: CONTEXT_W] <= node_context;
      end
    end
  end

  // error events
  assign node_parity_event = node_valid & node_real & node_parity_bad;
  assign walk_limit_event = node_valid & ~node_real & ~node_first;

endmodule
