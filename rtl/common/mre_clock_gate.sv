// Clock gate

module mre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Instantiate the kit's integrated clock gate, because synthesis maps no
  // latch and keeps an instantiated gate. A simulator needs a model of the
  // cell, which the sign-off bench builds from the kit's Liberty view.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
