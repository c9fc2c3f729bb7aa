// ============================================================================
// msb_apb_master.sv : APB3 master and protocol monitor
// ============================================================================

`timescale 1ns/1ps

module msb_apb_master
  import msb_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [7:0]  apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        apb_launch_enable
);

  localparam int TIMEOUT_CYCLES = 64;

  // Register state on the pclk side, as the bench expects it
  bit          ctrl_enable    = 0;
  bit          reset_in_cycle = 0;
  int          accesses       = 0;
  int          max_waits      = 0;
  int          status_reads   = 0;

  logic        last_psel;
  logic        last_penable;
  logic        last_pready;
  logic [40:0] last_request;

  initial begin
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pwdata   = '0;
    last_psel    = 1'b0;
    last_penable = 1'b0;
    last_pready  = 1'b0;
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  // One process makes every transfer, so that the transfer code is not
  // copied into each caller. Requests are taken half a cycle after an edge
  // plus 0.5 ns, which lets a request made at that edge start at once.
  apb_request pending[$];

  function automatic void submit(apb_request request);
    pending.push_back(request);
  endfunction

  initial begin
    forever begin
      @(negedge pclk);
      #0.5;
      if (pending.size() > 0)
        transfer(pending.pop_front());
      else begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    end
  end

  // A presetn that falls during the transfer aborts it, after the bus was
  // held for three more cycles to show that it does not complete.
  task automatic transfer(apb_request request);
    apb_psel      = 1'b1;
    apb_penable   = 1'b0;
    apb_pwrite    = request.write;
    apb_paddr     = request.address;
    apb_pwdata    = request.write ? request.wdata : 32'($urandom());
    request.start = $realtime;

    // The access phase begins at this edge
    @(posedge pclk);
    request.access = $realtime;
    @(negedge pclk);
    #0.5;
    apb_penable = 1'b1;

    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1 || reset_in_cycle) begin
        request.aborted = 1;
        repeat (3) @(posedge pclk);
        break;
      end
      if (apb_pready === 1'b1) begin
        request.rdata  = apb_prdata;
        request.error  = apb_pslverr === 1'b1;
        request.finish = $realtime;
        break;
      end
      request.waits++;
      if (request.waits > TIMEOUT_CYCLES) begin
        fail($sformatf("APB access to %h got no pready in %0d cycles", request.address,
                       TIMEOUT_CYCLES));
        request.aborted = 1;
        break;
      end
    end

    accesses++;
    if (request.waits > max_waits)
      max_waits = request.waits;
    if (request.aborted) begin
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
    request.done = 1;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Reads of the clk-domain registers, in every test
  function automatic void check_clk_read();
    if (apb_pslverr) begin
      if (apb_prdata !== 32'h0)
        fail($sformatf("read of %h ended in pslverr with prdata %h, not 0", apb_paddr, apb_prdata));
    end
    else if (apb_paddr == ADDR_STATUS) begin
      status_reads++;
      if (!status_pair_ok(apb_prdata))
        fail($sformatf("STATUS %h shows SLOTS %0d beside UNITS_IN_USE %0d", apb_prdata,
                       apb_prdata[12:8], apb_prdata[6:0]));
    end
  endfunction

  always @(negedge presetn) begin
    reset_in_cycle = 1;
    ctrl_enable    = 0;
    #0.01;
    if (apb_pready !== 1'b0)
      fail("apb_pready is not 0 after presetn fell");
    if (apb_launch_enable !== 1'b0)
      fail("apb_launch_enable is not 0 after presetn fell");
  end

  always @(posedge pclk) begin
    logic [40:0] request;
    bit          waiting;
    request = {apb_pwrite, apb_paddr, apb_pwdata};

    // Reset gating
    if (presetn !== 1'b1 || reset_in_cycle) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready is not 0 in a pclk cycle with presetn low");
      if (apb_launch_enable !== 1'b0)
        fail("apb_launch_enable is not 0 while presetn is low");
    end
    else begin
      if (apb_launch_enable !== ctrl_enable)
        fail($sformatf("apb_launch_enable is %b, CTRL.ENABLE is %b", apb_launch_enable, ctrl_enable));
      if (apb_psel && apb_penable) begin
        if ($isunknown(apb_pready))
          fail("apb_pready is unknown in an access phase");
        else if (apb_pready && $isunknown(apb_pslverr))
          fail("apb_pslverr is unknown at the end of a transfer");
        else if (apb_pready && !apb_pwrite && !apb_pslverr && $isunknown(apb_prdata))
          fail($sformatf("apb_prdata is unknown in a read of %h", apb_paddr));
        else if (apb_pready && !apb_pwrite && clk_register(apb_paddr))
          check_clk_read();
      end
    end

    // Master side of the protocol
    waiting = last_psel && last_penable && !last_pready;
    if (apb_penable && !apb_psel)
      fail("APB master raised penable without psel");
    if (apb_penable && !waiting && !(last_psel && !last_penable))
      fail("APB master skipped the setup phase");
    if (apb_penable && request !== last_request && (waiting || (last_psel && !last_penable)))
      fail("APB master changed the request inside a transfer");

    // CTRL as the launch enable should show it from the next cycle
    if (presetn === 1'b1 && apb_psel && apb_penable && apb_pready === 1'b1 && apb_pwrite
        && apb_paddr == ADDR_CTRL && apb_pslverr === 1'b0)
      ctrl_enable = apb_pwdata[0];

    last_psel      = apb_psel;
    last_penable   = apb_penable;
    last_pready    = apb_pready === 1'b1;
    last_request   = request;
    reset_in_cycle = presetn !== 1'b1;
  end

endmodule
