// Slice copy expander and editor

module mre_slice_expander
  import mre_pkg::*;
#(
  parameter int BUFFER_DEPTH = 6,
  parameter int CONTEXT_W = BCAST_W - BCAST_HANDLE_LSB
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // nodes from the lookup
  input  logic                      node_write,
  input  logic [BITMAP_W-1:0]       node_mask,
  input  logic [4:0]                node_copies,
  input  logic                      node_last,
  input  logic [IF_W-1:0]           node_l3_if,
  input  logic [REP_ID_W-1:0]       node_rep_id,
  input  logic [VLAN_W-1:0]         node_vlan,
  input  logic [3:0]                node_context,
  output logic [1:0]                node_pops,

  // packet fields
  output logic [1:0][3:0]           context_index,
  input  logic [1:0][CONTEXT_W-1:0] context_fields,

  // lane queues
  input  logic [1:0]                lane_room,
  output logic [1:0]                lane_write,
  output logic [1:0][COPY_W-1:0]    lane_data,

  output logic                      credit_packet
);

  typedef struct packed {
    logic [IF_W-1:0]     l3_if;
    logic [REP_ID_W-1:0] rep_id;
    logic [VLAN_W-1:0]   vlan;
    logic [3:0]          packet;
  } node_fields_t;

  typedef struct packed {
    logic         last;
    node_fields_t fields;
  } node_info_t;

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  // Bit i of the low half is set when a bit of mask below i is set, and bit
  // i of the high half when two or more are. It is a log-depth prefix,
  // because it lies in the loop that rewrites the masks.
  function automatic logic [2*BITMAP_W-1:0] bits_below(input logic [BITMAP_W-1:0] mask);
    logic [BITMAP_W-1:0] one;
    logic [BITMAP_W-1:0] two;
    logic [BITMAP_W-1:0] one_next;
    logic [BITMAP_W-1:0] two_next;
    one = mask;
    two = '0;
    for (int step = 1; step < BITMAP_W; step = step * 2) begin
      one_next = one;
      two_next = two;
      for (int i = step; i < BITMAP_W; i++) begin
        one_next[i] = one[i] | one[i-step];
        two_next[i] = two[i] | two[i-step] | (one[i] & one[i-step]);
      end
      one = one_next;
      two = two_next;
    end
    return {two[BITMAP_W-2:0], 1'b0, one[BITMAP_W-2:0], 1'b0};
  endfunction

  // bit i is set when a bit of mask below i is set
  function automatic logic [BITMAP_W-1:0] any_below(input logic [BITMAP_W-1:0] mask);
    logic [BITMAP_W-1:0] one;
    one = mask;
    for (int step = 1; step < BITMAP_W; step = step * 2) begin
      one = one | (one << step);
    end
    return one << 1;
  endfunction

  // index of a one-hot bit
  function automatic logic [3:0] encode(input logic [BITMAP_W-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < BITMAP_W; i++) begin
      index = index | ({4{one_hot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // node buffer
  node_info_t              info_rows [BUFFER_DEPTH];
  logic [BITMAP_W-1:0]     mask_rows [BUFFER_DEPTH];
  logic [4:0]              copies_rows [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] tail_select;
  logic [BUFFER_DEPTH-1:0] head_select;
  logic [BUFFER_DEPTH-1:0] second_select;
  logic [BUFFER_DEPTH-1:0] mask_head_select;
  logic [BUFFER_DEPTH-1:0] mask_second_select;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_base;
  logic [BUFFER_DEPTH-1:0] info_clk;
  logic [BUFFER_DEPTH-1:0] mask_clk;
  node_info_t              write_info;

  // the two oldest nodes
  node_info_t              first_info;
  node_info_t              second_info;
  logic [BITMAP_W-1:0]     first_mask;
  logic [BITMAP_W-1:0]     second_mask;
  logic [4:0]              first_copies;
  logic [4:0]              second_copies;
  logic                    first_valid;
  logic                    second_valid;

  // expansion
  logic [BITMAP_W-1:0]     first_below_one;
  logic [BITMAP_W-1:0]     first_below_two;
  logic [BITMAP_W-1:0]     first_lowest;
  logic [BITMAP_W-1:0]     first_next;
  logic [BITMAP_W-1:0]     first_rest;
  logic                    first_any;
  logic                    first_several;
  logic                    first_many;
  logic [BITMAP_W-1:0]     second_below_one;
  logic [BITMAP_W-1:0]     second_lowest;
  logic [BITMAP_W-1:0]     second_rest;
  logic                    second_any;
  logic                    second_several;
  logic                    advance;
  logic                    take_second;
  logic                    pop_first;
  logic                    pop_second;
  logic                    write_back_first;
  logic                    write_back_second;
  logic [BITMAP_W-1:0]     write_back_mask;
  logic [4:0]              write_back_copies;
  logic [1:0]              copy_valid;
  logic [1:0][3:0]         copy_port;
  logic [1:0]              frees;

  // editor register, one slot per lane queue
  logic                    next_lane;
  logic [1:0]              slot_valid;
  logic [1:0][3:0]         slot_port;
  logic [1:0]              slot_second;
  logic [1:0]              edit_valid;
  logic [1:0][3:0]         edit_port;
  logic [1:0]              edit_second;
  node_fields_t            edit_first_fields;
  node_fields_t            edit_second_fields;
  node_fields_t [1:0]      edit_fields;
  logic [1:0]              edit_frees;
  logic                    edit_clk;
  logic [4:0]              pending_credits;
  logic [4:0]              credit_total;

  assign write_info.last = node_last;
  assign write_info.fields.l3_if = node_l3_if;
  assign write_info.fields.rep_id = node_rep_id;
  assign write_info.fields.vlan = node_vlan;
  assign write_info.fields.packet = node_context;

  // The masks and counts have their own copy of the head pointer, to keep
  // the load of the wide fields off the expander's loop.
  assign second_select = {head_select[BUFFER_DEPTH-2:0], head_select[BUFFER_DEPTH-1]};
  assign mask_second_select = {mask_head_select[BUFFER_DEPTH-2:0], mask_head_select[BUFFER_DEPTH-1]};
  assign first_valid = (count != '0);
  assign second_valid = (count > COUNT_BITS'(1));

  // read the two oldest nodes
  always_comb begin
    first_info = '0;
    second_info = '0;
    first_mask = '0;
    second_mask = '0;
    first_copies = '0;
    second_copies = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      first_info = first_info | (info_rows[i] & {$bits(node_info_t){head_select[i]}});
      second_info = second_info | (info_rows[i] & {$bits(node_info_t){second_select[i]}});
      first_mask = first_mask | (mask_rows[i] & {BITMAP_W{mask_head_select[i]}});
      second_mask = second_mask | (mask_rows[i] & {BITMAP_W{mask_second_select[i]}});
      first_copies = first_copies | (copies_rows[i] & {5{mask_head_select[i]}});
      second_copies = second_copies | (copies_rows[i] & {5{mask_second_select[i]}});
    end
  end

  // Decide on the stored copy counts, so that the masks are split in
  // parallel with the decision.
  assign first_any = (first_copies != 5'd0);
  assign first_several = (first_copies > 5'd1);
  assign first_many = (first_copies > 5'd2);
  assign second_any = (second_copies != 5'd0);
  assign second_several = (second_copies > 5'd1);

  // split the oldest node's mask
  assign {first_below_two, first_below_one} = bits_below(first_mask);
  assign first_lowest = first_mask & ~first_below_one;
  assign first_next = first_mask & first_below_one & ~first_below_two;
  assign first_rest = first_mask & first_below_two;

  // split the next node's mask
  assign second_below_one = any_below(second_mask);
  assign second_lowest = second_mask & ~second_below_one;
  assign second_rest = second_mask & second_below_one;

  // Take two copies a cycle. When the oldest node has one copy left, the
  // second copy comes from the next node. A node without copies is a last
  // node that only closes its packet, and it leaves without a copy.
  assign advance = first_valid & lane_room[0] & lane_room[1];
  assign take_second = advance & first_any & ~first_several & second_valid;
  assign copy_valid[0] = advance & first_any;
  assign copy_valid[1] = advance & (first_several | (take_second & second_any));
  assign pop_first = advance & ~first_many;
  assign pop_second = take_second & ~second_several;
  assign write_back_first = advance & first_many;
  assign write_back_second = take_second & second_several;
  assign write_back_mask = write_back_first ? first_rest : second_rest;
  assign write_back_copies = write_back_first ? (first_copies - 5'd2) : (second_copies - 5'd1);

  assign copy_port[0] = encode(first_lowest);
  assign copy_port[1] = first_several ? encode(first_next) : encode(second_lowest);

  assign node_pops = 2'(pop_first) + 2'(pop_second);
  assign frees = 2'(pop_first & first_info.last) + 2'(pop_second & second_info.last);

  // buffer pointers, the late pops applied last
  assign count_base = count + COUNT_BITS'(node_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_select <= BUFFER_DEPTH'(1);
      head_select <= BUFFER_DEPTH'(1);
      mask_head_select <= BUFFER_DEPTH'(1);
      count <= '0;
    end else begin
      if (node_write) begin
        tail_select <= {tail_select[BUFFER_DEPTH-2:0], tail_select[BUFFER_DEPTH-1]};
      end
      if (pop_second) begin
        head_select <= {second_select[BUFFER_DEPTH-2:0], second_select[BUFFER_DEPTH-1]};
        mask_head_select <= {mask_second_select[BUFFER_DEPTH-2:0], mask_second_select[BUFFER_DEPTH-1]};
      end else if (pop_first) begin
        head_select <= second_select;
        mask_head_select <= mask_second_select;
      end
      case (node_pops)
        2'd0: count <= count_base;
        2'd1: count <= count_base - COUNT_BITS'(1);
        default: count <= count_base - COUNT_BITS'(2);
      endcase
    end
  end

  // buffer rows, masks rewritten with the copies still to send
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_row
    node_info_t          info;
    logic [BITMAP_W-1:0] mask;
    logic [4:0]          copies;

    mre_clock_gate u_info_gate (
      .clk       (clk),
      .enable    (node_write & tail_select[i]),
      .scan_en   (scan_en),
      .gated_clk (info_clk[i])
    );

    mre_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    ((node_write & tail_select[i]) | (write_back_first & mask_head_select[i])
                  | (write_back_second & mask_second_select[i])),
      .scan_en   (scan_en),
      .gated_clk (mask_clk[i])
    );

    always_ff @(posedge info_clk[i]) begin
      info <= write_info;
    end

    always_ff @(posedge mask_clk[i]) begin
      mask <= (node_write & tail_select[i]) ? node_mask : write_back_mask;
      copies <= (node_write & tail_select[i]) ? node_copies : write_back_copies;
    end

    assign info_rows[i] = info;
    assign mask_rows[i] = mask;
    assign copies_rows[i] = copies;
  end

  // place copy k on lane queue k mod 2
  assign slot_valid[0] = next_lane ? copy_valid[1] : copy_valid[0];
  assign slot_valid[1] = next_lane ? copy_valid[0] : copy_valid[1];
  assign slot_port[0] = next_lane ? copy_port[1] : copy_port[0];
  assign slot_port[1] = next_lane ? copy_port[0] : copy_port[1];
  assign slot_second[0] = next_lane & ~first_several;
  assign slot_second[1] = ~next_lane & ~first_several;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= 1'b0;
      edit_valid <= 2'b00;
      edit_frees <= 2'd0;
    end else begin
      next_lane <= next_lane ^ (copy_valid[0] & ~copy_valid[1]);
      edit_valid <= slot_valid;
      edit_frees <= frees;
    end
  end

  mre_clock_gate u_edit_gate (
    .clk       (clk),
    .enable    (copy_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (edit_clk)
  );

  // Both nodes' fields are held, and each slot picks its node after the
  // register, so that the late split decision steers only a few bits.
  always_ff @(posedge edit_clk) begin
    edit_port <= slot_port;
    edit_second <= slot_second;
    edit_first_fields <= first_info.fields;
    edit_second_fields <= second_info.fields;
  end

  // edit the copy words
  for (genvar q = 0; q < 2; q++) begin : g_edit
    assign edit_fields[q] = edit_second[q] ? edit_second_fields : edit_first_fields;
    assign context_index[q] = edit_fields[q].packet;
    assign lane_write[q] = edit_valid[q];
    assign lane_data[q][COPY_PORT_LSB +: 4] = edit_port[q];
    assign lane_data[q][COPY_HANDLE_LSB +: CONTEXT_W] = context_fields[q];
    assign lane_data[q][COPY_L3_IF_LSB +: IF_W] = edit_fields[q].l3_if;
    assign lane_data[q][COPY_VLAN_LSB +: VLAN_W] = edit_fields[q].vlan;
    assign lane_data[q][COPY_REP_ID_LSB +: REP_ID_W] = edit_fields[q].rep_id;
  end

  // Return a packet credit once the last node's copies are written. Two
  // packets can close in one cycle, so the extra credit waits a cycle.
  assign credit_total = pending_credits + 5'(edit_frees);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_credits <= '0;
      credit_packet <= 1'b0;
    end else begin
      pending_credits <= credit_total - 5'(credit_total != '0);
      credit_packet <= (credit_total != '0);
    end
  end

  // Judge the assertions only once a reset has acted, since a simulation
  // may start from any state. Nothing but the assertions reads this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // buffer occupancy
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    node_write |-> count < COUNT_BITS'(BUFFER_DEPTH));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) copy_valid[1] |-> copy_valid[0]);

endmodule
