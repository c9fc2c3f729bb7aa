// ============================================================================
// release_busy.sv : busy term of the release engine, proof harness
// ============================================================================

module release_busy_proof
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
  input logic [3:0]                           head_tag_valid,
  input logic [63:0]                          table_read_data,
  input logic                                 header_read_valid,
  input logic [TAG_BITS-1:0]                  header_read_tag,

  input logic [MAX_SLOTS-1:0]                 complete,
  input logic                                 room_available
);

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

  logic                                       mutant_busy;
  logic [1:0]                                 clk_edges = '0;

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

  // Power-on reset of two edges, then every input free
  always_ff @(posedge clk) begin
    if (clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  // The mutant's busy term, without the current and next flags
  assign mutant_busy = u_release_engine.read_pending | issue_valid | (|u_release_engine.free_delay);

  always_comb begin
    if (clk_edges < 2'd2) begin
      proof_reset: assume (!rst_n);
    end

    // The current and next meshlets hold valid tags, so both terms give the
    // block's empty flag alike
    if (clk_edges >= 2'd2) begin
      proof_current: assert (!u_release_engine.current_loaded || tag_valid[release_tag]);
      proof_next: assert (!u_release_engine.next_loaded || tag_valid[u_release_engine.release_tag_next]);
      proof_busy: assert ((~any_tag_valid & ~engine_busy) == (~any_tag_valid & ~mutant_busy));
    end
  end

endmodule
