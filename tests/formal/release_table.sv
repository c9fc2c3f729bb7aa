// ============================================================================
// release_table.sv : slot read from the release-order table, proof harness
// ============================================================================

module release_table_proof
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
  input logic                                 retire_valid,
  input logic [TAG_BITS-1:0]                  retire_tag,
  input logic                                 free_valid,
  input logic [SLOT_BITS-1:0]                 free_slot,
  input logic                                 table_read_request,
  input logic [TAG_BITS-1:0]                  table_read_tag,
  input logic                                 header_read_valid,
  input logic [TAG_BITS-1:0]                  header_read_tag
);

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
  logic [63:0]                                table_read_data;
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
  logic                                       busy;

  logic                                       expect_valid;
  logic [SLOT_BITS-1:0]                       expect_slot;
  logic [1:0]                                 clk_edges = '0;

  msb_slot_allocator u_slot_allocator (.*);

  msb_sram_128x64 u_release_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (table_enable),
    .we_in   (table_write),
    .addr_in (table_address),
    .wd_in   (table_write_data),
    .rd_out  (table_read_data)
  );

  // Power-on reset of two edges, then every input free but scan
  always_ff @(posedge clk) begin
    if (clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  // The map's entry of a valid tag whose read was granted
  always_ff @(posedge clk) begin
    expect_valid <= table_read_grant & tag_valid[table_read_tag];
    expect_slot  <= tag_slot[table_read_tag];
  end

  always_comb begin
    proof_function: assume (!scan_en);
    if (clk_edges < 2'd2) begin
      proof_reset: assume (!rst_n);
    end

    if (clk_edges >= 2'd2) begin
      proof_table: assert (!expect_valid || table_slot == expect_slot);
    end
  end

endmodule
