// Walker head lookup

module mre_walker_lookup
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // intake output
  input  logic                 intake_valid,
  input  logic [DESC_W-1:0]    intake_data,
  output logic                 lookup_issue,

  // head table access
  input  logic                 head_request,
  input  logic                 access_write,
  input  logic                 access_force,
  input  logic [GROUP_W-1:0]   head_index,
  input  logic [31:0]          head_write_data,
  output logic                 head_grant,
  output logic                 head_done,
  output logic [31:0]          head_read_entry,
  output logic                 head_parity_event,

  // head queue front: context, invalid flag, head pointer
  input  logic                 start,
  output logic                 head_valid,
  output logic [63:0]          head_entry
);

  localparam int CONTEXT_W = 52;

  // head banks
  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_data [4];

  // read cycle
  logic [3:0]   read_bank;
  logic [1:0]   entry_select;
  logic         lookup_valid;
  logic [CONTEXT_W-1:0] lookup_context;
  logic         write_phase;

  // head queue
  logic [2:0]   queue_count;
  logic         queue_push;
  logic [63:0]  queue_data;

  logic         lookup_want;
  logic         table_cycle;
  logic [1:0]   bank_select;
  logic [127:0] read_row;
  logic [31:0]  entry;
  logic         entry_parity_bad;

  // arbitrate the head banks
  assign lookup_want = intake_valid & ({1'b0, queue_count} + {3'b0, lookup_valid} < 4'd4);
  assign head_grant = head_request & (access_force | ~lookup_want);
  assign lookup_issue = lookup_want & ~head_grant & ~write_phase;
  assign table_cycle = head_grant | write_phase;

  // bank pins
  assign bank_select = table_cycle ? head_index[11:10] : intake_data[DESC_GROUP_LSB + 10 +: 2];
  assign bank_address = table_cycle ? head_index[9:2] : intake_data[DESC_GROUP_LSB + 2 +: 8];
  assign bank_write = write_phase;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = (lookup_issue | table_cycle) & (bank_select == bank[1:0]);
    end
  end

  // merge the write entry into the row just read, with constant selects
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (head_index[1:0] == e[1:0]) begin
        bank_write_data[32 * e +: 32] = head_write_data;
      end else begin
        bank_write_data[32 * e +: 32] = read_row[32 * e +: 32];
      end
    end
  end

  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < 4; bank_index++) begin : g_bank
      mre_sram_256x128 u_bank (
        .clk        (clk),
        .enable     (bank_enable[bank_index]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_data[bank_index])
      );
    end
  endgenerate

  // read cycle registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
      lookup_valid <= 1'b0;
      write_phase <= 1'b0;
      head_done <= 1'b0;
    end else begin
      read_bank <= bank_enable & {4{~bank_write}};
      lookup_valid <= lookup_issue;
      write_phase <= head_grant & access_write;
      head_done <= head_grant;
    end
  end

  always_ff @(posedge clk) begin
    entry_select <= table_cycle ? head_index[1:0] : intake_data[DESC_GROUP_LSB +: 2];
    if (lookup_issue) begin
      lookup_context <= intake_data[CONTEXT_W-1:0];
    end
  end

  // select the entry
  always_comb begin
    read_row = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_row = read_row | (bank_data[bank] & {128{read_bank[bank]}});
    end
  end

  assign entry = read_row[32 * entry_select +: 32];
  assign entry_parity_bad = ^entry[HEAD_PARITY_BIT:0];
  assign head_read_entry = entry;
  assign head_parity_event = lookup_valid & entry_parity_bad;

  // push the checked head
  assign queue_push = lookup_valid;
  assign queue_data = {lookup_context, ~entry[HEAD_VALID_BIT] | entry_parity_bad, entry[NODE_W-1:0]};

  mre_walker_fifo #(
    .WIDTH     (64),
    .POINTER_W (2)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (queue_data),
    .pop       (start),
    .out_valid (head_valid),
    .out_data  (head_entry),
    .count     (queue_count)
  );

endmodule
