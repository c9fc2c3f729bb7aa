// ============================================================================
// slot_base.sv : base of slot 13 wherever it is read, proof harness
// ============================================================================

module slot_base_proof
  import msb_pkg::*;
(
  input logic                                 clk,
  input logic                                 rst_n,
  input logic                                 pclk,
  input logic                                 presetn,
  input logic                                 scan_en,

  input logic                                 apb_psel,
  input logic                                 apb_penable,
  input logic                                 apb_pwrite,
  input logic [7:0]                           apb_paddr,
  input logic [31:0]                          apb_pwdata,
  input logic [TAG_BITS-1:0]                  next_tag,
  input logic [31:0]                          write_count,
  input logic [31:0]                          meshlet_count,
  input logic [31:0]                          drop_count,
  input logic [31:0]                          oversize_count,

  input logic [3:0]                           head_valid,
  input logic [3:0][1:0]                      head_kind,
  input logic [3:0][TAG_BITS-1:0]             head_tag,
  input logic [3:0][WORD_BITS-1:0]            head_data,
  input logic [3:0]                           head_in_window,
  input logic [3:0]                           head_tag_valid,
  input logic                                 retire_valid,
  input logic [TAG_BITS-1:0]                  retire_tag,
  input logic                                 free_valid,
  input logic [SLOT_BITS-1:0]                 free_slot,
  input logic                                 table_read_request,
  input logic [TAG_BITS-1:0]                  table_read_tag,
  input logic [63:0]                          table_read_data,
  input logic                                 header_read_valid,
  input logic [TAG_BITS-1:0]                  header_read_tag,

  // Busy flags of the units left out, which may be anything
  input logic                                 other_busy
);

  localparam logic [SLOT_BITS-1:0] SLOT = 4'd13;

  logic                                       clk_rst_n;
  logic                                       pclk_rst_n;
  logic                                       empty;
  logic                                       empty_next;

  // APB block
  logic [31:0]                                apb_prdata;
  logic                                       apb_pready;
  logic                                       apb_pslverr;
  logic                                       apb_launch_enable;
  logic                                       enable_clk;
  logic [6:0]                                 slot_units;
  logic [4:0]                                 slot_count;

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

  logic                                       slot_read;
  logic [2:0]                                 clk_edges  = '0;
  logic [2:0]                                 pclk_edges = '0;

  // Resets and the empty flag, as the top level builds them
  msb_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (clk_rst_n)
  );

  msb_reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_pin_n  (presetn),
    .rst_sync_n (pclk_rst_n)
  );

  assign empty_next = ~any_tag_valid & ~(|head_valid) & ~allocator_busy & ~other_busy;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_next;
    end
  end

  msb_apb u_apb (.*);

  msb_slot_allocator u_slot_allocator (
    .rst_n (clk_rst_n),
    .busy  (allocator_busy),
    .*
  );

  // Power-on reset: both pins low together until pclk has risen six times
  // and clk six times after that. The clocks here are free and may stall,
  // so the order stands in for the Integration Notes' six edges of each
  // clock, which with running clocks let a slot size answer given in reset
  // reach clk before either pin rises.
  always_ff @(posedge clk) begin
    if (clk_edges != 3'd6 && pclk_edges == 3'd6) begin
      clk_edges <= clk_edges + 3'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_edges != 3'd6) begin
      pclk_edges <= pclk_edges + 3'd1;
    end
  end

  // An address generator reads the base of a slot only for a valid tag
  // that the map gives that slot
  always_comb begin
    slot_read = 1'b0;
    for (int tag = 0; tag < TAGS; tag++) begin
      slot_read = slot_read | (tag_valid[tag] & (tag_slot[tag] == SLOT));
    end
  end

  always_comb begin
    if (clk_edges != 3'd6 || pclk_edges != 3'd6) begin
      proof_reset: assume (!rst_n && !presetn);
    end

    // The block is empty only with every slot free (proof slot_owner). The
    // mutant holds bit 2 of this base at 1.
    if (clk_edges == 3'd6 && pclk_edges == 3'd6) begin
      proof_premise: assume (!empty || u_slot_allocator.slot_allocated == '0);
      proof_base: assert (!slot_read || slot_base_units[SLOT][2]);
    end
  end

endmodule
