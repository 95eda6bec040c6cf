// Walker release

module mre_walker_release
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // counts from the slices
  input  logic [3:0]             count_valid,
  input  logic [4*COUNT_W-1:0]   count_data,

  // handle of each started list
  input  logic                   start,
  input  logic [HANDLE_W-1:0]    start_handle,

  // release
  output logic                   rel_valid,
  output logic [REL_W-1:0]       rel_data,
  input  logic                   rel_ready,
  output logic                   release_pop
);

  logic [3:0]            count_present;
  logic [COUNT_W-1:0]    count_head [4];
  logic                  handle_present;
  logic [HANDLE_W-1:0]   handle_head;
  logic                  slice_ready;
  logic [COUNT_W-1:0]    count_sum;
  logic [REL_W-1:0]      release_word;

  // count FIFOs, one per slice
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice++) begin : g_count
      mre_walker_fifo #(
        .WIDTH     (COUNT_W),
        .POINTER_W (4)
      ) u_count (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (count_valid[slice]),
        .push_data (count_data[COUNT_W * slice +: COUNT_W]),
        .pop       (release_pop),
        .out_valid (count_present[slice]),
        .out_data  (count_head[slice]),
        .count     ()
      );
    end
  endgenerate

  mre_walker_fifo #(
    .WIDTH     (HANDLE_W),
    .POINTER_W (4)
  ) u_handle (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (start),
    .push_data (start_handle),
    .pop       (release_pop),
    .out_valid (handle_present),
    .out_data  (handle_head),
    .count     ()
  );

  // add the four counts of the oldest packet
  assign release_pop = rst_n & (&count_present) & handle_present & slice_ready;
  assign count_sum = count_head[0] + count_head[1] + count_head[2] + count_head[3];
  assign release_word = release_pop ? {handle_head, count_sum} : '0;

  mre_reg_slice #(
    .WIDTH (REL_W)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (release_pop),
    .in_data   (release_word),
    .in_ready  (slice_ready),
    .out_valid (rel_valid),
    .out_data  (rel_data),
    .out_ready (rel_ready)
  );

endmodule
