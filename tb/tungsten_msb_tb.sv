// ============================================================================
// tungsten_msb_tb.sv : self-checking testbench of tungsten_msb
// ============================================================================

`timescale 1ns/1ps

module tungsten_msb_tb;

  import msb_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and run options
  // ==========================================================================

  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 3.137;

  real    period_ns = 0.952;
  string  test_name = "workload";
  int     seed      = 1;
  real    watchdog_ns = 40000.0;

  logic   clk;
  logic   pclk;
  logic   rst_n   = 1'b1;
  logic   presetn = 1'b1;
  longint cycle;
  bit     clk_held = 1'b0;

  // clk_held stops clk low at its next falling edge, and clk resumes in
  // phase once it is cleared
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_held)
        clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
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

  logic               scan_en;
  logic [36:0]        scan_in;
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
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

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
  // Reset checks on the clk side
  // ==========================================================================

  bit rst_low_in_cycle = 0;

  // A clk reset restarts the launcher at tag 0 and loses the meshlet in flight.
  always @(negedge rst_n) begin
    rst_low_in_cycle = 1;
    model.reset($realtime);
    u_launcher.flush();
    u_sink.flush();
    #0.01;
    if (wr_ready !== 4'b0000)
      fail($sformatf("wrN_ready is %b right after rst_n fell", wr_ready));
    if (pa_valid !== 1'b0)
      fail("pa_valid is not 0 right after rst_n fell");
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || rst_low_in_cycle) begin
      if (wr_ready !== 4'b0000)
        fail($sformatf("wrN_ready is %b in a cycle with rst_n low", wr_ready));
      if (pa_valid !== 1'b0)
        fail("pa_valid is not 0 in a cycle with rst_n low");
    end
    else if ($isunknown(wr_ready))
      fail($sformatf("wrN_ready is unknown (%b) out of reset", wr_ready));
    rst_low_in_cycle = rst_n !== 1'b1;
  end

  // ==========================================================================
  // Port state for the checkers bound into the design
  // ==========================================================================

  always @(rst_n)   rst_pin_low    = rst_n !== 1'b1;
  always @(presetn) preset_pin_low = presetn !== 1'b1;

  always @(wr_valid, pa_valid, apb_psel, rst_n, presetn, apb_launch_enable)
    ports_active = wr_valid !== 4'b0000 || pa_valid !== 1'b0 || apb_psel !== 1'b0
                   || rst_n !== 1'b1 || presetn !== 1'b1 || apb_launch_enable !== 1'b1;

  // Quiet also needs every workgroup released
  always @(posedge clk)
    quiet_cycles <= ports_active || model.outstanding() != 0 ? 0 : quiet_cycles + 1;

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    #1;
    #(watchdog_ns - 1.0);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    // Random words are almost never 0, so mostly zero words mean the
    // stimulus lost its data and the word checks proved nothing.
    if (u_sink.words_zero * 2 > u_sink.words_checked)
      bench_fault($sformatf("%0d of %0d released words were 0", u_sink.words_zero,
                            u_sink.words_checked));
    $display("run %s seed %0d: %0d cycles, %0d write transfers, %0d meshlets, %0d APB accesses (at most %0d wait states)",
             test_name, seed, cycle, model.write_count, model.meshlet_count, u_apb.accesses,
             u_apb.max_waits);
    if (gate_checkers > 0)
      $display("clock gates: %0d checked, %0d edges in a reset, %0d edges idle, open at most %0d cycles after the ports fell quiet",
               gate_checkers, gate_reset_edges, gate_idle_edges, gate_close_max);
    if (slice_checkers > 0)
      $display("slices: %0d checked, %0d queue cycles full (%0d of them read), %0d cycles with four inputs on one bank, longest wait %0d grants",
               slice_checkers, queue_full, queue_full_read, bank_contended, bank_wait_max);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // APB helpers
  // ==========================================================================

  int unsigned last_drop_read     = 0;
  int unsigned last_oversize_read = 0;
  int          empty_events       = 0;

  // Returns half a cycle after the completing edge, in time for the next
  // request to follow back to back.
  task automatic apb_access(bit write, logic [7:0] address, logic [31:0] wdata,
                            output apb_request request);
    request = new(write, address, wdata);
    u_apb.submit(request);
    while (!request.done)
      @(negedge pclk);
  endtask

  function automatic void check_wait_states(apb_request request);
    if (!request.aborted && request.waits != 0
        && (request.address == ADDR_CTRL || request.address == ADDR_SLOT_SIZE))
      fail($sformatf("APB access to %h took %0d wait states", request.address, request.waits));
  endfunction

  task automatic apb_write(logic [7:0] address, logic [31:0] data, bit expect_error,
                           string what = "");
    apb_request request;
    apb_access(1, address, data, request);
    if (request.aborted)
      fail($sformatf("APB write to %h aborted", address));
    else if (request.error != expect_error)
      fail($sformatf("APB write of %h to %h %s: pslverr %b, expected %b",
                     data, address, what, request.error, expect_error));
    check_wait_states(request);
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] data, output bit error,
                          output realtime start, output realtime finish);
    apb_request request;
    apb_access(0, address, 32'h0, request);
    if (request.aborted)
      fail($sformatf("APB read of %h aborted", address));
    check_wait_states(request);
    data   = request.rdata;
    error  = request.error;
    start  = request.start;
    finish = request.finish;
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit          error;
    realtime     start;
    realtime     finish;
    apb_read(address, data, error, start, finish);
    if (error)
      fail($sformatf("read of %s (%h) got pslverr", what, address));
    else if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_error(logic [7:0] address, string what, bit expect_zero = 0);
    logic [31:0] data;
    bit          error;
    realtime     start;
    realtime     finish;
    apb_read(address, data, error, start, finish);
    if (!error)
      fail($sformatf("read of %s (%h) completed without pslverr", what, address));
    else if (expect_zero && data !== 32'h0)
      fail($sformatf("read of %s (%h) with pslverr returned %h, not 0", what, address, data));
  endtask

  // Returns once the launcher's synchronizer has the new enable.
  task automatic set_enable(bit enable);
    apb_write(ADDR_CTRL, {31'h0, enable}, 0, "CTRL");
    wait_cycles(4);
  endtask

  // Counters and status while traffic runs. Counts that the block takes
  // after its own checks (drops, oversize) may lag the model, so they are
  // bounded by the last read and the model.
  task automatic check_live();
    logic [31:0] data;
    bit          error;
    realtime     start;
    realtime     finish;
    int          release_start;
    int          outstanding_start;
    int          empties_start;

    apb_read(ADDR_WRITE_COUNT, data, error, start, finish);
    if (error)
      fail("WRITE_COUNT read got pslverr");
    else if (!model.write_history.seen(data, start, finish))
      fail($sformatf("WRITE_COUNT reads %0d, model had %s", data,
                     model.write_history.around(start, finish)));

    apb_read(ADDR_MESHLET_COUNT, data, error, start, finish);
    if (error)
      fail("MESHLET_COUNT read got pslverr");
    else if (!model.meshlet_history.seen(data, start, finish))
      fail($sformatf("MESHLET_COUNT reads %0d, model had %s", data,
                     model.meshlet_history.around(start, finish)));

    apb_read(ADDR_DROP_COUNT, data, error, start, finish);
    if (error)
      fail("DROP_COUNT read got pslverr");
    else if (data < last_drop_read || data > model.drop_count)
      fail($sformatf("DROP_COUNT reads %0d, expected %0d to %0d", data, last_drop_read,
                     model.drop_count));
    else
      last_drop_read = data;

    apb_read(ADDR_OVERSIZE_COUNT, data, error, start, finish);
    if (error)
      fail("OVERSIZE_COUNT read got pslverr");
    else if (data < last_oversize_read || data > model.oversize_count)
      fail($sformatf("OVERSIZE_COUNT reads %0d, expected %0d to %0d", data, last_oversize_read,
                     model.oversize_count));
    else
      last_oversize_read = data;

    release_start     = model.release_tag;
    outstanding_start = model.outstanding();
    empties_start     = empty_events;
    apb_read(ADDR_STATUS, data, error, start, finish);
    if (error)
      fail("STATUS read got pslverr");
    else begin
      int tag_span = wrap_tag(model.release_tag - release_start) + model.outstanding();
      if (data[6:0] !== 7'(model.units_in_use) || data[12:8] !== 5'(model.slots()))
        fail($sformatf("STATUS %h shows UNITS_IN_USE %0d SLOTS %0d, expected %0d %0d",
                       data, data[6:0], data[12:8], model.units_in_use, model.slots()));
      if (data[7] !== 1'b0 || data[15:13] !== 3'b0 || data[23:18] !== 6'b0 || data[31] !== 1'b0)
        fail($sformatf("STATUS %h has unused bits set", data));
      if (data[17] !== 1'b1)
        fail($sformatf("STATUS %h shows ENABLED 0 while enabled", data));
      if (outstanding_start > 0 && model.outstanding() > 0 && empty_events == empties_start
          && data[16] !== 1'b0)
        fail($sformatf("STATUS %h shows EMPTY while workgroups are allocated", data));
      if (wrap_tag(int'(data[30:24]) - release_start) > tag_span)
        fail($sformatf("STATUS %h shows NEXT_TAG %0d, expected %0d to %0d", data, data[30:24],
                       release_start, wrap_tag(release_start + tag_span)));
    end
  endtask

  always @(posedge clk)
    if (model.outstanding() == 0 && model.launched > 0)
      empty_events++;

  // Exact counters and status once the block has drained.
  task automatic check_quiet(bit enabled);
    read_expect(ADDR_WRITE_COUNT, model.write_count, "WRITE_COUNT");
    read_expect(ADDR_MESHLET_COUNT, model.meshlet_count, "MESHLET_COUNT");
    read_expect(ADDR_DROP_COUNT, model.drop_count, "DROP_COUNT");
    read_expect(ADDR_OVERSIZE_COUNT, model.oversize_count, "OVERSIZE_COUNT");
    read_expect(ADDR_STATUS, model.status(1, enabled), "STATUS");
    last_drop_read     = model.drop_count;
    last_oversize_read = model.oversize_count;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  // Waits until every presentable write is taken and every allocated
  // meshlet is released, then lets dropped writes reach their counter.
  task automatic wait_drain(int limit, string what);
    int waited = 0;
    wait_cycles(4);
    while (!(u_launcher.settled() && model.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles", what, limit));
        report_stuck();
        finish_run();
      end
    end
    wait_cycles(64);
  endtask

  task automatic report_stuck();
    foreach (model.queue[i])
      $display("  outstanding %s: %0d of %0d words stored, descriptor at cycle %0d",
               model.queue[i].describe(), model.queue[i].stored_count,
               model.queue[i].kept_total(), model.queue[i].descriptor_cycle);
    for (int p = 0; p < PORTS; p++)
      $display("  port %0d: %0d writes queued, valid %b ready %b, next %s", p,
               u_launcher.queued(p), wr_valid[p], wr_ready[p], u_launcher.head(p));
    $display("  launch enable %b, %0d launched, %0d outstanding", apb_launch_enable,
             model.launched, model.outstanding());
    $display("  pa_valid %b pa_ready %b", pa_valid, pa_ready);
  endtask

  task automatic wait_descriptor(workgroup group, int limit, string what);
    int waited = 0;
    while (!group.descriptor_done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not reached after %0d cycles", what, limit));
        report_stuck();
        finish_run();
      end
    end
  endtask

  task automatic wait_transfer(write_item item, int limit, string what);
    int waited = 0;
    while (item.transfer_cycle < 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: write %s not taken after %0d cycles", what, item.describe(), limit));
        report_stuck();
        finish_run();
      end
    end
  endtask

  task automatic wait_retired(workgroup group, int limit, string what);
    int waited = 0;
    while (group.retire_cycle < 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %s not released after %0d cycles", what, group.describe(), limit));
        report_stuck();
        finish_run();
      end
    end
  endtask

  function automatic void shuffle(ref write_item items[$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int        j    = random_range(0, i);
      write_item swap = items[i];
      items[i] = items[j];
      items[j] = swap;
    end
  endfunction

  function automatic void mark_oversize(workgroup group, ref write_item items[$]);
    bit oversize = model.oversized(group);
    foreach (items[i])
      items[i].expect_drop = oversize;
  endfunction

  // Reference placement: descriptor on port 0, vertex v on port v mod 4 and
  // primitive p on port p mod 4.
  function automatic void send_reference(workgroup group);
    write_item items[$];
    u_launcher.push(0, group.descriptor_item());
    group.layout(items);
    mark_oversize(group, items);
    foreach (items[i]) begin
      int port = (items[i].index) % PORTS;
      u_launcher.push(port, items[i]);
    end
  endfunction

  // Descriptor on one port, words spread at random with random idle gaps.
  function automatic void send_scattered(workgroup group, int descriptor_port, int gap_percent,
                                         int word_limit = -1);
    write_item items[$];
    write_item descriptor = group.descriptor_item();
    if (chance(gap_percent))
      descriptor.gap = random_range(1, 6);
    u_launcher.push(descriptor_port, descriptor);
    group.layout(items);
    mark_oversize(group, items);
    shuffle(items);
    if (word_limit >= 0)
      while (items.size() > word_limit)
        void'(items.pop_back());
    foreach (items[i]) begin
      if (chance(gap_percent))
        items[i].gap = random_range(1, 4);
      u_launcher.push(random_range(0, PORTS - 1), items[i]);
    end
  endfunction

  function automatic void send_words(workgroup group, int gap_percent);
    write_item items[$];
    group.layout(items);
    mark_oversize(group, items);
    foreach (items[i]) begin
      if (chance(gap_percent))
        items[i].gap = random_range(1, 4);
      u_launcher.push(random_range(0, PORTS - 1), items[i]);
    end
  endfunction

  function automatic write_item stray(int kind, int tag, int index, int attr);
    logic [127:0] data = random_word();
    write_item    item = new(kind, tag, index, attr, data);
    item.contract    = 0;
    item.expect_drop = 1;
    return item;
  endfunction

  function automatic write_item stray_descriptor(int tag);
    int        vc    = random_range(1, 8);
    int        va    = random_range(1, 4);
    int        pc    = random_range(1, 8);
    workgroup  shape = new(tag, vc, va, pc, 1);
    write_item item  = shape.descriptor_item();
    item.group       = null;
    item.contract    = 0;
    item.expect_drop = 1;
    return item;
  endfunction

  // Shapes for random traffic. Oversize ones need a slot below the largest
  // legal total of 2176 words.
  function automatic workgroup random_group(int large_percent);
    int roll = random_range(0, 99);
    int vc;
    int va;
    int pc;
    int pa;
    if (roll < 6) begin
      vc = chance(50) ? 0 : random_range(1, 128);
      va = vc == 0 ? random_range(0, 8) : 0;
      pc = 0;
      pa = random_range(0, 8);
    end
    else if (roll < 10 && model.slot_words() < 2176) begin
      int total = random_range(model.slot_words() + 1, 2176);
      while (!shape_for_total(total, vc, va, pc, pa))
        total++;
    end
    else if (roll < 10 + large_percent) begin
      int total = random_range(model.slot_words() / 2, model.slot_words());
      while (!shape_for_total(total, vc, va, pc, pa))
        total--;
    end
    else begin
      vc = random_range(0, 12);
      va = random_range(0, 4);
      pc = random_range(0, 12);
      pa = random_range(0, 2);
    end
    return model.new_group(vc, va, pc, pa);
  endfunction

  // Oversize workgroups send only a few of their words, all dropped.
  function automatic void send_random(workgroup group, int gap_percent);
    int limit = model.oversized(group) ? random_range(0, 12) : -1;
    send_scattered(group, random_range(0, PORTS - 1), gap_percent, limit);
  endfunction

  function automatic int launcher_backlog();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      count += u_launcher.queued(p);
    return count;
  endfunction

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  task automatic check_status_quiet(bit enabled, string what);
    logic [31:0] data;
    bit          error;
    realtime     start;
    realtime     finish;
    apb_read(ADDR_STATUS, data, error, start, finish);
    if (error)
      fail($sformatf("%s: STATUS read got pslverr", what));
    else if (data !== model.status(1, enabled))
      fail($sformatf("%s: STATUS reads %h, expected %h", what, data, model.status(1, enabled)));
  endtask

  // Needs a disabled and drained block. STATUS is polled until it shows
  // the new size, within the bound of the Interface Specification.
  task automatic program_slot_units(int units);
    logic [31:0] data;
    bit          error;
    realtime     start;
    realtime     finish;
    realtime     written;
    realtime     bound;
    apb_write(ADDR_SLOT_SIZE, units, 0, "SLOT_SIZE while disabled and empty");
    written = $realtime;
    read_expect(ADDR_SLOT_SIZE, units, "SLOT_SIZE");
    model.units_in_use = units;
    bound   = 5.0 * PCLK_PERIOD + 8.0 * period_ns;
    do
      apb_read(ADDR_STATUS, data, error, start, finish);
    while (!error && data[6:0] != 7'(units) && start - written <= bound);
    if (!error && data[6:0] != 7'(units))
      fail($sformatf("slot size %0d units: STATUS shows %0d units in a read started %0.1f ns after the write",
                     units, data[6:0], start - written));
    check_status_quiet(0, $sformatf("slot size %0d units", units));
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // Both resets fall 0.1 ns after time 0, before the first clock edge, so
  // that every simulator sees a falling edge.
  task automatic power_on_reset();
    scan_en = 1'b0;
    scan_in = '0;
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      repeat (6) @(posedge pclk);
      repeat (6) @(posedge clk);
    join
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  localparam int WORKLOAD_WARMUP   = 5;
  localparam int WORKLOAD_MEASURED = 20;
  localparam int WORKLOAD_TOTAL    = WORKLOAD_WARMUP + WORKLOAD_MEASURED + 3;

  bit traffic_done = 0;

  task automatic apb_monitor_loop(int gap_cycles);
    while (!traffic_done) begin
      check_live();
      repeat (gap_cycles) @(posedge pclk);
    end
  endtask

  task automatic test_workload();
    int   meshlet_cycles;
    longint span;

    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    for (int m = 0; m < WORKLOAD_TOTAL; m++)
      send_reference(model.new_group(64, 8, 126, 1));

    traffic_done = 0;
    fork
      begin
        wait_drain(WORKLOAD_TOTAL * 400, "reference workload");
        traffic_done = 1;
      end
      apb_monitor_loop(40);
    join

    if (u_sink.first_beat_cycles.size() != WORKLOAD_TOTAL) begin
      fail($sformatf("%0d first beats seen, expected %0d", u_sink.first_beat_cycles.size(),
                     WORKLOAD_TOTAL));
      report_stuck();
    end
    else begin
      span = u_sink.first_beat_cycles[WORKLOAD_WARMUP + WORKLOAD_MEASURED]
           - u_sink.first_beat_cycles[WORKLOAD_WARMUP];
      meshlet_cycles = int'((span + longint'(WORKLOAD_MEASURED) - 1) / longint'(WORKLOAD_MEASURED));
      for (int m = 1; m < WORKLOAD_TOTAL; m++)
        $display("meshlet %0d first beat at cycle %0d (+%0d)", m, u_sink.first_beat_cycles[m],
                 u_sink.first_beat_cycles[m] - u_sink.first_beat_cycles[m - 1]);
      $display("FIGURE meshlet_cycles %0d", meshlet_cycles);
      if (meshlet_cycles > 210)
        fail($sformatf("meshlet_cycles %0d is above 210", meshlet_cycles));
    end
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic test_random();
    int units  = random_range(4, 16);
    int groups = 260;

    $display("random traffic: seed %0d, slot size %0d units", seed, units);
    if (units != RESET_UNITS)
      program_slot_units(units);
    set_enable(1);
    u_launcher.junk_when_idle = 1;

    traffic_done = 0;
    fork
      begin
        for (int n = 0; n < groups; n++) begin
          if (n % 30 == 0)
            case (random_range(0, 3))
              0: u_sink.set_ready(READY_ALWAYS);
              1: u_sink.set_ready(READY_RANDOM, random_range(20, 90));
              2: u_sink.set_ready(READY_BURSTS);
              default: u_sink.set_ready(READY_RANDOM, 50);
            endcase
          if (chance(4))
            push_outside_word();
          send_random(random_group(6), random_range(0, 40));
          while (launcher_backlog() > 300)
            @(posedge clk);
        end
        u_sink.set_ready(READY_RANDOM, 70);
        wait_drain(40000, "random traffic");
        traffic_done = 1;
      end
      apb_monitor_loop(random_range(5, 30));
    join

    $display("random traffic: %0d workgroups, most outstanding %0d", model.launched,
             model.max_outstanding);
    if (model.max_outstanding < 2)
      fail("random traffic never had two workgroups outstanding");
    check_quiet(1);
  endtask

  // A word whose tag is 64 ahead of the release tag when it is presented
  // stays outside any window the block can have while it is in flight.
  function automatic void push_outside_word();
    write_item item = stray(random_range(0, 2), 0, random_range(0, 127), random_range(0, 7));
    item.outside = 1;
    u_launcher.push(random_range(0, PORTS - 1), item);
  endfunction

  // ==========================================================================
  // Test: slots
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Slot sweep
  // --------------------------------------------------------------------------

  // Taken together, these counts set and clear every bit of the four count
  // fields, and each fits a slot of 4 units.
  localparam int SWEEP_SHAPES[7][4] = '{
    '{127, 1,  64, 1},
    '{128, 1, 127, 0},
    '{ 16, 8,  64, 1},
    '{ 16, 7,   8, 7},
    '{  8, 6,  16, 8},
    '{  0, 5, 128, 0},
    '{  3, 2,  85, 1}
  };

  // One write past each bound of the descriptor that its field values
  // leave room for
  function automatic void push_bound_strays(workgroup group);
    write_item items[$];
    int        vertex     = group.vc > 0 ? random_range(0, group.vc - 1) : 0;
    int        attribute  = group.va > 0 ? random_range(0, group.va - 1) : 0;
    int        prim_index = group.pc > 0 ? random_range(0, group.pc - 1) : 0;
    int        prim_attr  = group.pa > 0 ? random_range(0, group.pa - 1) : 0;

    if (group.vc < 128)
      items.push_back(stray(KIND_VERTEX, group.tag, group.vc, attribute));
    if (group.va < 8)
      items.push_back(stray(KIND_VERTEX, group.tag, vertex, group.va));
    if (group.pc < 128) begin
      items.push_back(stray(KIND_INDEX, group.tag, group.pc, 0));
      items.push_back(stray(KIND_PRIMITIVE, group.tag, group.pc, prim_attr));
    end
    if (group.pa < 8)
      items.push_back(stray(KIND_PRIMITIVE, group.tag, prim_index, group.pa));
    foreach (items[i]) begin
      items[i].after = group;
      u_launcher.push(random_range(0, PORTS - 1), items[i]);
    end
  endfunction

  // Fills the whole window with one shape, so every slot holds it whatever
  // slot each workgroup is given, then releases the window.
  task automatic sweep_round(int vc, int va, int pc, int pa);
    workgroup groups[$];
    int       waited = 0;

    u_sink.set_ready(READY_NEVER);
    for (int n = 0; n < model.slots(); n++) begin
      workgroup group = model.new_group(vc, va, pc, pa);
      send_scattered(group, random_range(0, PORTS - 1), 5);
      groups.push_back(group);
    end
    foreach (groups[n])
      push_bound_strays(groups[n]);

    while (!u_launcher.settled() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    if (model.outstanding() != model.slots() || !u_launcher.settled())
      fail($sformatf("slot sweep at %0d units: %0d of %0d slots filled, launcher %s",
                     model.units_in_use, model.outstanding(), model.slots(),
                     u_launcher.settled() ? "settled" : "still busy"));

    u_sink.set_ready(chance(50) ? READY_ALWAYS : READY_RANDOM, 80);
    wait_drain(30000, $sformatf("slot sweep at %0d units", model.units_in_use));
  endtask

  task automatic sweep_round_total(int total);
    int vc;
    int va;
    int pc;
    int pa;
    while (!shape_for_total(total, vc, va, pc, pa))
      total--;
    sweep_round(vc, va, pc, pa);
  endtask

  // --------------------------------------------------------------------------
  // Bank pressure
  // --------------------------------------------------------------------------

  // At 32 units both slots start at a multiple of 2048 words, so the words
  // of one bank class of a workgroup land in one bank of every slice. The
  // package hash picks the words and sets no expected value.
  task automatic bank_pressure(int bank_class);
    workgroup  reader = model.new_group(128, 8, 128, 7);
    workgroup  writer = model.new_group(128, 8, 128, 7);
    write_item items[$];
    write_item held;
    write_item by_offset[];
    int        step   = 0;
    int        stalls = 0;
    int        waited = 0;

    u_sink.set_ready(READY_ALWAYS);
    u_launcher.push(0, reader.descriptor_item());
    reader.layout(items);
    held = items.pop_back();
    held.hold = 1;
    foreach (items[i])
      u_launcher.push(i % PORTS, items[i]);
    u_launcher.push(PORTS - 1, held);
    u_launcher.push(1, writer.descriptor_item());

    items.delete();
    writer.layout(items);
    by_offset = new[writer.total];
    foreach (items[i])
      by_offset[writer.offset_of(items[i])] = items[i];

    for (int group = 0; group < writer.total / 4; group++) begin
      if (msb_pkg::hash_bank(10'(group)) != 2'(bank_class))
        continue;
      for (int port = 0; port < PORTS; port++) begin
        int slice = (port + step) % 4;
        for (int lane = 0; lane < 4; lane++)
          if (msb_pkg::hash_slice(12'(4 * group + lane)) == 2'(slice)) begin
            write_item item = by_offset[4 * group + lane];
            item.depends_on    = held;
            item.depends_delay = 6;
            u_launcher.push(port, item);
            by_offset[4 * group + lane] = null;
          end
      end
      step++;
    end
    foreach (by_offset[offset])
      if (by_offset[offset] != null)
        u_launcher.push(offset % PORTS, by_offset[offset]);

    while (reader.stored_count < reader.total - 1 || !writer.descriptor_done) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("bank pressure: reader never got all but its last word");
        report_stuck();
        finish_run();
      end
    end
    held.hold = 0;

    while (reader.retire_cycle < 0 && waited < 10000) begin
      @(posedge clk);
      waited++;
      for (int port = 0; port < PORTS; port++)
        if (wr_valid[port] && !wr_ready[port])
          stalls++;
    end
    $display("bank pressure on bank class %0d: %0d port stall cycles while the reader was released",
             bank_class, stalls);
    wait_drain(10000, $sformatf("bank pressure on bank class %0d", bank_class));
  endtask

  // --------------------------------------------------------------------------
  // Bank saturation
  // --------------------------------------------------------------------------

  // Every input is granted once in four cycles while the bank is not read,
  // so a port waits about four cycles for each word. The limit leaves as
  // much again for the registered ready and the skid FIFO.
  localparam int SATURATION_STALL_LIMIT = 2 * 4;
  localparam int SATURATION_CYCLES      = 64;

  // The words of one bank class that land in one slice go to the four ports
  // in turn, ahead of the rest of the workgroup, so that every input of
  // that slice requests the same bank in the same cycles.
  task automatic bank_saturation(int slice, int bank_class);
    workgroup  group     = model.new_group(128, 8, 128, 7);
    write_item items[$];
    write_item rest[$];
    write_item chosen[PORTS][$];
    int        port      = 0;
    int        streak[PORTS];
    int        longest[PORTS];
    int        waited    = 0;
    bit        pending   = 1;
    longint    contended = bank_contended;

    u_sink.set_ready(READY_ALWAYS);
    u_launcher.push(0, group.descriptor_item());
    group.layout(items);
    foreach (items[i]) begin
      int offset = group.offset_of(items[i]);
      if (msb_pkg::hash_bank(10'(offset / 4)) == 2'(bank_class)
          && msb_pkg::hash_slice(12'(offset)) == 2'(slice)) begin
        u_launcher.push(port, items[i]);
        chosen[port].push_back(items[i]);
        port = (port + 1) % PORTS;
      end
      else
        rest.push_back(items[i]);
    end
    foreach (rest[i])
      u_launcher.push(i % PORTS, rest[i]);

    // Stalls of each port while it still has words for that bank
    foreach (streak[p]) begin
      streak[p]  = 0;
      longest[p] = 0;
    end
    while (pending && waited < 5000) begin
      @(posedge clk);
      waited++;
      pending = 0;
      for (int p = 0; p < PORTS; p++) begin
        bit left = chosen[p][$].transfer_cycle < 0;
        pending |= left;
        if (left && wr_valid[p] && wr_ready[p] !== 1'b1)
          streak[p]++;
        else
          streak[p] = 0;
        if (streak[p] > longest[p])
          longest[p] = streak[p];
      end
    end
    wait_drain(10000, $sformatf("bank saturation of slice %0d", slice));

    $display("bank saturation of slice %0d, bank class %0d: %0d words, longest port stalls %0d %0d %0d %0d",
             slice, bank_class, chosen[0].size() * PORTS, longest[0], longest[1], longest[2],
             longest[3]);
    for (int p = 0; p < PORTS; p++)
      if (longest[p] > SATURATION_STALL_LIMIT)
        fail($sformatf("bank saturation of slice %0d, bank class %0d: port %0d stalled %0d cycles in a row, more than %0d",
                       slice, bank_class, p, longest[p], SATURATION_STALL_LIMIT));
    if (pending)
      fail($sformatf("bank saturation of slice %0d: words still waiting after %0d cycles", slice,
                     waited));

    // Only the checkers bound inside the slices see the requests
    if (slice_checkers > 0 && bank_contended - contended < SATURATION_CYCLES)
      bench_fault($sformatf("bank saturation of slice %0d had four inputs on one bank in %0d cycles, fewer than %0d",
                            slice, bank_contended - contended, SATURATION_CYCLES));
  endtask

  // --------------------------------------------------------------------------
  // Slot size changes
  // --------------------------------------------------------------------------

  task automatic slot_size_refused(logic [31:0] value, string why, int units_now);
    apb_write(ADDR_SLOT_SIZE, value, 1, why);
    read_expect(ADDR_SLOT_SIZE, units_now, {"SLOT_SIZE after a refused write ", why});
  endtask

  task automatic traffic_at_size(int groups, bit fill_window);
    int vc;
    int va;
    int pc;
    int pa;

    if (!shape_for_total(model.slot_words(), vc, va, pc, pa) && model.slot_words() <= 2176)
      bench_fault("no shape for a full slot");
    if (model.slot_words() <= 2176)
      send_random(model.new_group(vc, va, pc, pa), 10);
    else
      send_random(model.new_group(128, 8, 128, 8), 10);
    if (model.slot_words() < 2176 && shape_for_total(model.slot_words() + 1, vc, va, pc, pa))
      send_random(model.new_group(vc, va, pc, pa), 10);

    if (fill_window)
      u_sink.set_ready(READY_NEVER);
    for (int n = 0; n < groups; n++)
      send_random(model.new_group(random_range(0, 10), random_range(0, 4),
                                  random_range(0, 10), random_range(0, 2)), 10);
    if (fill_window) begin
      int waited = 0;
      while (model.outstanding() < model.slots() && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (model.outstanding() != model.slots())
        fail($sformatf("window of %0d slots never filled (%0d outstanding)", model.slots(),
                       model.outstanding()));
      wait_cycles(50);
      if (model.outstanding() != model.slots())
        bench_fault("launcher went past the window");
      check_live();
    end
    u_sink.set_ready(READY_RANDOM, 80);
    wait_drain(30000, $sformatf("traffic at %0d units", model.units_in_use));
    check_quiet(1);
  endtask

  task automatic change_slot_size(int units);
    set_enable(0);
    wait_drain(20000, "disable before a slot size change");
    repeat (4) @(posedge pclk);
    program_slot_units(units);
    set_enable(1);
  endtask

  task automatic test_slots();
    workgroup  busy;
    write_item items[$];
    write_item held;

    check_status_quiet(0, "after reset");
    set_enable(1);
    slot_size_refused(16, "while enabled", RESET_UNITS);
    traffic_at_size(8, 1);

    // Refused while enabled and busy, then while disabled and busy
    busy = model.new_group(10, 4, 6, 1);
    u_launcher.push(0, busy.descriptor_item());
    busy.layout(items);
    held = items.pop_back();
    held.hold = 1;
    foreach (items[i])
      u_launcher.push(i % 3, items[i]);
    u_launcher.push(3, held);
    wait_descriptor(busy, 2000, "descriptor of the held workgroup");
    slot_size_refused(16, "while enabled and busy", RESET_UNITS);
    set_enable(0);
    repeat (6) @(posedge pclk);
    slot_size_refused(16, "while disabled and busy", RESET_UNITS);
    held.hold = 0;
    wait_drain(4000, "held workgroup");
    repeat (4) @(posedge pclk);

    // Refused out of range
    slot_size_refused(0, "of 0", RESET_UNITS);
    slot_size_refused(3, "of 3", RESET_UNITS);
    slot_size_refused(65, "of 65", RESET_UNITS);
    slot_size_refused(127, "of 127", RESET_UNITS);
    check_status_quiet(0, "after refused writes");

    program_slot_units(16);
    set_enable(1);
    traffic_at_size(6, 1);

    change_slot_size(4);
    traffic_at_size(20, 1);

    change_slot_size(64);
    traffic_at_size(2, 1);

    change_slot_size(20);
    traffic_at_size(5, 1);

    change_slot_size(RESET_UNITS);
    traffic_at_size(6, 1);

    // Every slot with every field pattern, and the remaining slot counts
    change_slot_size(4);
    foreach (SWEEP_SHAPES[n])
      sweep_round(SWEEP_SHAPES[n][0], SWEEP_SHAPES[n][1], SWEEP_SHAPES[n][2], SWEEP_SHAPES[n][3]);
    sweep_round_total(model.slot_words());
    for (int units = 5; units <= 10; units++) begin
      int first = units % $size(SWEEP_SHAPES);
      int other = (units + 3) % $size(SWEEP_SHAPES);
      change_slot_size(units);
      sweep_round_total(model.slot_words());
      sweep_round_total(model.slot_words() * 3 / 4 + 1);
      sweep_round(SWEEP_SHAPES[first][0], SWEEP_SHAPES[first][1], SWEEP_SHAPES[first][2],
                  SWEEP_SHAPES[first][3]);
      sweep_round(SWEEP_SHAPES[other][0], SWEEP_SHAPES[other][1], SWEEP_SHAPES[other][2],
                  SWEEP_SHAPES[other][3]);
    end

    // Bank write queues filled under release reads
    change_slot_size(32);
    sweep_round_total(model.slot_words());
    for (int bank = 0; bank < 4; bank++)
      bank_pressure(bank);

    // Every input of one slice on one bank, for each bank of each slice
    for (int slice = 0; slice < 4; slice++)
      for (int bank = 0; bank < 4; bank++)
        bank_saturation(slice, bank);
    check_quiet(1);
  endtask


  // ==========================================================================
  // Test: dr1
  // ==========================================================================

  // Each workgroup follows the words of the previous one on its
  // descriptor's port and puts its own words on the other ports, so that
  // they arrive while the descriptor may still wait behind those words.
  function automatic void send_behind(workgroup group, int descriptor_port);
    write_item items[$];
    write_item descriptor = group.descriptor_item();
    int        other;
    u_launcher.push(descriptor_port, descriptor);
    group.layout(items);
    foreach (items[i]) begin
      other = (descriptor_port + 1 + random_range(0, 2)) % PORTS;
      if (i >= items.size() - items.size() / 3)
        other = descriptor_port;
      u_launcher.push(other, items[i]);
    end
  endfunction

  // A word whose tag is in the window may reach the block before its
  // descriptor. It waits there and blocks its port, so the descriptor goes
  // to another port some cycles after the word is taken.
  function automatic void send_early(workgroup group, int word_port, int descriptor_port,
                                     int delay);
    write_item items[$];
    write_item descriptor = group.descriptor_item();
    group.layout(items);
    if (items.size() == 0)
      bench_fault("early word needs a workgroup with words");
    items[0].early         = 1;
    items[0].contract      = 0;
    descriptor.depends_on    = items[0];
    descriptor.depends_delay = delay;
    u_launcher.push(word_port, items[0]);
    u_launcher.push(descriptor_port, descriptor);
    for (int i = 1; i < items.size(); i++)
      u_launcher.push((i % 2 == 1) ? word_port : descriptor_port, items[i]);
  endfunction

  task automatic test_dr1();
    int early_count = 0;

    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    traffic_done = 0;
    fork
      begin
        for (int n = 0; n < 200; n++) begin
          workgroup group;
          int       vc = random_range(8, 40);
          group = model.new_group(vc, random_range(2, 8), random_range(4, 40), random_range(0, 2));
          if (n % 4 == 3) begin
            int word_port = random_range(0, PORTS - 1);
            send_early(group, word_port, (word_port + random_range(1, 3)) % PORTS,
                       random_range(1, 12));
            early_count++;
          end
          else
            send_behind(group, n % PORTS);
          if (n % 50 == 25)
            u_sink.set_ready(READY_RANDOM, 60);
          if (n % 50 == 45)
            u_sink.set_ready(READY_ALWAYS);
          while (launcher_backlog() > 600)
            @(posedge clk);
        end
        wait_drain(60000, "descriptor overtaking traffic");
        traffic_done = 1;
      end
      apb_monitor_loop(25);
    join

    $display("dr1: %0d workgroups, %0d descriptors taken right after a port stall, %0d words taken beside such a descriptor, %0d early words",
             model.launched, u_launcher.descriptors_after_stall, u_launcher.overtaking_words,
             early_count);
    if (u_launcher.descriptors_after_stall == 0 || u_launcher.overtaking_words == 0)
      fail("no descriptor was taken behind a stalled port with its words on other ports");
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: reset_clk
  // ==========================================================================

  task automatic test_reset_clk();
    int          stale_tags[$];
    longint      edge_k;
    workgroup    restart;
    write_item   first[4];
    apb_request  in_flight;
    realtime     t_fall;

    program_slot_units(16);
    set_enable(1);
    u_sink.set_ready(READY_RANDOM, 60);
    for (int n = 0; n < 60; n++)
      send_random(model.new_group(random_range(4, 24), random_range(1, 6),
                                  random_range(4, 40), random_range(0, 2)), 20);
    while (!(model.launched >= 44 && model.outstanding() >= 2))
      @(posedge clk);
    foreach (model.queue[i])
      stale_tags.push_back(model.queue[i].tag);
    $display("clk reset with tags %p outstanding", stale_tags);

    // A status read under way when rst_n falls half a clk period after its
    // access phase begins, inside the two clk periods in which pslverr is
    // guaranteed. The driver starts the setup phase half a cycle after a
    // pclk edge, so the access phase begins at the next one.
    fork
      begin
        apb_access(0, ADDR_STATUS, 0, in_flight);
        if (in_flight.aborted || !in_flight.error || in_flight.rdata !== 32'h0)
          fail($sformatf("STATUS read across the fall of rst_n: aborted %b pslverr %b data %h",
                         in_flight.aborted, in_flight.error, in_flight.rdata));
      end
      begin
        @(negedge pclk);
        #(PCLK_PERIOD * 0.5 + period_ns * 0.5);
        rst_n  = 1'b0;
        t_fall = $realtime;
      end
    join
    if (!(t_fall > in_flight.access && t_fall <= in_flight.access + 2.0 * period_ns))
      bench_fault($sformatf("rst_n fell %0.3f ns after the access phase began, not within two clk periods",
                            t_fall - in_flight.access));

    // Reads while rst_n is low
    read_error(ADDR_STATUS, "STATUS with rst_n low", 1);
    read_error(ADDR_WRITE_COUNT, "WRITE_COUNT with rst_n low", 1);
    read_error(ADDR_MESHLET_COUNT, "MESHLET_COUNT with rst_n low", 1);
    read_error(ADDR_DROP_COUNT, "DROP_COUNT with rst_n low", 1);
    read_error(ADDR_OVERSIZE_COUNT, "OVERSIZE_COUNT with rst_n low", 1);
    read_expect(ADDR_CTRL, 1, "CTRL with rst_n low");
    read_expect(ADDR_SLOT_SIZE, 16, "SLOT_SIZE with rst_n low");

    // The same with clk stopped, as a cluster may stop its clock in reset:
    // the reads still complete with pslverr
    clk_held = 1'b1;
    repeat (4) @(posedge pclk);
    read_error(ADDR_STATUS, "STATUS with rst_n low and clk stopped", 1);
    read_error(ADDR_WRITE_COUNT, "WRITE_COUNT with rst_n low and clk stopped", 1);
    read_error(ADDR_DROP_COUNT, "DROP_COUNT with rst_n low and clk stopped", 1);
    read_expect(ADDR_SLOT_SIZE, 16, "SLOT_SIZE with rst_n low and clk stopped");
    clk_held = 1'b0;

    // New descriptor and three writes from before the reset, presented
    // while rst_n is still low so that none is taken early.
    u_sink.set_ready(READY_ALWAYS);
    restart  = model.new_group(4, 2, 4, 1);
    first[0] = restart.descriptor_item();
    first[1] = stray(KIND_VERTEX, stale_tags[0], 0, 0);
    first[2] = stray(KIND_PRIMITIVE, stale_tags[stale_tags.size() - 1], 1, 0);
    first[3] = stray_descriptor(stale_tags[0] + 1);
    for (int p = 0; p < PORTS; p++)
      u_launcher.push(p, first[p]);
    repeat (3) @(negedge clk);

    edge_k = cycle;
    rst_n  = 1'b1;
    for (int p = 0; p < PORTS; p++)
      wait_transfer(first[p], 20, "first write after rst_n");
    for (int p = 0; p < PORTS; p++)
      if (first[p].transfer_cycle != edge_k + 2)
        fail($sformatf("port %0d: first transfer after rst_n at edge k+%0d, expected k+2", p,
                       first[p].transfer_cycle - edge_k));

    // Traffic from tag 0 on
    send_words(restart, 20);
    for (int n = 0; n < 30; n++)
      send_random(model.new_group(random_range(0, 16), random_range(0, 4),
                                  random_range(0, 20), random_range(0, 2)), 20);
    u_sink.set_ready(READY_RANDOM, 60);
    wait_drain(20000, "traffic after rst_n");
    if (model.drop_count != 3)
      bench_fault($sformatf("%0d drops after rst_n, planned 3", model.drop_count));
    check_quiet(1);
    read_expect(ADDR_SLOT_SIZE, 16, "SLOT_SIZE after rst_n");
  endtask

  // ==========================================================================
  // Test: reset_pclk
  // ==========================================================================

  task automatic test_reset_pclk();
    apb_request  request;
    bit          partial = 0;

    program_slot_units(16);
    set_enable(1);
    u_sink.set_ready(READY_RANDOM, 50);
    for (int n = 0; n < 40; n++)
      send_random(model.new_group(random_range(8, 30), random_range(2, 8),
                                  random_range(8, 60), random_range(0, 2)), 40);

    // Wait for a workgroup that is allocated and partly written
    while (!partial) begin
      @(posedge clk);
      if (model.launched >= 12)
        foreach (model.queue[i])
          if (model.queue[i].stored_count > 0
              && model.queue[i].stored_count < model.queue[i].kept_total())
            partial = 1;
    end
    $display("pclk reset with %0d workgroups outstanding", model.outstanding());

    // A status read under way when presetn falls must not complete
    fork
      begin
        apb_access(0, ADDR_STATUS, 0, request);
        if (!request.aborted)
          fail("STATUS read completed across the fall of presetn");
      end
      begin
        @(negedge pclk);
        #(PCLK_PERIOD * 1.0 + 2.3);
        presetn = 1'b0;
      end
    join

    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    // Edge k follows, and the setup phase starts after edge k+1
    @(posedge pclk);
    @(posedge pclk);
    apb_access(0, ADDR_CTRL, 0, request);
    if (request.aborted || request.error || request.waits != 0 || request.rdata !== 32'h0)
      fail($sformatf("first access after presetn: aborted %b pslverr %b waits %0d CTRL %h",
                     request.aborted, request.error, request.waits, request.rdata));
    read_expect(ADDR_SLOT_SIZE, RESET_UNITS, "SLOT_SIZE after presetn");

    // Allocated workgroups complete, and the slot size in use follows once empty
    wait_drain(30000, "drain after presetn");
    repeat (4) @(posedge pclk);
    model.units_in_use = RESET_UNITS;
    check_quiet(0);

    set_enable(1);
    u_sink.set_ready(READY_RANDOM, 70);
    for (int n = 0; n < 10; n++)
      send_random(random_group(0), 10);
    wait_drain(30000, "traffic after presetn");
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: apb
  // ==========================================================================

  task automatic test_apb();
    logic [7:0] bad_addresses[$]  = '{8'h1C, 8'h20, 8'h40, 8'h44, 8'h80, 8'hC0, 8'hFC};
    logic [7:0] unaligned[$]      = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0D,
                                      8'h11, 8'h15, 8'h19, 8'h1B};
    logic [7:0] read_only[$]      = '{ADDR_STATUS, ADDR_WRITE_COUNT, ADDR_MESHLET_COUNT,
                                      ADDR_DROP_COUNT, ADDR_OVERSIZE_COUNT};

    // Reset values
    read_expect(ADDR_CTRL, 0, "CTRL reset value");
    read_expect(ADDR_SLOT_SIZE, RESET_UNITS, "SLOT_SIZE reset value");
    read_expect(ADDR_STATUS, 32'h0001_050C, "STATUS reset value");
    read_expect(ADDR_WRITE_COUNT, 0, "WRITE_COUNT reset value");
    read_expect(ADDR_MESHLET_COUNT, 0, "MESHLET_COUNT reset value");
    read_expect(ADDR_DROP_COUNT, 0, "DROP_COUNT reset value");
    read_expect(ADDR_OVERSIZE_COUNT, 0, "OVERSIZE_COUNT reset value");

    // CTRL keeps bit 0 only
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE, 0, "CTRL");
    read_expect(ADDR_CTRL, 0, "CTRL after writing FFFFFFFE");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 0, "CTRL");
    read_expect(ADDR_CTRL, 1, "CTRL after writing FFFFFFFF");
    repeat (4) @(posedge pclk);
    check_status_quiet(1, "enabled");
    apb_write(ADDR_CTRL, 0, 0, "CTRL");
    repeat (4) @(posedge pclk);
    check_status_quiet(0, "disabled");

    // Read-only registers refuse writes and keep their value
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, 1, "to a read-only register");
      apb_write(read_only[i], 32'h0000_0005, 1, "to a read-only register");
    end
    check_quiet(0);

    // Unmapped and unaligned addresses
    foreach (bad_addresses[i]) begin
      read_error(bad_addresses[i], "unmapped address");
      apb_write(bad_addresses[i], 32'h0000_0011, 1, "to an unmapped address");
    end
    foreach (unaligned[i]) begin
      read_error(unaligned[i], "unaligned address");
      apb_write(unaligned[i], 32'h0000_0011, 1, "to an unaligned address");
    end
    read_expect(ADDR_CTRL, 0, "CTRL after unmapped and unaligned writes");
    read_expect(ADDR_SLOT_SIZE, RESET_UNITS, "SLOT_SIZE after unmapped and unaligned writes");

    // SLOT_SIZE range
    apb_write(ADDR_SLOT_SIZE, 4, 0, "of 4");
    read_expect(ADDR_SLOT_SIZE, 4, "SLOT_SIZE after writing 4");
    apb_write(ADDR_SLOT_SIZE, 64, 0, "of 64");
    read_expect(ADDR_SLOT_SIZE, 64, "SLOT_SIZE after writing 64");
    slot_size_refused(3, "of 3", 64);
    slot_size_refused(65, "of 65", 64);
    slot_size_refused(0, "of 0", 64);
    program_slot_units(RESET_UNITS);

    // Consecutive accesses run back to back, with no idle cycle
    read_expect(ADDR_SLOT_SIZE, RESET_UNITS, "SLOT_SIZE back to back");
    read_expect(ADDR_CTRL, 0, "CTRL back to back");
    read_expect(ADDR_STATUS, model.status(1, 0), "STATUS back to back");

    // Counters against the model while traffic runs
    set_enable(1);
    u_launcher.junk_when_idle = 1;
    traffic_done = 0;
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          if (n % 10 == 0)
            u_sink.set_ready(READY_RANDOM, random_range(30, 100));
          if (chance(15))
            push_outside_word();
          send_random(random_group(4), 30);
        end
        wait_drain(30000, "traffic with counter reads");
        traffic_done = 1;
      end
      apb_monitor_loop(2);
    join
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: violations
  // ==========================================================================

  task automatic test_violations();
    workgroup  normal;
    workgroup  pending;
    write_item items[$];
    write_item held;
    write_item bad[$];
    int        release_tag;
    int        slots;
    int        drops;
    workgroup  oversized[3];
    write_item late[$];
    workgroup  lead_group;
    write_item lead;
    write_item beside;

    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);

    normal  = model.new_group(4, 2, 3, 1);
    send_scattered(normal, 1, 0);
    pending = model.new_group(6, 3, 5, 2);
    u_launcher.push(0, pending.descriptor_item());
    pending.layout(items);
    held = items.pop_back();
    held.hold = 1;
    foreach (items[i])
      u_launcher.push(i % 3, items[i]);
    u_launcher.push(3, held);
    wait_retired(normal, 3000, "first workgroup");
    while (pending.stored_count < items.size())
      @(posedge clk);
    wait_cycles(40);

    // The pending workgroup holds the release tag, so the window is fixed
    release_tag = model.release_tag;
    slots       = model.slots();
    if (release_tag != pending.tag)
      bench_fault("release tag is not the pending workgroup");

    bad.push_back(stray_descriptor(release_tag + slots));
    bad.push_back(stray_descriptor(release_tag + slots + 30));
    bad.push_back(stray_descriptor(release_tag - 1));
    bad.push_back(stray_descriptor(pending.tag));
    bad.push_back(stray(KIND_VERTEX, pending.tag, pending.vc, 0));
    bad.push_back(stray(KIND_VERTEX, pending.tag, 0, pending.va));
    bad.push_back(stray(KIND_VERTEX, pending.tag, 127, 7));
    bad.push_back(stray(KIND_INDEX, pending.tag, pending.pc, 0));
    bad.push_back(stray(KIND_INDEX, pending.tag, 0, 1));
    bad.push_back(stray(KIND_INDEX, pending.tag, 2, 7));
    bad.push_back(stray(KIND_PRIMITIVE, pending.tag, pending.pc, 0));
    bad.push_back(stray(KIND_PRIMITIVE, pending.tag, 0, pending.pa));
    bad.push_back(stray(KIND_PRIMITIVE, pending.tag, 1, 7));
    bad.push_back(stray(KIND_VERTEX, release_tag + 64, 0, 0));
    bad.push_back(stray(KIND_INDEX, release_tag - 1, 0, 0));
    bad.push_back(stray(KIND_VERTEX, release_tag + slots, 0, 0));
    foreach (bad[i])
      u_launcher.push(i % 3, bad[i]);
    drops = bad.size();
    foreach (bad[i])
      wait_transfer(bad[i], 2000, "contract violation");
    wait_cycles(100);
    check_live();

    held.hold = 0;
    wait_retired(pending, 2000, "workgroup behind the violations");

    // Oversize descriptors, one with counts past their maximum. The words of
    // the first are held until it has retired, so they arrive outside the
    // window and must not wait for a descriptor.
    oversized[0] = model.new_group(96, 8, 1, 0);
    oversized[1] = model.new_group(255, 15, 17, 15);
    oversized[2] = model.new_group(0, 0, 255, 15);
    foreach (oversized[i]) begin
      write_item words[$];
      u_launcher.push(i, oversized[i].descriptor_item());
      oversized[i].layout(words);
      for (int n = 0; n < 6; n++) begin
        words[n].expect_drop = 1;
        words[n].hold        = i == 0;
        u_launcher.push((i + 1 + n) % PORTS, words[n]);
        if (i == 0)
          late.push_back(words[n]);
      end
      drops += 6;
    end
    send_scattered(model.new_group(0, 0, 0, 0), 3, 0);
    send_scattered(model.new_group(96, 8, 0, 0), 2, 10);
    for (int n = 0; n < 10; n++)
      send_random(model.new_group(random_range(0, 12), random_range(0, 4),
                                  random_range(0, 12), random_range(0, 2)), 10);
    u_sink.set_ready(READY_RANDOM, 70);
    wait_retired(oversized[0], 3000, "oversize workgroup");
    wait_cycles(20);
    foreach (late[i])
      late[i].hold = 0;
    wait_drain(20000, "traffic after the violations");

    // Descriptors on two ports at one edge, the second outside the window
    lead_group      = model.new_group(3, 2, 2, 1);
    lead            = lead_group.descriptor_item();
    beside          = stray_descriptor(model.release_tag - 3);
    beside.partner  = lead;
    u_launcher.push(1, lead);
    u_launcher.push(2, beside);
    send_words(lead_group, 0);
    drops++;
    wait_drain(5000, "descriptors at one edge");
    if (beside.transfer_cycle != lead.transfer_cycle)
      fail($sformatf("descriptors taken at edges %0d and %0d, not at one edge",
                     lead.transfer_cycle, beside.transfer_cycle));
    foreach (oversized[i])
      if (!oversized[i].oversize)
        bench_fault($sformatf("%s was not taken as oversize", oversized[i].describe()));
    if (model.drop_count != drops || model.oversize_count != 3)
      bench_fault($sformatf("model counted %0d drops and %0d oversize, planned %0d and 3",
                            model.drop_count, model.oversize_count, drops));
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: zero
  // ==========================================================================

  function automatic workgroup zero_group(int variant);
    case (variant % 4)
      0:       return model.new_group(0, 0, 0, 0);
      1:       return model.new_group(random_range(1, 128), 0, 0, random_range(0, 8));
      2:       return model.new_group(0, random_range(1, 8), 0, random_range(1, 8));
      default: return model.new_group(128, 0, 0, 8);
    endcase
  endfunction

  task automatic test_zero();
    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    for (int n = 0; n < 20; n++)
      send_scattered(zero_group(n), n % PORTS, 0);
    wait_drain(3000, "zero-total workgroups with pa_ready high");
    if (model.meshlet_count != 20)
      fail($sformatf("%0d of 20 zero-total workgroups released", model.meshlet_count));

    u_sink.set_ready(READY_RANDOM, 30);
    for (int n = 0; n < 20; n++)
      send_scattered(zero_group(n + 1), random_range(0, PORTS - 1), 30);
    wait_drain(6000, "zero-total workgroups with random pa_ready");

    u_sink.set_ready(READY_BURSTS);
    for (int n = 0; n < 40; n++)
      if (n % 2 == 0)
        send_scattered(zero_group(n), random_range(0, PORTS - 1), 10);
      else
        send_random(model.new_group(random_range(0, 8), random_range(0, 3),
                                    random_range(1, 8), random_range(0, 2)), 10);
    wait_drain(10000, "zero-total workgroups mixed with others");
    if (model.launched != 80)
      fail($sformatf("%0d of 80 workgroups launched", model.launched));
    check_quiet(1);

    // Descriptors back to back while one-beat meshlets are released
    change_slot_size(4);
    u_sink.set_ready(READY_BURSTS);
    for (int n = 0; n < 240; n++) begin
      workgroup group;
      if (n % 3 == 0)
        group = zero_group(n / 3);
      else
        group = model.new_group(random_range(1, 3), random_range(1, 2), random_range(1, 2),
                                random_range(0, 1));
      send_scattered(group, n % PORTS, 0);
    end
    wait_drain(20000, "descriptors back to back");
    if (model.launched != 320)
      fail($sformatf("%0d of 320 workgroups launched", model.launched));
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: disable
  // ==========================================================================

  task automatic test_disable();
    workgroup  first;
    workgroup  behind;
    write_item items[$];
    write_item held;
    int        launched_at_disable;

    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    for (int n = 0; n < 2; n++)
      send_scattered(model.new_group(40, 6, 40, 1), n, 0);

    // Workgroup A in the reference placement, then B's descriptor behind
    // A's words on port 0 and B's words on the other ports
    first = model.new_group(64, 8, 126, 1);
    send_reference(first);
    behind = model.new_group(48, 6, 60, 1);
    u_launcher.push(0, behind.descriptor_item());
    behind.layout(items);
    held = items.pop_back();
    held.hold = 1;
    foreach (items[i])
      u_launcher.push(1 + i % 3, items[i]);
    u_launcher.push(1, held);
    for (int n = 0; n < 4; n++)
      send_scattered(model.new_group(20, 4, 20, 1), n % PORTS, 0);

    wait_descriptor(behind, 4000, "descriptor behind the reference workgroup");
    set_enable(0);
    launched_at_disable = model.launched;
    slot_size_refused(16, "while disabled and busy", RESET_UNITS);
    held.hold = 0;

    wait_drain(10000, "drain after disable");
    $display("disable: %0d workgroups launched, %0d of them after the CTRL write", model.launched,
             model.launched - launched_at_disable);
    if (apb_launch_enable !== 1'b0)
      fail("apb_launch_enable still high after CTRL.ENABLE was cleared");
    repeat (4) @(posedge pclk);
    check_quiet(0);

    program_slot_units(16);
    set_enable(1);
    wait_drain(20000, "traffic after re-enable");
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: bound
  // ==========================================================================

  task automatic bound_case(workgroup group, int word_port, bit last_is_first);
    write_item items[$];
    write_item completing;
    int        distance;

    group.layout(items);
    if (last_is_first)
      completing = items.pop_front();
    else
      completing = items.pop_back();
    completing.hold = 1;
    u_launcher.push(0, group.descriptor_item());
    foreach (items[i])
      u_launcher.push(i % PORTS, items[i]);
    u_launcher.push(word_port, completing);
    while (!group.descriptor_done || group.stored_count < items.size()
           || model.outstanding() > 1 || u_launcher.queued(word_port) != 1)
      @(posedge clk);
    wait_cycles(60);

    completing.hold = 0;
    wait_retired(group, 3000, "single meshlet");
    distance = int'(group.first_beat_cycle - completing.transfer_cycle);
    $display("first beat of %s %0d cycles after its completing write on port %0d",
             group.describe(), distance, word_port);
    if (distance < FIRST_BEAT_MIN || distance > FIRST_BEAT_MAX)
      fail($sformatf("first beat of %s came %0d cycles after its completing write, outside %0d to %0d",
                     group.describe(), distance, FIRST_BEAT_MIN, FIRST_BEAT_MAX));
    wait_cycles(20);
  endtask

  task automatic test_bound();
    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    for (int p = 0; p < PORTS; p++)
      bound_case(model.new_group(1, 1, 0, 0), p, 0);
    bound_case(model.new_group(0, 0, 5, 0), 2, 0);
    bound_case(model.new_group(3, 2, 2, 1), 1, 1);
    bound_case(model.new_group(4, 4, 1, 0), 3, 0);
    bound_case(model.new_group(64, 8, 126, 1), 3, 0);
    $display("first beat after the completing write: %0d to %0d cycles",
             u_sink.first_beat_min, u_sink.first_beat_max);
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: idle
  // ==========================================================================

  localparam int IDLE_CYCLES = 3000;

  task automatic test_idle();
    int      meshlets = 12;
    realtime idle_start;
    realtime idle_end;
    int      writes_before;

    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    for (int m = 0; m < meshlets; m++)
      send_reference(model.new_group(64, 8, 126, 1));
    wait_drain(meshlets * 400, "load window");
    $display("FIGURE load_start_ns %0d", int'(u_sink.first_beat_times[3]));
    $display("FIGURE load_end_ns %0d", int'(u_sink.first_beat_times[meshlets - 1]));
    check_quiet(1);

    wait_cycles(200);
    writes_before = model.write_count;
    idle_start    = $realtime;
    for (int n = 0; n < IDLE_CYCLES; n++) begin
      @(posedge clk);
      if (pa_valid !== 1'b0)
        fail("pa_valid rose in the idle window");
      if (wr_valid !== 4'b0 || apb_psel !== 1'b0)
        bench_fault("bench drove traffic in the idle window");
    end
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    if (model.write_count != writes_before)
      fail("writes were taken in the idle window");
    check_quiet(1);
  endtask

  // ==========================================================================
  // Test: oversize
  // ==========================================================================

  // A count past its field maximum, the last three with TOTAL = 0
  localparam int FIELD_LIMIT_SHAPES[7][4] = '{
    '{  1, 9,   0, 0},
    '{129, 1,   0, 0},
    '{  0, 0, 129, 0},
    '{  0, 0,   2, 9},
    '{  0, 9,   0, 0},
    '{129, 0,   0, 0},
    '{  0, 0,   0, 9}
  };

  // The first writes that the field values would name, at most eight. Each
  // is dropped, because the block keeps no count of an oversized workgroup.
  function automatic void field_words(workgroup group, ref write_item items[$]);
    for (int v = 0; v < group.vc && v < 128 && items.size() < 8; v++)
      for (int a = 0; a < group.va && a < 8 && items.size() < 8; a++)
        items.push_back(group.word_item(KIND_VERTEX, v, a));
    for (int p = 0; p < group.pc && p < 128 && items.size() < 8; p++) begin
      items.push_back(group.word_item(KIND_INDEX, p, 0));
      for (int a = 0; a < group.pa && a < 8 && items.size() < 8; a++)
        items.push_back(group.word_item(KIND_PRIMITIVE, p, a));
    end
    foreach (items[i])
      items[i].expect_drop = 1;
  endfunction

  // Every shape after the first starts from a clk reset of its own, which
  // gives its descriptor tag 0 and clears the counters. Its writes are
  // queued while rst_n is low, as after a cluster reset.
  task automatic field_limit_round(int vc, int va, int pc, int pa, bit reset_first);
    workgroup  group;
    write_item words[$];
    int        waited = 0;

    if (reset_first) begin
      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
    end
    group = model.new_group(vc, va, pc, pa);
    u_launcher.push(0, group.descriptor_item());
    field_words(group, words);
    foreach (words[i])
      u_launcher.push(0, words[i]);
    if (reset_first) begin
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
    end

    while (group.retire_cycle < 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (group.retire_cycle < 0) begin
      fail($sformatf("oversize: %s not released after %0d cycles", group.describe(), waited));
      report_stuck();
      return;
    end
    wait_drain(2000, $sformatf("oversize %s", group.describe()));

    if (!group.oversize || group.beats() != 1)
      bench_fault($sformatf("%s was not taken as oversize", group.describe()));
    if (model.oversize_count != 1 || model.drop_count != words.size())
      bench_fault($sformatf("model counted %0d oversize and %0d drops, planned 1 and %0d",
                            model.oversize_count, model.drop_count, words.size()));
    check_quiet(1);
  endtask

  task automatic test_oversize();
    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    foreach (FIELD_LIMIT_SHAPES[n])
      field_limit_round(FIELD_LIMIT_SHAPES[n][0], FIELD_LIMIT_SHAPES[n][1],
                        FIELD_LIMIT_SHAPES[n][2], FIELD_LIMIT_SHAPES[n][3], 1'b1);
  endtask

  // ==========================================================================
  // Test: status_pair
  // ==========================================================================

  // Steps of one clk cycle over a span of time, with a floor for slow clocks
  function automatic int cycles_over(real span_ns, int minimum);
    int count = int'($ceil(span_ns / period_ns));
    return count < minimum ? minimum : count;
  endfunction

  // --------------------------------------------------------------------------
  // Slot size reloaded after presetn
  // --------------------------------------------------------------------------

  // A beat held at the PA port keeps the block busy through a presetn of
  // one pclk period, which returns SLOT_SIZE to 12 units. Raising pa_ready
  // empties the block, so the slot size in use changes while STATUS is read.
  task automatic preset_reload_round(int ready_delay);
    workgroup    group;
    longint      rise_cycle;
    int          waited     = 0;
    int          reads      = 0;
    int          reads_new  = 0;
    logic [31:0] data;
    bit          error;
    realtime     start;
    realtime     finish;

    program_slot_units(4);
    set_enable(1);
    u_sink.set_ready(READY_NEVER);
    group = model.new_group(1, 1, 0, 0);
    send_scattered(group, ready_delay % PORTS, 0);
    while (pa_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("status pair: beat of %s never reached the PA port", group.describe()));
        report_stuck();
        finish_run();
      end
    end

    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    rise_cycle = cycle;

    fork
      begin
        while (cycle < rise_cycle + longint'(ready_delay))
          @(posedge clk);
        u_sink.set_ready(READY_ALWAYS);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        while (reads < 40 && reads_new < 2) begin
          apb_read(ADDR_STATUS, data, error, start, finish);
          reads++;
          if (error) begin
            fail("status pair: STATUS read after presetn got pslverr");
            continue;
          end
          if (data[6:0] == 7'd12)
            reads_new++;
          else if (data[6:0] != 7'd4 || reads_new > 0)
            fail($sformatf("status pair: STATUS %h shows UNITS_IN_USE %0d after %0d reads of 12",
                           data, data[6:0], reads_new));
          if (data[6:0] == 7'd12 && data[16] !== 1'b1)
            fail($sformatf("status pair: STATUS %h shows the new slot size while not empty", data));
          if (data[17] !== 1'b0)
            fail($sformatf("status pair: STATUS %h shows ENABLED after presetn", data));
        end
        if (reads_new == 0)
          fail($sformatf("status pair: UNITS_IN_USE still 4 after %0d reads", reads));
      end
    join

    wait_retired(group, 2000, "status pair");
    wait_drain(2000, "status pair");
    model.units_in_use = RESET_UNITS;
    check_status_quiet(0, "status pair after presetn");
  endtask

  // --------------------------------------------------------------------------
  // Slot size written just after disable
  // --------------------------------------------------------------------------

  // CTRL, SLOT_SIZE and STATUS go back to back. With a slow clk the read
  // can meet the cycle in which the new size is loaded. The extra pclk
  // cycles move the accesses against the clk edges.
  task automatic slot_write_round(int units, int extra_pclk);
    apb_request  requests[3];
    int          units_old = model.units_in_use;
    int          reads     = 0;
    logic [31:0] data;
    bit          error;
    realtime     start;
    realtime     finish;

    set_enable(1);
    repeat (extra_pclk) @(posedge pclk);
    requests[0] = new(1, ADDR_CTRL, 0);
    requests[1] = new(1, ADDR_SLOT_SIZE, units);
    requests[2] = new(0, ADDR_STATUS, 0);
    foreach (requests[i])
      u_apb.submit(requests[i]);
    while (!requests[2].done)
      @(negedge pclk);

    data = requests[2].rdata;
    if (requests[0].error || requests[1].error)
      fail($sformatf("status pair: CTRL or SLOT_SIZE write of %0d units got pslverr", units));
    if (requests[2].error)
      fail("status pair: STATUS read after the SLOT_SIZE write got pslverr");
    else if (data[6:0] != 7'(units_old) && data[6:0] != 7'(units))
      fail($sformatf("status pair: STATUS %h after writing %0d units shows UNITS_IN_USE %0d",
                     data, units, data[6:0]));

    // Software waits for the new size before it enables again
    while (data[6:0] != 7'(units) && reads < 10) begin
      apb_read(ADDR_STATUS, data, error, start, finish);
      reads++;
    end
    if (data[6:0] != 7'(units))
      fail($sformatf("status pair: UNITS_IN_USE not %0d after %0d reads", units, reads));
    model.units_in_use = units;
    check_status_quiet(0, $sformatf("status pair at %0d units", units));
  endtask

  task automatic test_status_pair();
    int rounds = cycles_over(80.0, 24);

    set_enable(0);
    wait_drain(20000, "status pair");
    u_sink.set_ready(READY_ALWAYS);
    for (int delay = 0; delay < rounds; delay++)
      preset_reload_round(delay);
    for (int round = 0; round < 12; round++)
      slot_write_round(round % 2 == 0 ? TOTAL_UNITS : RESET_UNITS, round % 3);
    check_quiet(0);
    $display("status pair: %0d rounds after presetn, 12 rounds of SLOT_SIZE writes, %0d STATUS reads checked",
             rounds, u_apb.status_reads);
  endtask

  // ==========================================================================
  // Test: reset_read
  // ==========================================================================

  localparam int RESET_READ_LOW_CYCLES = 3;

  int reset_reads_error      = 0;
  int reset_reads_value      = 0;
  int reset_reads_guaranteed = 0;
  int reset_reads_after      = 0;

  // Single-beat meshlets and a small workgroup, so that the counters and
  // NEXT_TAG read back are not 0
  function automatic void push_reset_read_traffic(int round);
    send_scattered(model.new_group(0, 0, 0, 0), round % PORTS, 0);
    send_scattered(model.new_group(2, 1, 1, 0), (round + 1) % PORTS, 0);
    send_scattered(model.new_group(0, 0, 0, 0), (round + 2) % PORTS, 0);
  endfunction

  // clk edges from a submission just after a driver look until the setup
  // phase starts
  function automatic int reset_read_lead();
    return int'($floor((PCLK_PERIOD - 0.1) / period_ns));
  endfunction

  // STATUS and counter reads, each with a short rst_n pulse placed a given
  // number of clk cycles after its setup phase starts. The traffic for the
  // next read is queued while rst_n is low, as after a cluster reset. A read
  // during whose access phase rst_n is low at first, or falls within two clk
  // periods, must end in pslverr. Any other read that ends without pslverr
  // must return a value the register held at a clk edge of the access: after
  // the reset when the pulse ended before the access phase began, and before
  // it when the pulse began after that.
  task automatic read_across_reset(logic [7:0] address, int offset, int round);
    apb_request request       = new(0, address, 0);
    int         release_start = model.release_tag;
    string      what          = $sformatf("read of %h with rst_n low %0d cycles in", address, offset);
    realtime    t_fall        = 0;
    realtime    t_rise        = 0;
    realtime    window_start;
    realtime    window_end;
    bit         guaranteed;

    // A negative offset places the pulse before the setup phase: the request
    // is submitted just after the driver looked for one, so that the setup
    // phase starts one pclk period later, and the pulse is placed from then.
    if (offset < 0) begin
      @(negedge pclk);
      #0.6;
    end
    u_apb.submit(request);
    fork
      begin
        if (offset < 0)
          repeat (reset_read_lead() + offset) @(posedge clk);
        else begin
          while (request.start == 0)
            @(posedge clk);
          repeat (offset) @(posedge clk);
        end
        @(negedge clk);
        rst_n  = 1'b0;
        t_fall = $realtime;
        @(negedge clk);
        push_reset_read_traffic(round);
        repeat (RESET_READ_LOW_CYCLES - 1) @(negedge clk);
        rst_n  = 1'b1;
        t_rise = $realtime;
      end
      while (!request.done)
        @(negedge pclk);
    join

    if (request.aborted) begin
      fail({what, ": aborted"});
      return;
    end
    guaranteed = (t_fall <= request.access && t_rise > request.access)
                 || (t_fall > request.access && t_fall <= request.access + 2.0 * period_ns
                     && t_fall < request.finish);
    if (guaranteed)
      reset_reads_guaranteed++;
    if (request.error) begin
      reset_reads_error++;
      if (request.rdata !== 32'h0)
        fail($sformatf("%s: pslverr with prdata %h", what, request.rdata));
      return;
    end
    if (guaranteed) begin
      fail($sformatf("%s: no pslverr, although rst_n %s", what,
                     t_fall <= request.access ? "was low as the access phase began"
                     : $sformatf("fell %0.3f ns after the access phase began", t_fall - request.access)));
      return;
    end
    reset_reads_value++;
    window_start = request.start;
    window_end   = request.finish;
    if (t_rise <= request.access) begin
      window_start = t_rise;
      reset_reads_after++;
    end else if (t_fall < request.finish) begin
      window_end = t_fall - 0.001;
    end
    case (address)
      ADDR_WRITE_COUNT:
        if (!model.write_history.seen(request.rdata, window_start, window_end))
          fail($sformatf("%s: WRITE_COUNT %0d, model had %s", what, request.rdata,
                         model.write_history.around(window_start, window_end)));
      ADDR_MESHLET_COUNT:
        if (!model.meshlet_history.seen(request.rdata, window_start, window_end))
          fail($sformatf("%s: MESHLET_COUNT %0d, model had %s", what, request.rdata,
                         model.meshlet_history.around(window_start, window_end)));
      // Traffic can follow the pulse inside the access, so EMPTY, ENABLED
      // and NEXT_TAG are only bounded
      default: begin
        logic [31:0] expected = model.status(1, 0);
        if (request.rdata[15:0] !== expected[15:0] || request.rdata[23:18] !== 6'h0
            || request.rdata[31] !== 1'b0)
          fail($sformatf("%s: STATUS %h, expected %h apart from EMPTY, ENABLED and NEXT_TAG",
                         what, request.rdata, expected));
        if (request.rdata[30:24] != 7'(release_start)
            && request.rdata[30:24] > 7'(model.release_tag))
          fail($sformatf("%s: STATUS %h shows NEXT_TAG %0d, expected %0d or 0 to %0d", what,
                         request.rdata, request.rdata[30:24], release_start, model.release_tag));
      end
    endcase
  endtask

  // Reads end in pslverr while the clk side is in reset and for a few
  // cycles after, so the next round waits for a read that completes.
  task automatic wait_clk_side(string what);
    logic [31:0] data;
    bit          error = 1;
    realtime     start;
    realtime     finish;
    wait_drain(2000, what);
    for (int n = 0; n < 20 && error; n++)
      apb_read(ADDR_STATUS, data, error, start, finish);
    if (error)
      fail($sformatf("%s: STATUS reads still end in pslverr", what));
    else if (data !== model.status(1, 1))
      fail($sformatf("%s: STATUS %h after a clk reset, expected %h", what, data,
                     model.status(1, 1)));
  endtask

  // Four reads at each offset. Each read that reaches the clk side flips
  // the request toggle, so counters and STATUS meet the pulse with either
  // value of it.
  task automatic test_reset_read();
    logic [7:0] order[4] = '{ADDR_WRITE_COUNT, ADDR_STATUS, ADDR_STATUS, ADDR_MESHLET_COUNT};
    int         offsets  = cycles_over(75.0, 24);

    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    push_reset_read_traffic(0);
    wait_drain(2000, "traffic before the reset reads");
    for (int offset = -reset_read_lead(); offset < offsets; offset++)
      foreach (order[n]) begin
        read_across_reset(order[n], offset, offset + n + 1 + PORTS * reset_read_lead());
        wait_clk_side($sformatf("reset read at %0d cycles", offset));
      end
    check_quiet(1);

    $display("reset read: %0d offsets, from %0d, %0d reads ended in pslverr (%0d where it is guaranteed), %0d returned a value (%0d after a pulse that ended before the access phase)",
             offsets + reset_read_lead(), -reset_read_lead(), reset_reads_error, reset_reads_guaranteed, reset_reads_value, reset_reads_after);
    if (reset_reads_error == 0 || reset_reads_value == 0)
      bench_fault("the rst_n pulses never met both outcomes of a read");
    if (reset_reads_guaranteed == 0 || reset_reads_after == 0)
      bench_fault("the rst_n pulses never met a read with a guaranteed pslverr, or one after a pulse that ended before its access phase");
  endtask

  // ==========================================================================
  // Test: slot_handover
  // ==========================================================================

  longint launch_enable_fall_cycle = -1;
  longint slot_write_cycle         = -1;

  // Both pclk events fall inside the clk cycle recorded, and a transfer is
  // recorded in the cycle that its edge ends. A transfer in an earlier cycle
  // than the write came before it, and one in the cycle of the fall or later
  // came after the fall.
  always @(negedge apb_launch_enable)
    launch_enable_fall_cycle = cycle;

  always @(posedge pclk)
    if (presetn === 1'b1 && apb_psel && apb_penable && apb_pready === 1'b1 && apb_pwrite
        && apb_paddr == ADDR_SLOT_SIZE)
      slot_write_cycle = cycle;

  int handover_late    = 0;
  int handover_before  = 0;
  int handover_after   = 0;
  int handover_refused = 0;
  int handover_reads   = 0;

  // Shapes that fit both 12 and 16 units, or neither
  function automatic workgroup handover_group(int shape);
    int vc;
    int va;
    int pc;
    int pa;
    case (shape)
      0: void'(shape_for_total(RESET_UNITS * UNIT_WORDS, vc, va, pc, pa));
      1: begin vc = 3;   va = 2; pc = 2;   pa = 1; end
      default: begin vc = 128; va = 8; pc = 128; pa = 0; end
    endcase
    return model.new_group(vc, va, pc, pa);
  endfunction

  // The descriptor waits in the launcher until its hold is cleared, and is
  // presented only while the launcher still sees the launch enable high.
  function automatic write_item push_held(workgroup group, int port);
    write_item items[$];
    write_item descriptor = group.descriptor_item();
    descriptor.hold = 1;
    u_launcher.push(port, descriptor);
    group.layout(items);
    mark_oversize(group, items);
    shuffle(items);
    if (model.oversized(group))
      while (items.size() > 6)
        void'(items.pop_back());
    foreach (items[i])
      u_launcher.push(random_range(0, PORTS - 1), items[i]);
    return descriptor;
  endfunction

  // CTRL <- 0 and SLOT_SIZE go back to back from a pclk edge, and the hold
  // of one descriptor is cleared a given number of clk cycles after it.
  task automatic handover_round(int shape, int offset, int extra_pclk, int port);
    int          units_old = model.units_in_use;
    int          units_new = units_old == RESET_UNITS ? 16 : RESET_UNITS;
    workgroup    group     = handover_group(shape);
    write_item   descriptor;
    apb_request  disable_write;
    apb_request  size_write;
    bit          taken_before;
    int          reads     = 0;
    logic [31:0] data      = '0;
    bit          error;
    realtime     start;
    realtime     finish;
    string       what      = $sformatf("slot handover %0d to %0d units, descriptor %0d cycles in",
                                       units_old, units_new, offset);

    descriptor    = push_held(group, port);
    disable_write = new(1, ADDR_CTRL, 0);
    size_write    = new(1, ADDR_SLOT_SIZE, units_new);
    @(posedge clk);
    repeat (extra_pclk + 1) @(posedge pclk);
    u_apb.submit(disable_write);
    u_apb.submit(size_write);
    repeat (offset) @(posedge clk);
    descriptor.hold = 0;
    while (!size_write.done)
      @(negedge pclk);
    taken_before = descriptor.transfer_cycle >= 0 && descriptor.transfer_cycle < slot_write_cycle;

    if (disable_write.error)
      fail({what, ": CTRL write got pslverr"});
    if (size_write.error && !taken_before)
      fail({what, ": SLOT_SIZE write refused while disabled and empty"});

    // A workgroup taken ahead of the write keeps the old size until it retires
    if (taken_before && !size_write.error)
      while (group.retire_cycle < 0 && reads < 400) begin
        apb_read(ADDR_STATUS, data, error, start, finish);
        reads++;
        if (group.retire_cycle >= 0)
          break;
        handover_reads++;
        if (error || data[6:0] != 7'(units_old))
          fail($sformatf("%s: STATUS %h (pslverr %b) while a workgroup taken before the write is outstanding",
                         what, data, error));
      end

    if (size_write.error) begin
      handover_refused++;
      wait_drain(30000, what);
      repeat (4) @(posedge pclk);
      apb_write(ADDR_SLOT_SIZE, units_new, 0, "once the late workgroup drained");
    end
    wait_drain(30000, what);

    // Software waits for the new size before it enables again
    reads = 0;
    data  = '0;
    while (data[6:0] != 7'(units_new) && reads < 10) begin
      apb_read(ADDR_STATUS, data, error, start, finish);
      reads++;
    end
    if (data[6:0] != 7'(units_new))
      fail($sformatf("%s: STATUS %h after %0d reads", what, data, reads));
    model.units_in_use = units_new;
    read_expect(ADDR_SLOT_SIZE, units_new, {what, ": SLOT_SIZE"});
    check_status_quiet(0, what);

    if (descriptor.transfer_cycle >= launch_enable_fall_cycle) begin
      handover_late++;
      if (taken_before)
        handover_before++;
      else
        handover_after++;
    end

    // A descriptor held back by the launcher goes now, at the new size
    set_enable(1);
    wait_retired(group, 30000, what);
    wait_drain(30000, what);
  endtask

  // The sweep starts well before the launch enable falls and ends after the
  // SLOT_SIZE write. Each round starts from the first pclk edge after a clk
  // edge, and the extra pclk cycles give a slow clk its other phases.
  task automatic test_slot_handover();
    int offsets = cycles_over(50.0, 0) + 2;
    int phases  = period_ns > PCLK_PERIOD ? 3 : 1;
    int round   = 0;

    set_enable(1);
    u_sink.set_ready(READY_ALWAYS);
    for (int shape = 0; shape < 3; shape++)
      for (int phase = 0; phase < phases; phase++)
        for (int offset = 0; offset <= offsets; offset++) begin
          handover_round(shape, offset, phase, round % PORTS);
          round++;
        end
    check_quiet(1);

    $display("slot handover: %0d rounds, %0d SLOT_SIZE writes refused, %0d descriptors taken after the launch enable fell (%0d before the write, %0d after it), %0d STATUS reads beside a workgroup taken before the write",
             round, handover_refused, handover_late, handover_before, handover_after,
             handover_reads);
    if (handover_late == 0)
      bench_fault("no descriptor was taken after the launch enable fell");
  endtask

  // ==========================================================================
  // Clock period
  // ==========================================================================

  // The bench may hold at most twelve runs, so the slow-clock rounds run
  // inside the rated runs. clk is only bounded from above.
  localparam real SLOW_PERIOD_NS = 30.0;

  real rated_period_ns;

  task automatic set_clock_period(real ns);
    @(negedge clk);
    period_ns     = ns;
    clk_period_ns = ns;
    $display("clk period %0.3f ns from %t", ns, $realtime);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  bit reset_done = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clk_period_ns   = period_ns;
    rated_period_ns = period_ns;
    void'($urandom(seed));

    case (test_name)
      "workload":      watchdog_ns = 12000.0;
      "random":        watchdog_ns = 60000.0;
      "slots":         watchdog_ns = 200000.0;
      "dr1":           watchdog_ns = 60000.0;
      "idle":          watchdog_ns = 12000.0;
      "violations":    watchdog_ns = 80000.0;
      "reset_clk":     watchdog_ns = 440000.0;
      "reset_pclk":    watchdog_ns = 840000.0;
      "disable":       watchdog_ns = 2040000.0;
      default:         watchdog_ns = 40000.0;
    endcase

    u_launcher.attach(model);
    u_sink.attach(model);
    power_on_reset();

    case (test_name)
      "workload", "random", "slots", "dr1", "reset_clk", "reset_pclk", "apb",
      "violations", "zero", "disable", "bound", "idle":
        reset_done = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run is a process of its own, so that Verilator builds it as a
  // function of its own. One process holding every run took twelve minutes
  // to compile.

  initial begin
    wait (reset_done);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "slots") begin
      test_slots();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "dr1") begin
      test_dr1();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      test_reset_read();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "reset_pclk") begin
      test_reset_pclk();
      test_status_pair();
      set_clock_period(SLOW_PERIOD_NS);
      test_status_pair();
      set_clock_period(rated_period_ns);
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "violations") begin
      test_violations();
      test_oversize();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "zero") begin
      test_zero();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "disable") begin
      test_disable();
      test_slot_handover();
      set_clock_period(SLOW_PERIOD_NS);
      test_slot_handover();
      set_clock_period(rated_period_ns);
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "bound") begin
      test_bound();
      finish_run();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

endmodule
