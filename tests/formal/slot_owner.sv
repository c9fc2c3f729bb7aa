// ============================================================================
// slot_owner.sv : no slot held while the block is empty, proof harness
// ============================================================================

module slot_owner_proof
  import msb_pkg::*;
(
  input logic                                 clk,
  input logic                                 rst_n,
  input logic                                 scan_en,

  input logic [6:0]                           slot_units,
  input logic [4:0]                           slot_count,
  input logic [3:0]                           head_valid,
  input logic [3:0][1:0]                      head_kind,
  input logic [3:0][TAG_BITS-1:0]             head_tag,
  input logic [3:0][WORD_BITS-1:0]            head_data,
  input logic [3:0]                           head_in_window,
  input logic [63:0]                          table_other_data,
  input logic [SLOT_BITS-1:0]                 table_stale_slot,
  input logic                                 header_read_valid,
  input logic [TAG_BITS-1:0]                  header_read_tag,
  input logic [MAX_SLOTS-1:0]                 complete,
  input logic                                 room_available,
  input logic [SLOT_BITS-1:0]                 slot_choice,

  // Busy flags of the units left out, which may be anything
  input logic                                 other_busy
);

  logic                                       empty;
  logic                                       empty_next;
  logic [3:0]                                 head_tag_valid;

  // Allocator
  logic [3:0]                                 descriptor_grant;
  logic [TAGS-1:0]                            tag_valid;
  logic [TAGS-1:0][SLOT_BITS-1:0]             tag_slot;
  logic                                       any_tag_valid;
  logic [MAX_SLOTS-1:0][7:0]                  slot_vertex_count;
  logic [MAX_SLOTS-1:0][3:0]                  slot_vertex_attrs;
  logic [MAX_SLOTS-1:0][7:0]                  slot_prim_count;
  logic [MAX_SLOTS-1:0][3:0]                  slot_prim_attrs;
  logic [MAX_SLOTS-1:0][5:0]                  slot_base_units;
  logic [MAX_SLOTS-1:0][ADDR_BITS-1:0]        slot_index_address;
  logic [MAX_SLOTS-1:0][ADDR_BITS-1:0]        slot_prim_address;
  logic                                       load_valid;
  logic [SLOT_BITS-1:0]                       load_slot;
  logic [12:0]                                load_total;
  logic                                       table_read_grant;
  logic [SLOT_BITS-1:0]                       table_slot;
  logic [12:0]                                table_total;
  logic [ADDR_BITS-3:0]                       table_group;
  logic                                       table_enable;
  logic                                       table_write;
  logic [TAG_BITS-1:0]                        table_address;
  logic [63:0]                                table_write_data;
  logic                                       header_enable;
  logic                                       header_write;
  logic [TAG_BITS-1:0]                        header_address;
  logic [HEADER_BITS-1:0]                     header_write_data;
  logic                                       drop_descriptor;
  logic                                       oversize;
  logic                                       allocator_busy;

  // Release engine
  logic                                       table_read_request;
  logic [TAG_BITS-1:0]                        table_read_tag;
  logic [63:0]                                table_read_data;
  logic [SLOT_BITS-1:0]                       table_read_slot;
  logic [TAG_BITS-1:0]                        release_tag;
  logic                                       issue;
  logic                                       active;
  logic                                       issue_valid;
  logic                                       issue_read;
  logic [BANK_BITS-1:0]                       issue_bank;
  logic [ROW_BITS-1:0]                        issue_row;
  logic [TAG_BITS-1:0]                        issue_tag;
  logic                                       issue_first;
  logic                                       issue_last;
  logic [3:0]                                 issue_keep;
  logic [3:0][1:0]                            issue_lane_slice;
  logic                                       free_valid;
  logic [SLOT_BITS-1:0]                       free_slot;
  logic                                       engine_busy;

  logic [SLOT_BITS-1:0]                       slot;
  logic [TAG_BITS-1:0]                        slot_tag;
  logic                                       capture_owner;
  logic                                       commit_owner;
  logic                                       tag_owner;
  logic                                       return_owner;
  logic [1:0]                                 clk_edges = '0;

  // Empty flag, as the top level builds it
  assign empty_next = ~any_tag_valid & ~(|head_valid) & ~allocator_busy & ~engine_busy & ~other_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_next;
    end
  end

  // The address generators look the head's tag up in the map
  for (genvar port = 0; port < 4; port++) begin : gen_lookup
    assign head_tag_valid[port] = tag_valid[head_tag[port]];
  end

  msb_slot_allocator u_slot_allocator (
    .retire_valid (issue_valid & issue_last),
    .retire_tag   (issue_tag),
    .busy         (allocator_busy),
    .*
  );

  msb_release_engine u_release_engine (
    .busy (engine_busy),
    .*
  );

  // Release-order table. A read of a valid tag returns the map's slot
  // (proof release_table), and the other fields may be anything.
  always_ff @(posedge clk) begin
    if (table_read_grant) begin
      table_read_slot <= tag_valid[table_read_tag] ? tag_slot[table_read_tag] : table_stale_slot;
    end
  end

  assign table_read_data = {table_other_data[63:SLOT_BITS], table_read_slot};

  // Power-on reset of two edges, then every input free but scan
  always_ff @(posedge clk) begin
    if (clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  // Slot under proof. The reader takes no anyconst attribute, so the slot
  // is loaded from a free input in the reset and then held. The assertions
  // hold for every choice, and therefore for every slot.
  always_ff @(posedge clk) begin
    if (clk_edges < 2'd2) begin
      slot <= slot_choice;
    end
  end

  // Tag last committed into the slot
  always_ff @(posedge clk) begin
    if (u_slot_allocator.commit && u_slot_allocator.commit_slot == slot) begin
      slot_tag <= u_slot_allocator.commit_tag;
    end
  end

  // Owners of the slot
  assign capture_owner = u_slot_allocator.capture_valid && u_slot_allocator.capture_slot == slot;
  assign commit_owner  = u_slot_allocator.commit_valid && u_slot_allocator.commit_slot == slot;
  assign tag_owner     = tag_valid[slot_tag] && tag_slot[slot_tag] == slot;

  always_comb begin
    return_owner = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      return_owner = return_owner
                   | (u_release_engine.free_delay[stage] & (u_release_engine.free_delay_slot[stage] == slot));
    end
  end

  always_comb begin
    // The table's slot is proved only in function mode, where the macro
    // is enabled, so scan is held low as in release_table
    proof_function: assume (!scan_en);
    if (clk_edges < 2'd2) begin
      proof_reset: assume (!rst_n);
    end

    if (clk_edges >= 2'd2) begin
      proof_owner: assert (!empty || (!u_slot_allocator.slot_allocated[slot]
                                      && !u_slot_allocator.capture_valid
                                      && !u_slot_allocator.commit_valid));

      // Invariants that carry it
      proof_held: assert (!u_slot_allocator.slot_allocated[slot]
                          || capture_owner || commit_owner || tag_owner || return_owner);

      // Tags in flight are not yet valid
      proof_capture: assert (!u_slot_allocator.capture_valid
                             || !tag_valid[u_slot_allocator.capture_tag]);
      proof_commit: assert (!u_slot_allocator.commit_valid
                            || !tag_valid[u_slot_allocator.commit_tag]);
      proof_stages: assert (!(u_slot_allocator.capture_valid && u_slot_allocator.commit_valid)
                            || u_slot_allocator.capture_tag != u_slot_allocator.commit_tag);

      // Engine meshlets, reads and beats hold valid tags with the map's slots
      proof_current: assert (!u_release_engine.current_loaded
                             || (tag_valid[release_tag]
                                 && u_release_engine.current_slot == tag_slot[release_tag]));
      proof_next: assert (!u_release_engine.next_loaded
                          || (tag_valid[u_release_engine.release_tag_next]
                              && u_release_engine.next_slot == tag_slot[u_release_engine.release_tag_next]));
      proof_issue: assert (!issue_valid
                           || (tag_valid[issue_tag] && u_release_engine.issue_slot == tag_slot[issue_tag]));
      proof_read: assert (!u_release_engine.read_pending
                          || (tag_valid[u_release_engine.read_tag]
                              && table_read_slot == tag_slot[u_release_engine.read_tag]));

      // Engine tag order
      proof_tag_next: assert (u_release_engine.release_tag_next == release_tag + 7'd1);
      proof_loaded: assert (!u_release_engine.next_loaded || u_release_engine.current_loaded);
      proof_issue_tag: assert (!issue_valid || issue_tag == (issue_last ? release_tag - 7'd1 : release_tag));
      proof_read_tag: assert (!u_release_engine.read_pending
                              || (u_release_engine.read_tag == release_tag && !u_release_engine.current_loaded)
                              || (u_release_engine.read_tag == u_release_engine.release_tag_next
                                  && u_release_engine.current_loaded && !u_release_engine.next_loaded));
    end
  end

endmodule
