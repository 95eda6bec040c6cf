// Port rule checker

module mre_port_checker
  import mre_pkg::*;
(
  input logic                  clk_core,
  input logic                  rst_core_n,
  input logic                  core_check,
  input logic [7:0]            lane_valid,
  input logic [8*COPY_W-1:0]   lane_data,
  input logic [63:0]           port_ready,
  input logic                  rel_valid,
  input logic [REL_W-1:0]      rel_data,
  input logic                  rel_ready,
  input logic                  clk_fabric,
  input logic                  rst_fabric_n,
  input logic                  fabric_check,
  input logic                  ahb_hsel,
  input logic [1:0]            ahb_htrans,
  input logic                  ahb_hwrite,
  input logic                  ahb_hready,
  input logic                  ahb_hreadyout,
  input logic                  ahb_hresp,
  input logic [31:0]           ahb_hrdata
);

  int          failures;
  logic [63:0] ready_history [4];
  logic        rel_held;
  logic [REL_W-1:0] rel_held_data;
  logic        error_first;
  logic        data_phase;
  logic        hrdata_known;
  logic [31:0] hrdata_last;
  int          fabric_reset_edges;

  // count a broken rule, so that the bench's verdict includes it
  function automatic void flag(string text);
    failures++;
    $error("%s", text);
  endfunction

  initial begin
    failures = 0;
    for (int i = 0; i < 4; i++) ready_history[i] = '0;
    rel_held = 1'b0;
    rel_held_data = '0;
    error_first = 1'b0;
    data_phase = 1'b0;
    hrdata_known = 1'b0;
    hrdata_last = '0;
    fabric_reset_edges = 0;
  end

  // keep the port ready of the last four cycles
  always @(posedge clk_core) begin
    ready_history[0] <= port_ready;
    for (int i = 1; i < 4; i++) ready_history[i] <= ready_history[i-1];
  end

  // lanes
  always @(posedge clk_core) begin
    if (core_check) begin
      assert (!$isunknown(lane_valid)) else flag($sformatf("lane_valid is unknown: %b", lane_valid));
      for (int s = 0; s < 4; s++) begin
        int port_low;
        int port_high;
        port_low = int'(lane_data[2*s*COPY_W +: 4]);
        port_high = int'(lane_data[(2*s+1)*COPY_W +: 4]);
        assert (!(lane_valid[2*s+1] && !lane_valid[2*s]))
          else flag($sformatf("slice %0d: lane %0d is valid without lane %0d", s, 2*s+1, 2*s));
        assert (!(lane_valid[2*s] && lane_valid[2*s+1] && port_low == port_high))
          else flag($sformatf("slice %0d: both lanes carry a copy for port %0d", s, 16*s + port_low));
        assert (!lane_valid[2*s] || ready_history[3][16*s + port_low])
          else flag($sformatf("lane %0d: copy for port %0d without port_ready four cycles before", 2*s,
                              16*s + port_low));
        assert (!lane_valid[2*s+1] || ready_history[3][16*s + port_high])
          else flag($sformatf("lane %0d: copy for port %0d without port_ready four cycles before", 2*s+1,
                              16*s + port_high));
      end
    end
  end

  // release holds until taken
  always @(posedge clk_core) begin
    if (core_check) begin
      assert (!$isunknown(rel_valid)) else flag("rel_valid is unknown");
      assert (!rel_held || !rst_core_n || (rel_valid && rel_data == rel_held_data))
        else flag($sformatf("release %09h withdrawn or changed to %09h before it was taken", rel_held_data,
                            rel_data));
    end
    rel_held <= core_check && rst_core_n && rel_valid && !rel_ready;
    rel_held_data <= rel_data;
  end

  // two-cycle ERROR response
  always @(posedge clk_fabric) begin
    if (fabric_check && rst_fabric_n) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp})) else flag("ahb_hreadyout or ahb_hresp is unknown");
      assert (!error_first || (ahb_hresp && ahb_hreadyout))
        else flag("ERROR response does not end in its second cycle");
      assert (!(ahb_hresp && ahb_hreadyout) || error_first)
        else flag("ERROR response without its first cycle");
    end
    error_first <= fabric_check && rst_fabric_n && ahb_hresp && !ahb_hreadyout;
  end

  // Check that ahb_hrdata changes only in the last cycle of a data phase
  // A fabric reset may set it to 0 until the slave's own reset has ended.
  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) fabric_reset_edges = 4;
    else if (fabric_reset_edges > 0) fabric_reset_edges--;
    if (fabric_check && hrdata_known && ahb_hrdata !== hrdata_last) begin
      if (fabric_reset_edges > 0 || !rst_fabric_n) begin
        assert (ahb_hrdata === '0)
          else flag($sformatf("ahb_hrdata changes from %08h to %08h in a fabric reset", hrdata_last,
                              ahb_hrdata));
      end else begin
        assert (data_phase && ahb_hreadyout)
          else flag($sformatf("ahb_hrdata changes from %08h to %08h outside the last cycle of a data phase",
                              hrdata_last, ahb_hrdata));
      end
    end
    hrdata_known <= fabric_check && !$isunknown(ahb_hrdata);
    hrdata_last <= ahb_hrdata;
    if (!rst_fabric_n || fabric_reset_edges > 0) begin
      data_phase <= 1'b0;
    end else if (ahb_hready && ahb_hreadyout) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

endmodule
