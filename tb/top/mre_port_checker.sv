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
  input logic                  ahb_hreadyout,
  input logic                  ahb_hresp
);

  logic [63:0] ready_history [4];
  logic        rel_held;
  logic [REL_W-1:0] rel_held_data;
  logic        error_first;

  initial begin
    for (int i = 0; i < 4; i++) ready_history[i] = '0;
    rel_held = 1'b0;
    rel_held_data = '0;
    error_first = 1'b0;
  end

  // keep the port ready of the last four cycles
  always @(posedge clk_core) begin
    ready_history[0] <= port_ready;
    for (int i = 1; i < 4; i++) ready_history[i] <= ready_history[i-1];
  end

  // lanes
  always @(posedge clk_core) begin
    if (core_check) begin
      assert (!$isunknown(lane_valid)) else $error("lane_valid is unknown: %b", lane_valid);
      for (int s = 0; s < 4; s++) begin
        int port_low;
        int port_high;
        port_low = int'(lane_data[2*s*COPY_W +: 4]);
        port_high = int'(lane_data[(2*s+1)*COPY_W +: 4]);
        assert (!(lane_valid[2*s+1] && !lane_valid[2*s]))
          else $error("slice %0d: lane %0d is valid without lane %0d", s, 2*s+1, 2*s);
        assert (!(lane_valid[2*s] && lane_valid[2*s+1] && port_low == port_high))
          else $error("slice %0d: both lanes carry a copy for port %0d", s, 16*s + port_low);
        assert (!lane_valid[2*s] || ready_history[3][16*s + port_low])
          else $error("lane %0d: copy for port %0d without port_ready four cycles before", 2*s, 16*s + port_low);
        assert (!lane_valid[2*s+1] || ready_history[3][16*s + port_high])
          else $error("lane %0d: copy for port %0d without port_ready four cycles before", 2*s+1,
                      16*s + port_high);
      end
    end
  end

  // release holds until taken
  always @(posedge clk_core) begin
    if (core_check) begin
      assert (!$isunknown(rel_valid)) else $error("rel_valid is unknown");
      assert (!rel_held || !rst_core_n || (rel_valid && rel_data == rel_held_data))
        else $error("release %09h withdrawn or changed to %09h before it was taken", rel_held_data, rel_data);
    end
    rel_held <= core_check && rst_core_n && rel_valid && !rel_ready;
    rel_held_data <= rel_data;
  end

  // two-cycle ERROR response
  always @(posedge clk_fabric) begin
    if (fabric_check && rst_fabric_n) begin
      assert (!$isunknown({ahb_hreadyout, ahb_hresp})) else $error("ahb_hreadyout or ahb_hresp is unknown");
      assert (!error_first || (ahb_hresp && ahb_hreadyout))
        else $error("ERROR response does not end in its second cycle");
      assert (!(ahb_hresp && ahb_hreadyout) || error_first)
        else $error("ERROR response without its first cycle");
    end
    error_first <= fabric_check && rst_fabric_n && ahb_hresp && !ahb_hreadyout;
  end

endmodule
