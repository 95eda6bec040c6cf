// Two-entry register slice

module mre_reg_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;
  logic             take_input;
  logic             skid_clk;

  assign main_free = out_ready | ~out_valid;
  assign take_input = in_valid & in_ready;

  // control, with in_ready kept in a flop of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid | take_input;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid | take_input;
      in_ready <= ~(skid_valid | take_input);
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Load the skid only with a word that is taken. Its contents count only
  // once skid_valid is set, which needs a word taken in the same cycle.
  mre_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (take_input),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
