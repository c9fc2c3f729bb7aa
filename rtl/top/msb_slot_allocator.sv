// ----------------------------------------------------------------------------
// msb_slot_allocator.sv : descriptor capture, slot free list and tag map
// ----------------------------------------------------------------------------
module msb_slot_allocator
  import msb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [6:0]                            slot_units,
  input  logic [4:0]                            slot_count,

  input  logic [3:0]                            head_valid,
  input  logic [3:0][1:0]                       head_kind,
  input  logic [3:0][TAG_BITS-1:0]              head_tag,
  input  logic [3:0][WORD_BITS-1:0]             head_data,
  input  logic [3:0]                            head_in_window,
  input  logic [3:0]                            head_tag_valid,
  output logic [3:0]                            descriptor_grant,

  output logic [TAGS-1:0]                       tag_valid,
  output logic [TAGS-1:0][SLOT_BITS-1:0]        tag_slot,
  output logic                                  any_tag_valid,

  output logic [MAX_SLOTS-1:0][7:0]             slot_vertex_count,
  output logic [MAX_SLOTS-1:0][3:0]             slot_vertex_attrs,
  output logic [MAX_SLOTS-1:0][7:0]             slot_prim_count,
  output logic [MAX_SLOTS-1:0][3:0]             slot_prim_attrs,
  output logic [MAX_SLOTS-1:0][5:0]             slot_base_units,
  output logic [MAX_SLOTS-1:0][ADDR_BITS-1:0]   slot_index_address,
  output logic [MAX_SLOTS-1:0][ADDR_BITS-1:0]   slot_prim_address,

  input  logic                                  retire_valid,
  input  logic [TAG_BITS-1:0]                   retire_tag,
  input  logic                                  free_valid,
  input  logic [SLOT_BITS-1:0]                  free_slot,

  output logic                                  load_valid,
  output logic [SLOT_BITS-1:0]                  load_slot,
  output logic [12:0]                           load_total,

  input  logic                                  table_read_request,
  input  logic [TAG_BITS-1:0]                   table_read_tag,
  output logic                                  table_read_grant,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                           table_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLOT_BITS-1:0]                  table_slot,
  output logic [12:0]                           table_total,
  output logic [ADDR_BITS-3:0]                  table_group,

  output logic                                  table_enable,
  output logic                                  table_write,
  output logic [TAG_BITS-1:0]                   table_address,
  output logic [63:0]                           table_write_data,

  input  logic                                  header_read_valid,
  input  logic [TAG_BITS-1:0]                   header_read_tag,
  output logic                                  header_enable,
  output logic                                  header_write,
  output logic [TAG_BITS-1:0]                   header_address,
  output logic [HEADER_BITS-1:0]                header_write_data,

  output logic                                  drop_descriptor,
  output logic                                  oversize,
  output logic                                  busy
);

  // Release-order table entry
  localparam int TABLE_SLOT_LSB  = 0;
  localparam int TABLE_TOTAL_LSB = TABLE_SLOT_LSB + SLOT_BITS;
  localparam int TABLE_GROUP_LSB = TABLE_TOTAL_LSB + 13;

  // Largest counts that the index and attribute fields can name
  localparam logic [7:0] COUNT_MAX = 8'(1 << INDEX_BITS);
  localparam logic [3:0] ATTRS_MAX = 4'(1 << ATTR_BITS);

  logic                      gated_clk;
  logic                      gate_enable;

  logic [3:0]                request;
  logic [3:0]                duplicate;
  logic [3:0]                reject;
  logic [1:0]                priority_port;
  logic                      grant_any;
  logic [1:0]                grant_port;
  logic                      grant_reject;
  logic                      grant_taken;
  logic                      capture;

  logic [MAX_SLOTS-1:0]      slot_allocated;
  logic [MAX_SLOTS-1:0]      slot_usable;
  logic                      slot_free_found;
  logic [SLOT_BITS-1:0]      slot_free_first;

  logic                      capture_valid;
  logic [TAG_BITS-1:0]       capture_tag;
  logic [SLOT_BITS-1:0]      capture_slot;
  logic [7:0]                capture_vertex_count;
  logic [3:0]                capture_vertex_attrs;
  logic [7:0]                capture_prim_count;
  logic [3:0]                capture_prim_attrs;
  logic [HEADER_BITS-1:0]    capture_header;
  logic                      capture_advance;
  logic                      capture_free;

  logic [11:0]               capture_vertex_words;
  logic [12:0]               capture_total;
  logic [5:0]                capture_base_units;

  logic                      commit_valid;
  logic [TAG_BITS-1:0]       commit_tag;
  logic [SLOT_BITS-1:0]      commit_slot;
  logic [7:0]                commit_vertex_count;
  logic [3:0]                commit_vertex_attrs;
  logic [7:0]                commit_prim_count;
  logic [3:0]                commit_prim_attrs;
  logic [HEADER_BITS-1:0]    commit_header;
  logic [11:0]               commit_vertex_words;
  logic [12:0]               commit_total;
  logic [5:0]                commit_base_units;
  logic                      commit;
  logic                      commit_free;

  logic                      commit_oversize;
  logic [12:0]               commit_total_used;
  logic [ADDR_BITS-1:0]      commit_index_address;
  logic [ADDR_BITS-1:0]      commit_prim_address;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = (|request) | capture_valid | commit_valid | retire_valid | free_valid | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------
  always_comb begin
    slot_free_found = 1'b0;
    slot_free_first = '0;
    for (int slot = MAX_SLOTS - 1; slot >= 0; slot--) begin
      slot_usable[slot] = ~slot_allocated[slot] & (5'(slot) < slot_count);
      if (slot_usable[slot]) begin
        slot_free_found = 1'b1;
        slot_free_first = SLOT_BITS'(slot);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_allocated <= '0;
    end else begin
      if (free_valid) begin
        slot_allocated[free_slot] <= 1'b0;
      end
      if (capture) begin
        slot_allocated[slot_free_first] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor arbiter
  // --------------------------------------------------------------------------
  // The round robin looks at the kind of each head alone, so the choice and
  // the capture data do not wait for the tag checks. A chosen descriptor
  // that must wait for a slot or for the capture stage holds the grant.
  // A descriptor already in the capture or commit stage counts as
  // allocated, so a second descriptor of the same tag is dropped.
  for (genvar port = 0; port < 4; port++) begin : gen_request
    assign request[port]   = head_valid[port] & (head_kind[port] == KIND_DESCRIPTOR);
    assign duplicate[port] = head_tag_valid[port]
                           | (capture_valid & (capture_tag == head_tag[port]))
                           | (commit_valid & (commit_tag == head_tag[port]));
    assign reject[port]    = ~head_in_window[port] | duplicate[port];
  end

  always_comb begin
    grant_any  = 1'b0;
    grant_port = priority_port;
    for (int step = 3; step >= 0; step--) begin
      if (request[2'(priority_port + 2'(step))]) begin
        grant_any  = 1'b1;
        grant_port = 2'(priority_port + 2'(step));
      end
    end
  end

  assign grant_reject    = reject[grant_port];
  assign drop_descriptor = grant_any & grant_reject;
  assign capture         = grant_any & ~grant_reject & capture_free & slot_free_found;
  assign grant_taken     = drop_descriptor | capture;

  always_comb begin
    descriptor_grant = '0;
    descriptor_grant[grant_port] = grant_taken;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      priority_port <= 2'd0;
    end else if (grant_taken) begin
      priority_port <= grant_port + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Capture stage
  // --------------------------------------------------------------------------
  assign capture_advance = capture_valid & commit_free;
  assign capture_free    = ~capture_valid | capture_advance;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (capture_free) begin
      capture_valid <= capture;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grant_any && capture_free) begin
      capture_tag          <= head_tag[grant_port];
      capture_slot         <= slot_free_first;
      capture_header       <= head_data[grant_port][63:0];
      capture_vertex_count <= head_data[grant_port][71:64];
      capture_vertex_attrs <= head_data[grant_port][75:72];
      capture_prim_count   <= head_data[grant_port][83:76];
      capture_prim_attrs   <= head_data[grant_port][87:84];
    end
  end

  // Word total and slot base
  assign capture_vertex_words = 12'(capture_vertex_count) * 12'(capture_vertex_attrs);
  assign capture_total        = 13'(capture_vertex_words)
                              + 13'(capture_prim_count)
                              + 13'(capture_prim_count) * 13'(capture_prim_attrs);
  assign capture_base_units   = 6'(6'(capture_slot) * slot_units[5:0]);

  // --------------------------------------------------------------------------
  // Commit stage
  // --------------------------------------------------------------------------
  // The header read of a first beat owns the descriptor memory in its cycle,
  // so the commit waits one cycle and keeps both memory writes together.
  assign commit      = commit_valid & ~header_read_valid;
  assign commit_free = ~commit_valid | commit;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else if (commit_free) begin
      commit_valid <= capture_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_advance) begin
      commit_tag          <= capture_tag;
      commit_slot         <= capture_slot;
      commit_header       <= capture_header;
      commit_vertex_count <= capture_vertex_count;
      commit_vertex_attrs <= capture_vertex_attrs;
      commit_prim_count   <= capture_prim_count;
      commit_prim_attrs   <= capture_prim_attrs;
      commit_vertex_words <= capture_vertex_words;
      commit_total        <= capture_total;
      commit_base_units   <= capture_base_units;
    end
  end

  // An oversized workgroup keeps its slot with no words, so every word of
  // it fails the bounds check and its addresses are never used. A count
  // above what the index and attribute fields can name could never
  // complete, so it is oversized whatever its total.
  assign commit_oversize      = (commit_total > {slot_units, 6'b0})
                              | (commit_vertex_count > COUNT_MAX) | (commit_prim_count > COUNT_MAX)
                              | (commit_vertex_attrs > ATTRS_MAX) | (commit_prim_attrs > ATTRS_MAX);
  assign commit_total_used    = commit_oversize ? 13'd0 : commit_total;
  assign commit_index_address = {commit_base_units, 6'b0} + commit_vertex_words;
  assign commit_prim_address  = {commit_base_units, 6'b0} + commit_vertex_words + ADDR_BITS'(commit_prim_count);

  assign oversize   = commit & commit_oversize;
  assign load_valid = commit;
  assign load_slot  = commit_slot;
  assign load_total = commit_total_used;

  // --------------------------------------------------------------------------
  // Tag map
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      if (retire_valid) begin
        tag_valid[retire_tag] <= 1'b0;
      end
      if (commit) begin
        tag_valid[commit_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (commit) begin
      tag_slot[commit_tag] <= commit_slot;
    end
  end

  assign any_tag_valid = |tag_valid;

  // --------------------------------------------------------------------------
  // Slot fields
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < MAX_SLOTS; slot++) begin : gen_slot
    always_ff @(posedge gated_clk) begin
      if (commit && commit_slot == SLOT_BITS'(slot)) begin
        slot_vertex_count[slot]  <= commit_oversize ? 8'd0 : commit_vertex_count;
        slot_vertex_attrs[slot]  <= commit_vertex_attrs;
        slot_prim_count[slot]    <= commit_oversize ? 8'd0 : commit_prim_count;
        slot_prim_attrs[slot]    <= commit_prim_attrs;
        slot_base_units[slot]    <= commit_base_units;
        slot_index_address[slot] <= commit_index_address;
        slot_prim_address[slot]  <= commit_prim_address;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release-order table and descriptor memory ports
  // --------------------------------------------------------------------------
  // The table write wins over the release engine's prefetch, which retries
  // in the next cycle.
  assign table_read_grant = table_read_request & ~commit;
  assign table_enable     = commit | table_read_request;
  assign table_write      = commit;
  assign table_address    = commit ? commit_tag : table_read_tag;

  always_comb begin
    table_write_data = '0;
    table_write_data[TABLE_SLOT_LSB +: SLOT_BITS]     = commit_slot;
    table_write_data[TABLE_TOTAL_LSB +: 13]           = commit_total_used;
    table_write_data[TABLE_GROUP_LSB +: ADDR_BITS-2]  = {commit_base_units, 4'b0};
  end

  assign table_slot  = table_read_data[TABLE_SLOT_LSB +: SLOT_BITS];
  assign table_total = table_read_data[TABLE_TOTAL_LSB +: 13];
  assign table_group = table_read_data[TABLE_GROUP_LSB +: ADDR_BITS-2];

  assign header_enable     = header_read_valid | commit;
  assign header_write      = commit;
  assign header_address    = header_read_valid ? header_read_tag : commit_tag;
  assign header_write_data = commit_header;

  assign busy = capture_valid | commit_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_free_allocated: assert property (@(posedge clk) disable iff (!rst_n)
    !(free_valid && !slot_allocated[free_slot]))
    else $error("slot freed twice");

  a_retire_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !(retire_valid && !tag_valid[retire_tag]))
    else $error("retired tag was not valid");

endmodule
