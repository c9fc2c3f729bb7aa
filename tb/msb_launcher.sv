// ============================================================================
// msb_launcher.sv : shader write port driver under the ingress contract
// ============================================================================

`timescale 1ns/1ps

module msb_launcher
  import msb_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  longint              cycle,
  input  logic                launch_enable,
  output logic [3:0]          wr_valid,
  input  logic [3:0]          wr_ready,
  output logic [3:0][1:0]     wr_kind,
  output logic [3:0][6:0]     wr_tag,
  output logic [3:0][6:0]     wr_index,
  output logic [3:0][2:0]     wr_attr,
  output logic [3:0][127:0]   wr_data
);

  msb_model  model;
  write_item port_queue[PORTS][$];
  write_item current[PORTS];
  int        gap_left[PORTS];
  logic [1:0] enable_sync;

  // Test controls
  bit        junk_when_idle = 0;

  // Coverage of the descriptor stall case
  longint    last_ready_low[PORTS];
  int        descriptors_after_stall = 0;
  int        overtaking_words        = 0;

  initial begin
    wr_valid = '0;
    wr_kind  = '0;
    wr_tag   = '0;
    wr_index = '0;
    wr_attr  = '0;
    wr_data  = '0;
    enable_sync = '0;
    foreach (last_ready_low[p]) begin
      last_ready_low[p] = -100;
      gap_left[p]       = 0;
    end
  end

  // ==========================================================================
  // Test interface
  // ==========================================================================

  function automatic void attach(msb_model reference);
    model = reference;
  endfunction

  function automatic void push(int port, write_item item);
    item.port = port;
    if (current[port] == null && port_queue[port].size() == 0)
      gap_left[port] = item.gap;
    port_queue[port].push_back(item);
  endfunction

  // Empties every queue, as the launcher does at a clk reset.
  function automatic void flush();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      current[p]  = null;
      gap_left[p] = 0;
    end
  endfunction

  function automatic bit busy();
    for (int p = 0; p < PORTS; p++)
      if (current[p] != null || port_queue[p].size() > 0)
        return 1;
    return 0;
  endfunction

  // True when nothing is left that could be presented now or later without
  // a change of enable or hold.
  function automatic bit settled();
    for (int p = 0; p < PORTS; p++) begin
      if (current[p] != null)
        return 0;
      if (port_queue[p].size() > 0 && !blocked_for_good(port_queue[p][0]))
        return 0;
    end
    return 1;
  endfunction

  function automatic string head(int port);
    write_item item = current[port] != null ? current[port]
                    : port_queue[port].size() > 0 ? port_queue[port][0] : null;
    if (item == null)
      return "none";
    return $sformatf("%s%s%s", item.describe(), current[port] != null ? " (presented)" : "",
                     blocked_for_good(item) ? " (blocked)" : "");
  endfunction

  function automatic int queued(int port);
    return port_queue[port].size() + (current[port] != null);
  endfunction

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  function automatic bit blocked_alone(write_item item);
    if (item.hold)
      return 1;
    if (item.contract && item.kind == KIND_DESCRIPTOR)
      return !enable_sync[1] && !launch_enable;
    return 0;
  endfunction

  // Not recursive, because the simulator's split code generation rejects a
  // recursive function that takes a class handle.
  function automatic bit blocked_for_good(write_item item);
    write_item descriptor;
    if (blocked_alone(item))
      return 1;
    if (item.contract && item.kind != KIND_DESCRIPTOR && item.group != null && !item.group.descriptor_done) begin
      descriptor = find_descriptor(item.group);
      return descriptor == null || blocked_alone(descriptor);
    end
    return 0;
  endfunction

  function automatic write_item find_descriptor(workgroup group);
    for (int p = 0; p < PORTS; p++) begin
      if (current[p] != null && current[p].group == group && current[p].kind == KIND_DESCRIPTOR)
        return current[p];
      for (int i = 0; i < port_queue[p].size(); i++)
        if (port_queue[p][i].group == group && port_queue[p][i].kind == KIND_DESCRIPTOR)
          return port_queue[p][i];
    end
    return null;
  endfunction

  function automatic int presented_descriptors();
    int count = 0;
    for (int p = 0; p < PORTS; p++)
      if (current[p] != null && current[p].contract && current[p].kind == KIND_DESCRIPTOR)
        count++;
    return count;
  endfunction

  // The next descriptor is presented only once the previous one has been
  // taken, never beside it.
  function automatic bit may_launch(write_item item);
    if (!enable_sync[1])
      return 0;
    if (model.outstanding() >= model.slots())
      return 0;
    return item.group.launch_order == model.launched && presented_descriptors() == 0;
  endfunction

  // A write with a partner joins it at the edge at which the partner is
  // taken: the partner must be presented on a port that is ready.
  function automatic bit beside_partner(write_item item);
    write_item partner = item.partner;
    return partner.port >= 0 && current[partner.port] == partner
           && wr_ready[partner.port] === 1'b1 && wr_ready[item.port] === 1'b1;
  endfunction

  function automatic bit eligible(write_item item);
    if (item.hold)
      return 0;
    if (item.after != null && !item.after.descriptor_done)
      return 0;
    if (item.depends_on != null
        && (item.depends_on.transfer_cycle < 0
            || cycle < item.depends_on.transfer_cycle + longint'(item.depends_delay)))
      return 0;
    if (item.partner != null && !beside_partner(item))
      return 0;
    if (item.early)
      return model.in_window(item.tag);
    if (!item.contract)
      return 1;
    if (item.kind == KIND_DESCRIPTOR)
      return may_launch(item);
    return item.group.descriptor_done;
  endfunction

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Descriptors taken at one edge go to the model in launch order, as the
  // block allocates them, and ahead of the words of that edge.
  always @(posedge clk) begin
    int taken[$];
    int place;
    taken.delete();
    enable_sync <= {enable_sync[0], launch_enable};
    for (int p = 0; p < PORTS; p++) begin
      if (wr_valid[p] && wr_ready[p] !== 1'b1)
        last_ready_low[p] = cycle;
      if (wr_valid[p] && wr_ready[p] === 1'b1 && current[p] != null) begin
        place = taken.size();
        while (place > 0 && rank(current[taken[place - 1]]) > rank(current[p]))
          place--;
        taken.insert(place, p);
      end
    end
    foreach (taken[i])
      take(taken[i]);
  end

  function automatic int rank(write_item item);
    if (item.contract && item.kind == KIND_DESCRIPTOR)
      return item.group.launch_order - model.launched;
    return TAGS * 1024 + item.port;
  endfunction

  function automatic void take(int port);
    write_item item        = current[port];
    bit        after_stall = cycle - last_ready_low[port] <= 3;
    model.transfer(item, cycle, $realtime);
    if (item.contract && item.kind == KIND_DESCRIPTOR && after_stall) begin
      item.group.descriptor_after_stall = 1;
      descriptors_after_stall++;
    end
    if (item.kind != KIND_DESCRIPTOR && item.group != null
        && item.group.descriptor_after_stall && item.group.descriptor_port != port
        && cycle - item.group.descriptor_cycle <= 3)
      overtaking_words++;
    current[port] = null;
    if (port_queue[port].size() > 0)
      gap_left[port] = port_queue[port][0].gap;
  endfunction

  // ==========================================================================
  // Drive, half a cycle after each edge
  // ==========================================================================

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (current[p] == null && port_queue[p].size() > 0) begin
        if (gap_left[p] > 0)
          gap_left[p]--;
        else if (eligible(port_queue[p][0])) begin
          current[p] = port_queue[p].pop_front();
          if (current[p].outside)
            current[p].tag = wrap_tag(model.release_tag + TAGS / 2);
          if (current[p].contract && current[p].kind == KIND_DESCRIPTOR && !enable_sync[1])
            bench_fault("descriptor presented while the launch enable is low");
        end
      end

      if (current[p] != null) begin
        wr_valid[p] <= 1'b1;
        wr_kind[p]  <= 2'(current[p].kind);
        wr_tag[p]   <= 7'(current[p].tag);
        wr_index[p] <= 7'(current[p].index);
        wr_attr[p]  <= 3'(current[p].attr);
        wr_data[p]  <= current[p].data;
      end
      else begin
        wr_valid[p] <= 1'b0;
        if (junk_when_idle) begin
          wr_kind[p]  <= 2'($urandom());
          wr_tag[p]   <= 7'($urandom());
          wr_index[p] <= 7'($urandom());
          wr_attr[p]  <= 3'($urandom());
          wr_data[p]  <= random_word();
        end
      end
    end
  end

endmodule
