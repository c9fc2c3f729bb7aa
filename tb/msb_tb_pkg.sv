// ============================================================================
// msb_tb_pkg.sv : stimulus classes and reference model
// ============================================================================

`timescale 1ns/1ps

package msb_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] ADDR_CTRL           = 8'h00;
  localparam logic [7:0] ADDR_SLOT_SIZE      = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h08;
  localparam logic [7:0] ADDR_WRITE_COUNT    = 8'h0C;
  localparam logic [7:0] ADDR_MESHLET_COUNT  = 8'h10;
  localparam logic [7:0] ADDR_DROP_COUNT     = 8'h14;
  localparam logic [7:0] ADDR_OVERSIZE_COUNT = 8'h18;

  localparam int PORTS       = 4;
  localparam int TAGS        = 128;
  localparam int UNIT_WORDS  = 64;
  localparam int TOTAL_UNITS = 64;
  localparam int RESET_UNITS = 12;

  localparam int KIND_VERTEX     = 0;
  localparam int KIND_INDEX      = 1;
  localparam int KIND_PRIMITIVE  = 2;
  localparam int KIND_DESCRIPTOR = 3;

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_BURSTS} ready_mode_e;

  // Registers from the first write transfer to the first beat
  localparam int FIRST_BEAT_MIN = 11;
  localparam int FIRST_BEAT_MAX = 20;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("BENCH FAIL at %0t: %s", $realtime, message);
  endfunction

  // A bench fault is a run that broke its own intent, not a design failure.
  function automatic void bench_fault(string message);
    fail({"bench fault: ", message});
  endfunction

  // ==========================================================================
  // State shared with the checkers bound into the design
  // ==========================================================================

  // Clock gates close this many clk cycles after the ports fall quiet
  localparam int GATE_CLOSE_CYCLES = 4;

  // The APB block's gates close once a slot size request in flight when
  // the block was enabled has been answered, within five pclk and eight
  // clk periods
  localparam real PCLK_PERIOD_NS = 10.0;

  function automatic int slot_request_cycles();
    return int'($ceil((5.0 * PCLK_PERIOD_NS + 8.0 * clk_period_ns) / clk_period_ns));
  endfunction

  // A bank request waits for at most this many grants to other inputs
  localparam int BANK_WAIT_GRANTS = 3;

  // Written by the testbench
  real    clk_period_ns   = 0.952;
  bit     rst_pin_low     = 0;
  bit     preset_pin_low  = 0;
  bit     ports_active    = 1;
  longint quiet_cycles    = 0;

  // Written by the checkers
  int     gate_checkers   = 0;
  longint gate_reset_edges = 0;
  longint gate_idle_edges = 0;
  int     gate_close_max  = 0;
  int     slice_checkers  = 0;
  longint queue_full      = 0;
  longint queue_full_read = 0;
  longint bank_contended  = 0;
  int     bank_wait_max   = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Random helpers
  // ==========================================================================

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic int wrap_tag(int tag);
    return ((tag % TAGS) + TAGS) % TAGS;
  endfunction

  // ==========================================================================
  // Register fields
  // ==========================================================================

  function automatic bit clk_register(logic [7:0] address);
    return address inside {ADDR_STATUS, ADDR_WRITE_COUNT, ADDR_MESHLET_COUNT, ADDR_DROP_COUNT,
                           ADDR_OVERSIZE_COUNT};
  endfunction

  // SLOTS must belong to the UNITS_IN_USE read beside it
  function automatic bit status_pair_ok(logic [31:0] status);
    int units = int'(status[6:0]);
    if (units < 4 || units > TOTAL_UNITS)
      return 0;
    return int'(status[12:8]) == TOTAL_UNITS / units;
  endfunction

  // ==========================================================================
  // APB transfer
  // ==========================================================================

  class apb_request;
    bit          write    = 0;
    logic [7:0]  address  = '0;
    logic [31:0] wdata    = '0;
    logic [31:0] rdata    = '0;
    bit          error    = 0;
    int          waits    = 0;
    realtime     start    = 0;
    realtime     access   = 0;
    realtime     finish   = 0;
    bit          aborted  = 0;
    bit          done     = 0;

    function new(bit write, logic [7:0] address, logic [31:0] wdata);
      this.write   = write;
      this.address = address;
      this.wdata   = wdata;
    endfunction
  endclass

  // ==========================================================================
  // Write transfer
  // ==========================================================================

  typedef class workgroup;

  class write_item;
    int           kind           = 0;
    int           tag            = 0;
    int           index          = 0;
    int           attr           = 0;
    logic [127:0] data;
    workgroup     group;
    bit           contract       = 1;
    bit           expect_drop    = 0;
    bit           hold           = 0;
    bit           early          = 0;
    bit           outside        = 0;
    workgroup     after;
    write_item    depends_on;
    write_item    partner;
    int           depends_delay  = 0;
    int           gap            = 0;
    int           port           = -1;
    longint       transfer_cycle = -1;

    function new(int kind, int tag, int index, int attr, logic [127:0] data);
      this.kind  = kind;
      this.tag   = wrap_tag(tag);
      this.index = index % 128;
      this.attr  = attr % 8;
      this.data  = data;
    endfunction

    function string describe();
      return $sformatf("kind %0d tag %0d index %0d attr %0d", kind, tag, index, attr);
    endfunction
  endclass

  // ==========================================================================
  // Workgroup
  // ==========================================================================

  class workgroup;
    int           tag                    = 0;
    int           launch_order           = 0;
    logic [63:0]  header;
    logic [127:0] descriptor;
    int           vc                     = 0;
    int           va                     = 0;
    int           pc                     = 0;
    int           pa                     = 0;
    int           total                  = 0;
    bit           oversize               = 0;
    logic [127:0] word[];
    bit           stored[];
    int           stored_count           = 0;
    bit           descriptor_done        = 0;
    bit           descriptor_after_stall = 0;
    int           descriptor_port        = -1;
    longint       descriptor_cycle       = -1;
    longint       complete_cycle         = -1;
    longint       first_beat_cycle       = -1;
    longint       retire_cycle           = -1;

    // Field values are taken as the block sees them, so an out-of-range
    // count is folded into its field first.
    function new(int tag, int vc, int va, int pc, int pa);
      logic [39:0] reserved;
      this.tag    = wrap_tag(tag);
      this.vc     = vc % 256;
      this.va     = va % 16;
      this.pc     = pc % 256;
      this.pa     = pa % 16;
      this.total  = this.vc * this.va + this.pc + this.pc * this.pa;
      header      = {$urandom(), $urandom()};
      reserved    = 40'({$urandom(), $urandom()});
      descriptor  = {reserved, 4'(this.pa), 8'(this.pc), 4'(this.va), 8'(this.vc), header};
      word        = new[total];
      stored      = new[total];
    endfunction

    function int kept_total();
      return oversize ? 0 : total;
    endfunction

    function int beats();
      return (kept_total() == 0) ? 1 : (kept_total() + 3) / 4;
    endfunction

    function string describe();
      string note = "";
      if (oversize)
        note = ", oversize";
      return $sformatf("tag %0d (VC %0d VA %0d PC %0d PA %0d, TOTAL %0d%s)",
                       tag, vc, va, pc, pa, total, note);
    endfunction

    // Arguments go through locals because the simulator passes 0 for a
    // function call written inside the argument list of new().
    function write_item descriptor_item();
      int        index = $urandom();
      int        attr  = $urandom();
      write_item item  = new(KIND_DESCRIPTOR, tag, index, attr, descriptor);
      item.group = this;
      return item;
    endfunction

    function write_item word_item(int kind, int index, int attr);
      logic [127:0] data = random_word();
      write_item    item = new(kind, tag, index, attr, data);
      item.group = this;
      return item;
    endfunction

    function int offset_of(write_item item);
      case (item.kind)
        KIND_VERTEX: return item.index * va + item.attr;
        KIND_INDEX:  return vc * va + item.index;
        default:     return vc * va + pc + item.index * pa + item.attr;
      endcase
    endfunction

    // Every word of the layout in reference order: vertices with their
    // attributes, then each primitive's index word and its attributes.
    function void layout(ref write_item items[$]);
      for (int v = 0; v < vc; v++)
        for (int a = 0; a < va; a++)
          items.push_back(word_item(KIND_VERTEX, v, a));
      for (int p = 0; p < pc; p++) begin
        items.push_back(word_item(KIND_INDEX, p, 0));
        for (int a = 0; a < pa; a++)
          items.push_back(word_item(KIND_PRIMITIVE, p, a));
      end
    endfunction
  endclass

  // Finds legal counts for a given word total, or returns 0.
  function automatic bit shape_for_total(int total, output int vc, output int va,
                                         output int pc, output int pa);
    for (va = 8; va >= 0; va--)
      for (vc = 128; vc >= 0; vc--) begin
        int rest = total - vc * va;
        if (rest < 0)
          continue;
        if (rest == 0) begin
          pc = 0;
          pa = 0;
          return 1;
        end
        for (pa = 0; pa <= 8; pa++)
          if (rest % (pa + 1) == 0 && rest / (pa + 1) <= 128) begin
            pc = rest / (pa + 1);
            return 1;
          end
      end
    return 0;
  endfunction

  // ==========================================================================
  // Counter history
  // ==========================================================================

  // Keeps each value of a counter with the time it was taken, so that a
  // read can be matched against any clk edge inside the access.
  class counter_history;
    realtime     when[$];
    int unsigned value[$];

    function void record(realtime at, int unsigned count);
      if (when.size() > 0 && when[$] == at) begin
        value[$] = count;
        return;
      end
      when.push_back(at);
      value.push_back(count);
      if (when.size() > 20000) begin
        void'(when.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function bit seen(int unsigned count, realtime start, realtime finish);
      int first = 0;
      for (int i = 0; i < when.size(); i++)
        if (when[i] <= start)
          first = i;
      for (int i = first; i < when.size() && when[i] <= finish; i++)
        if (value[i] == count)
          return 1;
      return 0;
    endfunction

    function string around(realtime start, realtime finish);
      int first = -1;
      int last  = -1;
      for (int i = 0; i < when.size(); i++) begin
        if (when[i] <= start)
          first = i;
        if (when[i] <= finish)
          last = i;
      end
      if (first < 0 || last < 0)
        return "no values";
      return $sformatf("%0d to %0d between %0t and %0t", value[first], value[last], start, finish);
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class msb_model;
    int             units_in_use    = RESET_UNITS;
    int             release_tag     = 0;
    int             next_tag        = 0;
    int             next_sequence   = 0;
    int             launched        = 0;
    workgroup       allocated[TAGS];
    workgroup       queue[$];
    write_item      waiting[TAGS][$];
    int             waiting_count   = 0;
    int             max_outstanding = 0;

    int unsigned    write_count     = 0;
    int unsigned    meshlet_count   = 0;
    int unsigned    drop_count      = 0;
    int unsigned    oversize_count  = 0;
    counter_history write_history   = new;
    counter_history meshlet_history = new;

    function int slots();
      return TOTAL_UNITS / units_in_use;
    endfunction

    function int slot_words();
      return UNIT_WORDS * units_in_use;
    endfunction

    // A count above its field maximum can never complete, so it is
    // oversized whatever its TOTAL.
    function bit oversized(workgroup group);
      return group.total > slot_words() || group.vc > 128 || group.pc > 128
             || group.va > 8 || group.pa > 8;
    endfunction

    function bit in_window(int tag);
      return wrap_tag(tag - release_tag) < slots();
    endfunction

    function int outstanding();
      return queue.size();
    endfunction

    function bit idle();
      return queue.size() == 0 && waiting_count == 0;
    endfunction

    // Workgroups for the launcher are numbered in launch order.
    function workgroup new_group(int vc, int va, int pc, int pa);
      workgroup group = new(next_tag, vc, va, pc, pa);
      group.launch_order = next_sequence;
      next_tag       = wrap_tag(next_tag + 1);
      next_sequence++;
      return group;
    endfunction

    function void reset(realtime at);
      release_tag    = 0;
      next_tag       = 0;
      next_sequence  = 0;
      launched       = 0;
      queue.delete();
      foreach (allocated[t]) begin
        allocated[t] = null;
        waiting[t].delete();
      end
      waiting_count  = 0;
      write_count    = 0;
      meshlet_count  = 0;
      drop_count     = 0;
      oversize_count = 0;
      write_history.record(at, 0);
      meshlet_history.record(at, 0);
    endfunction

    // ------------------------------------------------------------------------
    // Transfer at a write port
    // ------------------------------------------------------------------------

    function void transfer(write_item item, longint cycle, realtime at);
      item.transfer_cycle = cycle;
      write_count++;
      write_history.record(at, write_count);
      if (item.kind == KIND_DESCRIPTOR)
        take_descriptor(item, cycle);
      else if (!in_window(item.tag))
        drop(item, "tag outside the window");
      else if (allocated[item.tag] == null) begin
        if (!item.early)
          bench_fault($sformatf("word %s for an unallocated tag in the window", item.describe()));
        waiting[item.tag].push_back(item);
        waiting_count++;
      end
      else
        take_word(allocated[item.tag], item, cycle);
    endfunction

    function void drop(write_item item, string reason);
      drop_count++;
      if (!item.expect_drop)
        bench_fault($sformatf("write %s is dropped (%s) but was meant to be kept",
                              item.describe(), reason));
    endfunction

    function void take_descriptor(write_item item, longint cycle);
      workgroup group;
      if (!in_window(item.tag)) begin
        drop(item, "descriptor outside the window");
        return;
      end
      if (allocated[item.tag] != null) begin
        drop(item, "descriptor for an allocated tag");
        return;
      end
      if (item.expect_drop || item.group == null) begin
        bench_fault($sformatf("descriptor %s would be allocated", item.describe()));
        return;
      end
      group = item.group;
      if (group.tag != wrap_tag(release_tag + queue.size()))
        bench_fault($sformatf("descriptor for tag %0d allocated out of order (next %0d)",
                              group.tag, wrap_tag(release_tag + queue.size())));
      group.oversize         = oversized(group);
      group.descriptor_done  = 1;
      group.descriptor_port  = item.port;
      group.descriptor_cycle = cycle;
      if (group.oversize)
        oversize_count++;
      if (group.kept_total() == 0)
        group.complete_cycle = cycle;
      allocated[group.tag] = group;
      queue.push_back(group);
      launched++;
      if (queue.size() > max_outstanding)
        max_outstanding = queue.size();
      while (waiting[group.tag].size() > 0) begin
        waiting_count--;
        take_word(group, waiting[group.tag].pop_front(), cycle);
      end
    endfunction

    // Index and attribute checks
    function void take_word(workgroup group, write_item item, longint cycle);
      int vc     = group.oversize ? 0 : group.vc;
      int pc     = group.oversize ? 0 : group.pc;
      int offset = -1;
      case (item.kind)
        KIND_VERTEX:
          if (item.index < vc && item.attr < group.va)
            offset = item.index * group.va + item.attr;
        KIND_INDEX:
          if (item.index < pc && item.attr == 0)
            offset = vc * group.va + item.index;
        default:
          if (item.index < pc && item.attr < group.pa)
            offset = vc * group.va + pc + item.index * group.pa + item.attr;
      endcase
      if (offset < 0) begin
        drop(item, "index or attribute slot outside the descriptor");
        return;
      end
      if (item.expect_drop)
        bench_fault($sformatf("write %s is kept but was meant to be dropped", item.describe()));
      if (group.stored[offset]) begin
        bench_fault($sformatf("offset %0d of %s written twice", offset, group.describe()));
        return;
      end
      group.word[offset]   = item.data;
      group.stored[offset] = 1;
      group.stored_count++;
      if (group.stored_count == group.kept_total())
        group.complete_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Last beat accepted
    // ------------------------------------------------------------------------

    function void retire(longint cycle, realtime at);
      workgroup group = queue.pop_front();
      group.retire_cycle = cycle;
      allocated[group.tag] = null;
      release_tag = wrap_tag(release_tag + 1);
      meshlet_count++;
      meshlet_history.record(at, meshlet_count);
    endfunction

    // ------------------------------------------------------------------------
    // Register values
    // ------------------------------------------------------------------------

    function logic [31:0] status(bit empty, bit enabled);
      logic [31:0] value = '0;
      value[6:0]   = 7'(units_in_use);
      value[12:8]  = 5'(slots());
      value[16]    = empty;
      value[17]    = enabled;
      value[30:24] = 7'(release_tag);
      return value;
    endfunction
  endclass

endpackage
