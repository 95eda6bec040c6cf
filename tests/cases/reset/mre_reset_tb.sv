// Four-state reset bench of the top

`timescale 1ps/1ps

module mre_reset_tb;

  import mre_pkg::*;

  localparam int CORE_PERIOD = 1176;
  localparam int FABRIC_PERIOD = 2500;
  // Each reset is held for 20 ns, the least that the interface allows.
  localparam int CORE_RESET_CYCLES = 17;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int ACT_CYCLES = 3;
  localparam int IDLE_CYCLES = 500;

  logic                    clk_core = 1'b0;
  logic                    clk_fabric = 1'b0;
  logic                    rst_core_n;
  logic                    rst_fabric_n;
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

  bit    core_checked;
  bit    fabric_checked;
  int    core_samples;
  int    fabric_samples;
  int    unknowns;
  string phase;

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

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  // sample the core controls mid-cycle
  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      report_unknown("desc_ready", $isunknown(desc_ready));
      report_unknown("rel_valid", $isunknown(rel_valid));
      report_unknown("lane_valid", $isunknown(lane_valid));
    end
  end

  // sample the fabric controls mid-cycle
  always @(negedge clk_fabric) begin
    if (fabric_checked) begin
      fabric_samples++;
      report_unknown("ahb_hreadyout", $isunknown(ahb_hreadyout));
      report_unknown("ahb_hresp", $isunknown(ahb_hresp));
    end
  end

  function automatic void report_unknown(string name, bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("four_state: %s unknown at %0t ps, %s", name, $time, phase);
      end
    end
  endfunction

  // Assert a reset just after a falling edge of its clock, or at once at
  // power-up, and start the checks of its domain once the third rising edge
  // has passed.
  task automatic pulse_resets(bit core, bit fabric, string name);
    phase = name;
    $display("four_state: %s, held %0d clk_core or %0d clk_fabric cycles", name, CORE_RESET_CYCLES,
             FABRIC_RESET_CYCLES);
    fork
      if (core) begin
        if (rst_core_n !== 1'b0) begin
          @(negedge clk_core);
          rst_core_n = 1'b0;
        end
        repeat (ACT_CYCLES) @(posedge clk_core);
        core_checked = 1'b1;
        repeat (CORE_RESET_CYCLES - ACT_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      if (fabric) begin
        if (rst_fabric_n !== 1'b0) begin
          @(negedge clk_fabric);
          rst_fabric_n = 1'b0;
        end
        repeat (ACT_CYCLES) @(posedge clk_fabric);
        fabric_checked = 1'b1;
        repeat (FABRIC_RESET_CYCLES - ACT_CYCLES) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("four_state: %s done, %0d core and %0d fabric samples so far, %0d unknown", name,
             core_samples, fabric_samples, unknowns);
  endtask

  initial begin
    // idle inputs, both resets asserted, every register unknown
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    rel_ready = 1'b1;
    port_ready = '1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // apply each reset
    pulse_resets(1'b1, 1'b1, "both resets from power-up");
    pulse_resets(1'b1, 1'b0, "core reset alone");
    pulse_resets(1'b0, 1'b1, "fabric reset alone");
    pulse_resets(1'b1, 1'b1, "both resets again");

    // report
    $display("four_state: %0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples, unknowns);
    if (core_samples < 4 * IDLE_CYCLES || fabric_samples < IDLE_CYCLES || unknowns > 0) begin
      $error("four_state: FAILED");
    end else begin
      $display("four_state: passed");
    end
    $finish;
  end

endmodule
