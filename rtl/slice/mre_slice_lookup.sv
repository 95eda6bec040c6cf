// Slice interface lookup

module mre_slice_lookup
  import mre_pkg::*;
#(
  parameter int BUFFER_DEPTH = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  slice_id,

  // node queue
  input  logic                        node_available,
  output logic                        node_read,
  input  logic [BCAST_HANDLE_LSB-1:0] node_data,

  // packet context
  output logic [3:0]                  context_index,
  input  logic [PORT_W-1:0]           context_src_port,

  // node buffer of the expander
  output logic                        buffer_write,
  output logic [BITMAP_W-1:0]         buffer_mask,
  output logic [4:0]                  buffer_copies,
  output logic                        buffer_last,
  output logic [IF_W-1:0]             buffer_l3_if,
  output logic [REP_ID_W-1:0]         buffer_rep_id,
  output logic [VLAN_W-1:0]           buffer_vlan,
  output logic [3:0]                  buffer_context,
  input  logic [1:0]                  buffer_pops,

  // copy count to the walker
  output logic                        count_valid,
  output logic [COUNT_W-1:0]          count_data,

  // registers and table access
  input  logic [BITMAP_W-1:0]         port_enable,
  input  logic [IF_W-1:0]             if_index,
  input  logic                        table_start,
  input  logic                        table_write,
  input  logic [31:0]                 table_wdata,
  output logic                        table_done,
  output logic [31:0]                 table_rdata,
  output logic                        parity_error
);

  localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH + 1);

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_WAIT,
    TABLE_READ,
    TABLE_MODIFY,
    TABLE_DONE
  } table_state_t;

  table_state_t           table_state;
  logic [3:0]             wait_count;
  logic                   table_write_op;
  logic                   lookup_wanted;
  logic                   table_claim;
  logic                   table_access;
  logic                   table_bank_write;
  logic [BUFFER_BITS-1:0] reserved;
  logic [BUFFER_BITS-1:0] reserved_base;
  logic                   node_kept;
  logic                   node_filtered;

  // issue stage: node queue read
  logic                   read_valid;
  logic [IF_W-1:0]        node_l3_if;
  logic [REP_ID_W-1:0]    node_rep_id;
  logic                   node_last;
  logic                   node_drop;
  logic                   node_first;
  logic [3:0]             lookup_context;

  // bank stage
  logic [3:0]             bank_enable;
  logic [7:0]             bank_address;
  logic [127:0]           bank_wdata;
  logic [3:0][127:0]      bank_rdata;

  // select stage
  logic                   select_valid;
  logic                   select_drop;
  logic                   select_last;
  logic [IF_W-1:0]        select_l3_if;
  logic [REP_ID_W-1:0]    select_rep_id;
  logic [3:0]             select_context;
  logic [127:0]           row;
  logic [31:0]            entry;
  logic [1:0]             slice_number;
  logic [BITMAP_W-1:0]    source_mask;

  // check stage
  logic                   check_valid;
  logic                   check_drop;
  logic                   check_last;
  logic [IF_W-1:0]        check_l3_if;
  logic [REP_ID_W-1:0]    check_rep_id;
  logic [3:0]             check_context;
  logic [31:0]            check_entry;
  logic                   check_parity_bad;
  logic [BITMAP_W-1:0]    check_source_mask;
  logic                   entry_usable;
  logic [BITMAP_W-1:0]    copy_mask;
  logic [4:0]             node_copies;

  // count stage
  logic                   count_stage_valid;
  logic                   count_stage_last;
  logic [4:0]             count_stage_copies;
  logic [COUNT_W-1:0]     packet_total;
  logic [COUNT_W-1:0]     accumulated;
  logic                   unused_ok;

  // issue a node when a buffer slot is free
  assign lookup_wanted = node_available & (reserved < BUFFER_BITS'(BUFFER_DEPTH));
  assign table_claim = (table_state == TABLE_WAIT) & (~lookup_wanted | (wait_count == 4'd15));
  assign node_read = lookup_wanted & ~table_claim & ~((table_state == TABLE_READ) & table_write_op);

  // count in the early terms first, because the pops arrive late
  assign reserved_base = reserved + BUFFER_BITS'(node_read) - BUFFER_BITS'(node_filtered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      case (buffer_pops)
        2'd0: reserved <= reserved_base;
        2'd1: reserved <= reserved_base - BUFFER_BITS'(1);
        default: reserved <= reserved_base - BUFFER_BITS'(2);
      endcase
    end
  end

  // table access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      wait_count <= '0;
      table_write_op <= 1'b0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_start) begin
            table_state <= TABLE_WAIT;
            table_write_op <= table_write;
          end
          wait_count <= '0;
        end
        TABLE_WAIT: begin
          if (table_claim) begin
            table_state <= TABLE_READ;
          end
          wait_count <= wait_count + 4'd1;
        end
        TABLE_READ: begin
          table_state <= TABLE_MODIFY;
        end
        TABLE_MODIFY: begin
          table_state <= TABLE_DONE;
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  assign table_done = (table_state == TABLE_DONE);
  assign table_rdata = check_entry;

  // node fields, valid the cycle after the read
  assign node_l3_if = node_data[BCAST_L3_IF_LSB +: IF_W];
  assign node_rep_id = node_data[BCAST_REP_ID_LSB +: REP_ID_W];
  assign node_first = node_data[BCAST_FIRST_BIT];
  assign node_last = node_data[BCAST_LAST_BIT];
  assign node_drop = node_data[BCAST_DROP_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      lookup_context <= '0;
    end else begin
      read_valid <= node_read;
      lookup_context <= lookup_context + 4'(read_valid & node_last);
    end
  end

  // Share the banks. A table access holds the node issue off in the cycle
  // before its row read and, for a write, before its row write, so a lookup
  // never meets it in a bank cycle.
  assign table_access = (table_state == TABLE_READ) | table_bank_write;
  assign table_bank_write = (table_state == TABLE_MODIFY) & table_write_op;
  assign bank_address = table_access ? if_index[9:2] : node_l3_if[9:2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_enable[b] = (read_valid & ~node_drop & (node_l3_if[11:10] == 2'(b)))
                          | (table_access & (if_index[11:10] == 2'(b)));

    mre_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (table_bank_write),
      .address    (bank_address),
      .write_data (bank_wdata),
      .read_data  (bank_rdata[b])
    );
  end

  // select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_drop <= node_drop;
    select_last <= node_last;
    select_l3_if <= (table_state == TABLE_READ) ? if_index : node_l3_if;
    select_rep_id <= node_rep_id;
    select_context <= lookup_context;
  end

  assign row = bank_rdata[select_l3_if[11:10]];
  assign entry = row[32*select_l3_if[1:0] +: 32];

  // Hold the slice number in a register. The top ties it to a constant,
  // but the port is timed as an ordinary input.
  always_ff @(posedge clk) begin
    slice_number <= slice_id;
  end

  // drop the source port of this slice
  assign context_index = select_context;
  assign source_mask = (context_src_port[5:4] == slice_number) ? (16'd1 << context_src_port[3:0]) : 16'd0;

  // merge the written entry into the row read a cycle earlier, with constant selects
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (select_l3_if[1:0] == e[1:0]) begin
        bank_wdata[32*e +: 32] = table_wdata;
      end else begin
        bank_wdata[32*e +: 32] = row[32*e +: 32];
      end
    end
  end

  // check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      check_valid <= select_valid;
      parity_error <= check_valid & ~check_drop & check_parity_bad;
    end
  end

  always_ff @(posedge clk) begin
    check_drop <= select_drop;
    check_last <= select_last;
    check_l3_if <= select_l3_if;
    check_rep_id <= select_rep_id;
    check_context <= select_context;
    check_entry <= entry;
    check_parity_bad <= ^entry[IF_PARITY_BIT:0];
    check_source_mask <= source_mask;
  end

  // build the copy mask and count its copies
  assign entry_usable = check_entry[IF_VALID_BIT] & ~check_parity_bad & ~check_drop;
  assign copy_mask = {BITMAP_W{entry_usable}} & check_entry[IF_BITMAP_LSB +: BITMAP_W]
                   & port_enable & ~check_source_mask;

  always_comb begin
    node_copies = '0;
    for (int i = 0; i < BITMAP_W; i++) begin
      node_copies = node_copies + 5'(copy_mask[i]);
    end
  end

  // Only nodes with copies enter the buffer, and last nodes, which close
  // their packet there. A filtered node gives its reserved slot back.
  assign node_kept = (copy_mask != '0) | check_last;
  assign node_filtered = check_valid & ~node_kept;
  assign buffer_write = check_valid & node_kept;
  assign buffer_mask = copy_mask;
  assign buffer_copies = node_copies;
  assign buffer_last = check_last;
  assign buffer_l3_if = check_l3_if;
  assign buffer_rep_id = check_rep_id;
  assign buffer_vlan = check_entry[IF_VLAN_LSB +: VLAN_W];
  assign buffer_context = check_context;

  // count stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_stage_valid <= 1'b0;
    end else begin
      count_stage_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_stage_last <= check_last;
    count_stage_copies <= node_copies;
  end

  assign packet_total = accumulated + COUNT_W'(count_stage_copies);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulated <= '0;
      count_valid <= 1'b0;
      count_data <= '0;
    end else begin
      count_valid <= count_stage_valid & count_stage_last;
      if (count_stage_valid) begin
        accumulated <= count_stage_last ? '0 : packet_total;
      end
      if (count_stage_valid & count_stage_last) begin
        count_data <= packet_total;
      end
    end
  end

  assign unused_ok = node_first;

  // Judge the assertions only once a reset has acted, since a simulation
  // may start from any state. Nothing but the assertions reads this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Reservations cover every node between the node queue and the expander.
  // The checks wait for a known reset, because the reset register is unknown
  // before its first clock edge in a four-state simulation.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) reserved <= BUFFER_BITS'(BUFFER_DEPTH));

endmodule
