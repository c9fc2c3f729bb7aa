// ============================================================================
// tungsten_msb_latency_tb.sv : release latency from the issue register
// ============================================================================

`timescale 1ns/1ps

module tungsten_msb_latency_tb;

  import msb_tb_pkg::*;

  localparam int  LIMIT_CYCLES     = 7;
  localparam int  SPECIFIED_CYCLES = 5;
  localparam real PCLK_PERIOD      = 10.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns = 0.952;
  logic   clk;
  logic   pclk;
  logic   rst_n   = 1'b1;
  logic   presetn = 1'b1;
  longint cycle;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.137;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [3:0]         wr_valid;
  logic [3:0]         wr_ready;
  logic [3:0][1:0]    wr_kind;
  logic [3:0][6:0]    wr_tag;
  logic [3:0][6:0]    wr_index;
  logic [3:0][2:0]    wr_attr;
  logic [3:0][127:0]  wr_data;
  logic               pa_valid;
  logic               pa_ready;
  logic [511:0]       pa_data;
  logic [3:0]         pa_keep;
  logic               pa_first;
  logic               pa_last;
  logic [6:0]         pa_tag;
  logic [63:0]        pa_header;
  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [7:0]         apb_paddr;
  logic [31:0]        apb_pwdata;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               apb_launch_enable;
  logic [36:0]        scan_out;

  tungsten_msb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .wr0_valid         (wr_valid[0]),
    .wr0_ready         (wr_ready[0]),
    .wr0_kind          (wr_kind[0]),
    .wr0_tag           (wr_tag[0]),
    .wr0_index         (wr_index[0]),
    .wr0_attr          (wr_attr[0]),
    .wr0_data          (wr_data[0]),
    .wr1_valid         (wr_valid[1]),
    .wr1_ready         (wr_ready[1]),
    .wr1_kind          (wr_kind[1]),
    .wr1_tag           (wr_tag[1]),
    .wr1_index         (wr_index[1]),
    .wr1_attr          (wr_attr[1]),
    .wr1_data          (wr_data[1]),
    .wr2_valid         (wr_valid[2]),
    .wr2_ready         (wr_ready[2]),
    .wr2_kind          (wr_kind[2]),
    .wr2_tag           (wr_tag[2]),
    .wr2_index         (wr_index[2]),
    .wr2_attr          (wr_attr[2]),
    .wr2_data          (wr_data[2]),
    .wr3_valid         (wr_valid[3]),
    .wr3_ready         (wr_ready[3]),
    .wr3_kind          (wr_kind[3]),
    .wr3_tag           (wr_tag[3]),
    .wr3_index         (wr_index[3]),
    .wr3_attr          (wr_attr[3]),
    .wr3_data          (wr_data[3]),
    .pa_valid          (pa_valid),
    .pa_ready          (pa_ready),
    .pa_data           (pa_data),
    .pa_keep           (pa_keep),
    .pa_first          (pa_first),
    .pa_last           (pa_last),
    .pa_tag            (pa_tag),
    .pa_header         (pa_header),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_launch_enable (apb_launch_enable),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  msb_model model = new;

  msb_launcher u_launcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .launch_enable (apb_launch_enable),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_kind       (wr_kind),
    .wr_tag        (wr_tag),
    .wr_index      (wr_index),
    .wr_attr       (wr_attr),
    .wr_data       (wr_data)
  );

  msb_pa_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .pa_valid  (pa_valid),
    .pa_ready  (pa_ready),
    .pa_data   (pa_data),
    .pa_keep   (pa_keep),
    .pa_first  (pa_first),
    .pa_last   (pa_last),
    .pa_tag    (pa_tag),
    .pa_header (pa_header)
  );

  msb_apb_master u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_launch_enable (apb_launch_enable)
  );

  // ==========================================================================
  // Latency from the issue register to pa_valid
  // ==========================================================================

  // With pa_ready held high no beat waits in the output queue, so beats
  // leave in issue order and each one is uncontended.
  longint issue_cycles[$];
  int     issues      = 0;
  int     beats       = 0;
  int     latency_min = 1 << 30;
  int     latency_max = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && dut.u_release_engine.issue_valid === 1'b1) begin
      issue_cycles.push_back(cycle);
      issues++;
    end
    if (pa_valid === 1'b1 && pa_ready === 1'b1) begin
      if (issue_cycles.size() == 0)
        fail("beat at the PA port with no release request before it");
      else begin
        int latency;
        latency = int'(cycle - issue_cycles.pop_front());
        beats++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LIMIT_CYCLES)
          fail($sformatf("beat of tag %0d valid %0d cycles after its release request, limit %0d",
                         pa_tag, latency, LIMIT_CYCLES));
        else if (latency != SPECIFIED_CYCLES)
          fail($sformatf("beat of tag %0d valid %0d cycles after its release request, specified %0d",
                         pa_tag, latency, SPECIFIED_CYCLES));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic void send(workgroup group);
    write_item items[$];
    u_launcher.push(0, group.descriptor_item());
    group.layout(items);
    foreach (items[i])
      u_launcher.push(items[i].index % PORTS, items[i]);
  endfunction

  task automatic enable_launches();
    apb_request request = new(1, ADDR_CTRL, 1);
    u_apb.submit(request);
    while (!request.done)
      @(negedge pclk);
    if (request.error || request.aborted)
      fail("CTRL write failed");
  endtask

  initial begin
    int waited;

    waited = 0;
    $timeformat(-9, 3, " ns", 0);
    u_launcher.attach(model);
    u_sink.attach(model);
    u_sink.set_ready(READY_ALWAYS);
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    enable_launches();

    for (int m = 0; m < 3; m++)
      send(model.new_group(64, 8, 126, 1));
    send(model.new_group(1, 1, 0, 0));
    send(model.new_group(0, 0, 0, 0));
    send(model.new_group(0, 0, 5, 0));
    send(model.new_group(4, 4, 1, 0));
    send(model.new_group(64, 8, 126, 1));

    repeat (8) @(posedge clk);
    while (u_launcher.busy() || !model.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("meshlets not released after 20000 cycles");
        break;
      end
    end
    repeat (20) @(posedge clk);

    if (issues != beats || beats == 0)
      fail($sformatf("%0d release requests against %0d beats", issues, beats));
    $display("release latency %0d cycles (minimum over %0d beats)", latency_min, beats);
    $display("release latency %0d cycles (maximum over %0d beats)", latency_max, beats);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $fatal(1, "release latency test failed");
    end
  end

endmodule
