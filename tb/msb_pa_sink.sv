// ============================================================================
// msb_pa_sink.sv : primitive assembly sink and beat checker
// ============================================================================

`timescale 1ns/1ps

module msb_pa_sink
  import msb_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,
  input  logic          pa_valid,
  output logic          pa_ready,
  input  logic [511:0]  pa_data,
  input  logic [3:0]    pa_keep,
  input  logic          pa_first,
  input  logic          pa_last,
  input  logic [6:0]    pa_tag,
  input  logic [63:0]   pa_header
);

  msb_model     model;
  ready_mode_e  mode = READY_ALWAYS;
  int           ready_percent = 100;
  int           burst_left = 0;

  int           beat_index = 0;
  bit           beat_seen  = 0;
  longint       beat_valid_cycle;
  realtime      beat_valid_time;
  longint       first_beat_cycles[$];
  realtime      first_beat_times[$];
  int           first_beat_min = 1 << 30;
  int           first_beat_max = 0;
  int           words_checked  = 0;
  int           words_zero     = 0;

  logic         last_valid;
  logic         last_ready;
  logic [588:0] last_bundle;
  bit           reset_in_cycle = 0;

  initial begin
    pa_ready   = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
  end

  // ==========================================================================
  // Test interface
  // ==========================================================================

  function automatic void attach(msb_model reference);
    model = reference;
  endfunction

  function automatic void set_ready(ready_mode_e new_mode, int percent = 100);
    mode          = new_mode;
    ready_percent = percent;
    burst_left    = 0;
  endfunction

  // A meshlet in flight at a clk reset is lost.
  function automatic void flush();
    beat_index = 0;
    beat_seen  = 0;
  endfunction

  // ==========================================================================
  // Ready, driven half a cycle after each edge
  // ==========================================================================

  always @(negedge clk) begin
    case (mode)
      READY_ALWAYS: pa_ready <= 1'b1;
      READY_NEVER:  pa_ready <= 1'b0;
      READY_RANDOM: pa_ready <= chance(ready_percent);
      default: begin
        if (burst_left == 0) begin
          burst_left = random_range(1, 24);
          pa_ready  <= !pa_ready;
        end
        burst_left--;
      end
    endcase
  end

  // ==========================================================================
  // Beat checks
  // ==========================================================================

  always @(negedge rst_n)
    reset_in_cycle = 1;

  always @(posedge clk) begin
    logic [588:0] bundle;
    bundle = {pa_data, pa_keep, pa_first, pa_last, pa_tag, pa_header};

    if (rst_n === 1'b1 && !reset_in_cycle && last_valid && !last_ready) begin
      if (pa_valid !== 1'b1)
        fail("pa_valid fell before its beat was accepted");
      else if (bundle !== last_bundle)
        fail($sformatf("pa_* changed while pa_valid waited for pa_ready (tag %0d)", pa_tag));
    end

    if (rst_n === 1'b1 && $isunknown(pa_valid))
      fail("pa_valid is unknown out of reset");

    if (pa_valid === 1'b1 && !beat_seen) begin
      beat_seen        = 1;
      beat_valid_cycle = cycle;
      beat_valid_time  = $realtime;
    end

    if (pa_valid === 1'b1 && pa_ready === 1'b1)
      check_beat();

    last_valid     = pa_valid === 1'b1;
    last_ready     = pa_ready;
    last_bundle    = bundle;
    reset_in_cycle = rst_n !== 1'b1;
  end

  task automatic check_beat();
    workgroup group;
    int       kept;
    bit       first;
    bit       last;
    logic [3:0] keep;

    beat_seen = 0;
    if (model.queue.size() == 0) begin
      fail($sformatf("beat with tag %0d while no meshlet is allocated", pa_tag));
      return;
    end

    group = model.queue[0];
    kept  = group.kept_total();
    first = beat_index == 0;
    last  = beat_index == group.beats() - 1;
    for (int i = 0; i < 4; i++)
      keep[i] = 4 * beat_index + i < kept;

    if (pa_tag !== 7'(group.tag))
      fail($sformatf("beat %0d of %s has pa_tag %0d", beat_index, group.describe(), pa_tag));
    if (pa_first !== first || pa_last !== last)
      fail($sformatf("beat %0d of %0d of %s has first %b last %b, expected %b %b",
                     beat_index, group.beats(), group.describe(), pa_first, pa_last, first, last));
    if (pa_keep !== keep)
      fail($sformatf("beat %0d of %s has pa_keep %b, expected %b",
                     beat_index, group.describe(), pa_keep, keep));
    if (pa_header !== group.header)
      fail($sformatf("beat %0d of %s has header %h, expected %h",
                     beat_index, group.describe(), pa_header, group.header));

    for (int i = 0; i < 4; i++) begin
      int offset = 4 * beat_index + i;
      if (!keep[i])
        continue;
      words_checked++;
      if (group.word[offset] == '0)
        words_zero++;
      if (!group.stored[offset])
        fail($sformatf("word %0d of %s is released before it was written", offset, group.describe()));
      else if (pa_data[128*i +: 128] !== group.word[offset])
        fail($sformatf("word %0d of %s is %h, expected %h",
                       offset, group.describe(), pa_data[128*i +: 128], group.word[offset]));
    end

    if (first) begin
      group.first_beat_cycle = beat_valid_cycle;
      first_beat_cycles.push_back(beat_valid_cycle);
      first_beat_times.push_back(beat_valid_time);
      if (kept > 0) begin
        int distance = int'(beat_valid_cycle - group.complete_cycle);
        if (distance < first_beat_min)
          first_beat_min = distance;
        if (distance > first_beat_max)
          first_beat_max = distance;
        if (distance < FIRST_BEAT_MIN)
          fail($sformatf("first beat of %s is valid %0d cycles after its completing write",
                         group.describe(), distance));
      end
    end

    if (last) begin
      model.retire(cycle, $realtime);
      beat_index = 0;
    end
    else
      beat_index++;
  endtask

endmodule
