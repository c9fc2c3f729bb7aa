// ============================================================================
// tungsten_msb_reset_tb.sv : four-state reset check of the top level
// ============================================================================

`timescale 1ns/1ps

module tungsten_msb_reset_tb;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  localparam real CLK_PERIOD  = 0.952;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 3.137;

  localparam int  RESET_PCLK_CYCLES = 6;
  localparam int  HOLD_PCLK_CYCLES  = 20;
  localparam int  TAIL_PCLK_CYCLES  = 30;

  // The synchronous resets need a few edges before the state is defined
  localparam int  SETTLE_CLK_EDGES  = 4;
  localparam int  SETTLE_PCLK_EDGES = 3;
  localparam int  MINIMUM_CHECKS    = 20;
  localparam int  REPORT_LIMIT      = 10;

  string scenario = "both";

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test, inputs idle
  // ==========================================================================

  logic [3:0]   wr_ready;
  logic         pa_valid;
  logic [511:0] pa_data;
  logic [3:0]   pa_keep;
  logic         pa_first;
  logic         pa_last;
  logic [6:0]   pa_tag;
  logic [63:0]  pa_header;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_launch_enable;
  logic [36:0]  scan_out;

  tungsten_msb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .wr0_valid         (1'b0),
    .wr0_ready         (wr_ready[0]),
    .wr0_kind          (2'd0),
    .wr0_tag           (7'd0),
    .wr0_index         (7'd0),
    .wr0_attr          (3'd0),
    .wr0_data          (128'd0),
    .wr1_valid         (1'b0),
    .wr1_ready         (wr_ready[1]),
    .wr1_kind          (2'd0),
    .wr1_tag           (7'd0),
    .wr1_index         (7'd0),
    .wr1_attr          (3'd0),
    .wr1_data          (128'd0),
    .wr2_valid         (1'b0),
    .wr2_ready         (wr_ready[2]),
    .wr2_kind          (2'd0),
    .wr2_tag           (7'd0),
    .wr2_index         (7'd0),
    .wr2_attr          (3'd0),
    .wr2_data          (128'd0),
    .wr3_valid         (1'b0),
    .wr3_ready         (wr_ready[3]),
    .wr3_kind          (2'd0),
    .wr3_tag           (7'd0),
    .wr3_index         (7'd0),
    .wr3_attr          (3'd0),
    .wr3_data          (128'd0),
    .pa_valid          (pa_valid),
    .pa_ready          (1'b1),
    .pa_data           (pa_data),
    .pa_keep           (pa_keep),
    .pa_first          (pa_first),
    .pa_last           (pa_last),
    .pa_tag            (pa_tag),
    .pa_header         (pa_header),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (8'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_launch_enable (apb_launch_enable),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures;
  int clk_edges;
  int pclk_edges;
  int clk_checks_after;
  int pclk_checks_after;
  bit clk_released;
  bit pclk_released;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("RESET FAIL %t %s", $realtime, text);
  endfunction

  function automatic string phase(bit released);
    return released ? "after reset" : "in reset";
  endfunction

  // Outputs are sampled mid-cycle, where they are stable
  always @(negedge clk) begin
    clk_edges++;
    if (clk_edges > SETTLE_CLK_EDGES) begin
      if ($isunknown(wr_ready))
        fail($sformatf("wrN_ready = %b %s", wr_ready, phase(clk_released)));
      if ($isunknown(pa_valid))
        fail($sformatf("pa_valid = %b %s", pa_valid, phase(clk_released)));
      if ($isunknown(pa_first))
        fail($sformatf("pa_first = %b %s", pa_first, phase(clk_released)));
      if ($isunknown(pa_last))
        fail($sformatf("pa_last = %b %s", pa_last, phase(clk_released)));
      if ($isunknown(pa_keep))
        fail($sformatf("pa_keep = %b %s", pa_keep, phase(clk_released)));
      if (!rst_n && (wr_ready !== 4'b0 || pa_valid !== 1'b0))
        fail($sformatf("handshake open with rst_n low: wrN_ready = %b, pa_valid = %b", wr_ready, pa_valid));
      if (clk_released)
        clk_checks_after++;
    end
  end

  always @(negedge pclk) begin
    pclk_edges++;
    if (pclk_edges > SETTLE_PCLK_EDGES) begin
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready = %b %s", apb_pready, phase(pclk_released)));
      if ($isunknown(apb_pslverr))
        fail($sformatf("apb_pslverr = %b %s", apb_pslverr, phase(pclk_released)));
      if ($isunknown(apb_launch_enable))
        fail($sformatf("apb_launch_enable = %b %s", apb_launch_enable, phase(pclk_released)));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata = %h with apb_pready high", apb_prdata));
      if (!presetn && (apb_pready !== 1'b0 || apb_launch_enable !== 1'b0))
        fail($sformatf("presetn low: apb_pready = %b, apb_launch_enable = %b", apb_pready, apb_launch_enable));
      if (pclk_released)
        pclk_checks_after++;
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  task automatic release_clk_reset();
    @(posedge clk);
    #(CLK_PERIOD / 2.0) rst_n = 1'b1;
    clk_released = 1'b1;
    $display("rst_n released at %t", $realtime);
  endtask

  task automatic release_pclk_reset();
    @(posedge pclk);
    #(PCLK_PERIOD / 2.0) presetn = 1'b1;
    pclk_released = 1'b1;
    $display("presetn released at %t", $realtime);
  endtask

  function automatic void list_unknown(string name, logic [511:0] value, int width);
    int unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        unknown++;
    $display("data output %s: %0d of %0d bits unknown at the end", name, unknown, width);
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("scenario=%s", scenario));
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);

    case (scenario)
      "both": begin
        fork
          release_clk_reset();
          release_pclk_reset();
        join
      end
      "clk_first": begin
        release_clk_reset();
        repeat (HOLD_PCLK_CYCLES) @(posedge pclk);
        release_pclk_reset();
      end
      "pclk_first": begin
        release_pclk_reset();
        repeat (HOLD_PCLK_CYCLES) @(posedge pclk);
        release_clk_reset();
      end
      default: $fatal(1, "RESET FAIL unknown scenario %s", scenario);
    endcase
    repeat (TAIL_PCLK_CYCLES) @(posedge pclk);

    list_unknown("pa_data", 512'(pa_data), 512);
    list_unknown("pa_tag", 512'(pa_tag), 7);
    list_unknown("pa_header", 512'(pa_header), 64);
    list_unknown("apb_prdata", 512'(apb_prdata), 32);
    list_unknown("scan_out", 512'(scan_out), 35);
    $display("checks after release: %0d clk, %0d pclk", clk_checks_after, pclk_checks_after);

    if (clk_checks_after < MINIMUM_CHECKS || pclk_checks_after < MINIMUM_CHECKS)
      fail("too few checks after release");
    if (failures != 0)
      $fatal(1, "RESET FAIL scenario %s: %0d failures", scenario, failures);
    $display("RESET PASS scenario %s", scenario);
    $finish;
  end

endmodule
