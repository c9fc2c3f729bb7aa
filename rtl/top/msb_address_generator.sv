// ----------------------------------------------------------------------------
// msb_address_generator.sv : tag checks and word address per port
// ----------------------------------------------------------------------------
module msb_address_generator
  import msb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  head_valid,
  input  logic [1:0]                            head_kind,
  input  logic [TAG_BITS-1:0]                   head_tag,
  input  logic [INDEX_BITS-1:0]                 head_index,
  input  logic [ATTR_BITS-1:0]                  head_attr,
  input  logic [WORD_BITS-1:0]                  head_data,
  output logic                                  pop,

  input  logic [TAG_BITS-1:0]                   release_tag,
  input  logic [4:0]                            slot_count,
  input  logic [TAGS-1:0]                       tag_valid,
  input  logic [TAGS-1:0][SLOT_BITS-1:0]        tag_slot,

  input  logic [MAX_SLOTS-1:0][7:0]             slot_vertex_count,
  input  logic [MAX_SLOTS-1:0][3:0]             slot_vertex_attrs,
  input  logic [MAX_SLOTS-1:0][7:0]             slot_prim_count,
  input  logic [MAX_SLOTS-1:0][3:0]             slot_prim_attrs,
  input  logic [MAX_SLOTS-1:0][5:0]             slot_base_units,
  input  logic [MAX_SLOTS-1:0][ADDR_BITS-1:0]   slot_index_address,
  input  logic [MAX_SLOTS-1:0][ADDR_BITS-1:0]   slot_prim_address,

  output logic                                  head_in_window,
  output logic                                  head_tag_valid,
  input  logic                                  descriptor_grant,

  output logic                                  address_take,
  output logic                                  drop_window,
  output logic                                  drop_bounds,
  output logic                                  busy,

  output logic                                  word_valid,
  output logic                                  word_keep,
  output logic [ADDR_BITS-1:0]                  word_address,
  output logic [SLOT_BITS-1:0]                  word_slot,
  output logic [WORD_BITS-1:0]                  word_data,
  input  logic                                  word_ready
);

  logic                  gated_clk;
  logic                  gate_enable;

  logic [TAG_BITS-1:0]   window_offset;
  logic [SLOT_BITS-1:0]  head_slot;
  logic                  head_attribute;
  logic                  stage_free;

  logic [3:0]            head_stride;
  logic [ADDR_BITS-1:0]  head_start;
  logic [7:0]            head_index_limit;

  logic                  stage_valid;
  logic [3:0]            stage_stride;
  logic [ADDR_BITS-1:0]  stage_start;
  logic [7:0]            stage_index_limit;
  logic [INDEX_BITS-1:0] stage_index;
  logic [ATTR_BITS-1:0]  stage_attr;
  logic [SLOT_BITS-1:0]  stage_slot;
  logic [WORD_BITS-1:0]  stage_data;

  logic [ADDR_BITS-1:0]  offset_product;
  logic                  stage_advance;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = head_valid | stage_valid | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Tag checks at the FIFO head
  // --------------------------------------------------------------------------
  assign window_offset  = head_tag - release_tag;
  assign head_in_window = {1'b0, window_offset} < {3'b0, slot_count};
  assign head_tag_valid = tag_valid[head_tag];
  assign head_slot      = tag_slot[head_tag];

  assign head_attribute = head_valid & (head_kind != KIND_DESCRIPTOR);

  // A word whose tag is in the window but not yet valid holds the head
  assign drop_window  = head_attribute & ~head_in_window;
  assign address_take = head_attribute & head_in_window & head_tag_valid & stage_free;
  assign pop          = drop_window | address_take | descriptor_grant;

  // Layout fields by kind. The stride doubles as the limit of the attribute
  // slot, so kind 1 accepts slot 0 alone.
  always_comb begin
    case (head_kind)
      KIND_VERTEX: begin
        head_stride      = slot_vertex_attrs[head_slot];
        head_start       = {slot_base_units[head_slot], 6'b0};
        head_index_limit = slot_vertex_count[head_slot];
      end
      KIND_INDEX: begin
        head_stride      = 4'd1;
        head_start       = slot_index_address[head_slot];
        head_index_limit = slot_prim_count[head_slot];
      end
      default: begin
        head_stride      = slot_prim_attrs[head_slot];
        head_start       = slot_prim_address[head_slot];
        head_index_limit = slot_prim_count[head_slot];
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Address stage
  // --------------------------------------------------------------------------
  // An out-of-bounds word waits for the crossbar like any other word, which
  // keeps the bounds compare off the advance path.
  assign stage_advance = stage_valid & word_ready;
  assign stage_free    = ~stage_valid | stage_advance;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= address_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (address_take) begin
      stage_stride      <= head_stride;
      stage_start       <= head_start;
      stage_index_limit <= head_index_limit;
      stage_index       <= head_index;
      stage_attr        <= head_attr;
      stage_slot        <= head_slot;
      stage_data        <= head_data;
    end
  end

  assign offset_product = ADDR_BITS'(stage_index) * ADDR_BITS'(stage_stride);

  assign word_valid   = stage_valid;
  assign word_keep    = ({1'b0, stage_index} < stage_index_limit) & ({1'b0, stage_attr} < stage_stride);
  assign word_address = stage_start + offset_product + ADDR_BITS'(stage_attr);
  assign word_slot    = stage_slot;
  assign word_data    = stage_data;

  assign drop_bounds = stage_advance & ~word_keep;
  assign busy        = stage_valid;

endmodule
