// ============================================================================
// release_retire.sv : retire term of the release engine, proof harness
// ============================================================================

module release_retire_proof
  import msb_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic [TAGS-1:0]       tag_valid,
  input logic                  any_tag_valid,
  input logic [MAX_SLOTS-1:0]  complete,
  input logic                  room_available,
  input logic                  table_read_grant,
  input logic [SLOT_BITS-1:0]  table_slot,
  input logic [12:0]           table_total,
  input logic [ADDR_BITS-3:0]  table_group
);

  logic                        table_read_request;
  logic [TAG_BITS-1:0]         table_read_tag;
  logic [TAG_BITS-1:0]         release_tag;
  logic                        issue;
  logic                        active;
  logic                        issue_valid;
  logic                        issue_read;
  logic [BANK_BITS-1:0]        issue_bank;
  logic [ROW_BITS-1:0]         issue_row;
  logic [TAG_BITS-1:0]         issue_tag;
  logic                        issue_first;
  logic                        issue_last;
  logic [3:0]                  issue_keep;
  logic [3:0][1:0]             issue_lane_slice;
  logic                        free_valid;
  logic [SLOT_BITS-1:0]        free_slot;
  logic                        busy;

  logic [1:0]                  clk_edges = '0;

  msb_release_engine u_engine (.*);

  // Power-on reset of two edges, then every input free
  always_ff @(posedge clk) begin
    if (clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  always_comb begin
    if (clk_edges < 2'd2) begin
      proof_reset: assume (!rst_n);
    end

    // The mutant feeds issue_last alone to the allocator's retire input
    if (clk_edges >= 2'd2) begin
      proof_retire: assert ((issue_valid & issue_last) == issue_last);
    end
  end

endmodule
