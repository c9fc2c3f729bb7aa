// ----------------------------------------------------------------------------
// tungsten_msb.sv : mesh-shader output staging buffer top level
// ----------------------------------------------------------------------------
module tungsten_msb
  import msb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,

  input  logic                      wr0_valid,
  output logic                      wr0_ready,
  input  logic [1:0]                wr0_kind,
  input  logic [TAG_BITS-1:0]       wr0_tag,
  input  logic [INDEX_BITS-1:0]     wr0_index,
  input  logic [ATTR_BITS-1:0]      wr0_attr,
  input  logic [WORD_BITS-1:0]      wr0_data,

  input  logic                      wr1_valid,
  output logic                      wr1_ready,
  input  logic [1:0]                wr1_kind,
  input  logic [TAG_BITS-1:0]       wr1_tag,
  input  logic [INDEX_BITS-1:0]     wr1_index,
  input  logic [ATTR_BITS-1:0]      wr1_attr,
  input  logic [WORD_BITS-1:0]      wr1_data,

  input  logic                      wr2_valid,
  output logic                      wr2_ready,
  input  logic [1:0]                wr2_kind,
  input  logic [TAG_BITS-1:0]       wr2_tag,
  input  logic [INDEX_BITS-1:0]     wr2_index,
  input  logic [ATTR_BITS-1:0]      wr2_attr,
  input  logic [WORD_BITS-1:0]      wr2_data,

  input  logic                      wr3_valid,
  output logic                      wr3_ready,
  input  logic [1:0]                wr3_kind,
  input  logic [TAG_BITS-1:0]       wr3_tag,
  input  logic [INDEX_BITS-1:0]     wr3_index,
  input  logic [ATTR_BITS-1:0]      wr3_attr,
  input  logic [WORD_BITS-1:0]      wr3_data,

  output logic                      pa_valid,
  input  logic                      pa_ready,
  output logic [4*WORD_BITS-1:0]    pa_data,
  output logic [3:0]                pa_keep,
  output logic                      pa_first,
  output logic                      pa_last,
  output logic [TAG_BITS-1:0]       pa_tag,
  output logic [HEADER_BITS-1:0]    pa_header,

  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [7:0]                apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic                      apb_launch_enable,

  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS_TOP-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS_TOP-1:0] scan_out
);

  // Resets
  logic                                        clk_rst_n;
  logic                                        pclk_rst_n;

  // Configuration and status
  logic [6:0]                                  slot_units;
  logic [4:0]                                  slot_count;
  logic                                        empty;
  logic                                        empty_next;
  logic [31:0]                                 write_count;
  logic [31:0]                                 meshlet_count;
  logic [31:0]                                 drop_count;
  logic [31:0]                                 oversize_count;

  // Write ports
  logic [3:0]                                  port_valid;
  logic [3:0]                                  port_ready;
  logic [3:0][1:0]                             port_kind;
  logic [3:0][TAG_BITS-1:0]                    port_tag;
  logic [3:0][INDEX_BITS-1:0]                  port_index;
  logic [3:0][ATTR_BITS-1:0]                   port_attr;
  logic [3:0][WORD_BITS-1:0]                   port_data;
  logic [3:0]                                  port_accepted;

  logic [3:0]                                  head_valid;
  logic [3:0][1:0]                             head_kind;
  logic [3:0][TAG_BITS-1:0]                    head_tag;
  logic [3:0][INDEX_BITS-1:0]                  head_index;
  logic [3:0][ATTR_BITS-1:0]                   head_attr;
  logic [3:0][WORD_BITS-1:0]                   head_data;
  logic [3:0]                                  head_pop;
  logic [3:0]                                  head_in_window;
  logic [3:0]                                  head_tag_valid;
  logic [3:0]                                  descriptor_grant;

  logic [3:0]                                  address_take;
  logic [3:0]                                  drop_window;
  logic [3:0]                                  drop_bounds;
  logic [3:0]                                  address_busy;

  logic [3:0]                                  word_valid;
  logic [3:0]                                  word_keep;
  logic [3:0][ADDR_BITS-1:0]                   word_address;
  logic [3:0][SLOT_BITS-1:0]                   word_slot;
  logic [3:0][WORD_BITS-1:0]                   word_data;
  logic [3:0]                                  word_ready;

  // Slice buses
  logic [SLICES-1:0][3:0]                      bus_valid;
  logic [3:0][BANK_BITS-1:0]                   bus_bank;
  logic [3:0][ROW_BITS-1:0]                    bus_row;
  logic [3:0][SLOT_BITS-1:0]                   bus_slot;
  logic [3:0][WORD_BITS-1:0]                   bus_data;
  logic [SLICES-1:0][3:0]                      bus_credit;
  logic [3:0]                                  send;
  logic                                        crossbar_busy;

  logic [SLICES-1:0]                           slice_data_valid;
  logic [SLICES-1:0][WORD_BITS-1:0]            slice_data;
  logic [SLICES-1:0][BANKS-1:0]                ack_valid;
  logic [SLICES-1:0][BANKS-1:0][SLOT_BITS-1:0] ack_slot;

  // Allocation
  logic [TAGS-1:0]                             tag_valid;
  logic [TAGS-1:0][SLOT_BITS-1:0]              tag_slot;
  logic                                        any_tag_valid;
  logic [MAX_SLOTS-1:0][7:0]                   slot_vertex_count;
  logic [MAX_SLOTS-1:0][3:0]                   slot_vertex_attrs;
  logic [MAX_SLOTS-1:0][7:0]                   slot_prim_count;
  logic [MAX_SLOTS-1:0][3:0]                   slot_prim_attrs;
  logic [MAX_SLOTS-1:0][5:0]                   slot_base_units;
  logic [MAX_SLOTS-1:0][ADDR_BITS-1:0]         slot_index_address;
  logic [MAX_SLOTS-1:0][ADDR_BITS-1:0]         slot_prim_address;
  logic                                        load_valid;
  logic [SLOT_BITS-1:0]                        load_slot;
  logic [12:0]                                 load_total;
  logic                                        drop_descriptor;
  logic                                        oversize;
  logic                                        allocator_busy;

  logic                                        table_enable;
  logic                                        table_write;
  logic [TAG_BITS-1:0]                         table_address;
  logic [63:0]                                 table_write_data;
  logic [63:0]                                 table_read_data;
  logic                                        table_read_request;
  logic [TAG_BITS-1:0]                         table_read_tag;
  logic                                        table_read_grant;
  logic [SLOT_BITS-1:0]                        table_slot;
  logic [12:0]                                 table_total;
  logic [ADDR_BITS-3:0]                        table_group;

  logic                                        header_enable;
  logic                                        header_write;
  logic [TAG_BITS-1:0]                         header_address;
  logic [HEADER_BITS-1:0]                      header_write_data;
  logic [HEADER_BITS-1:0]                      header_read_data;
  logic                                        header_read_valid;
  logic [TAG_BITS-1:0]                         header_read_tag;

  // Completion and release
  logic [MAX_SLOTS-1:0]                        complete;
  logic                                        scoreboard_busy;

  logic [TAG_BITS-1:0]                         release_tag;
  logic                                        issue;
  logic                                        engine_active;
  logic                                        issue_valid;
  logic                                        issue_read;
  logic [BANK_BITS-1:0]                        issue_bank;
  logic [ROW_BITS-1:0]                         issue_row;
  logic [TAG_BITS-1:0]                         issue_tag;
  logic                                        issue_first;
  logic                                        issue_last;
  logic [3:0]                                  issue_keep;
  logic [3:0][1:0]                             issue_lane_slice;
  logic                                        free_valid;
  logic [SLOT_BITS-1:0]                        free_slot;
  logic                                        engine_busy;

  logic                                        room_available;
  logic [2:0]                                  fifo_count;
  logic                                        pa_valid_q;
  logic                                        output_busy;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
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

  // --------------------------------------------------------------------------
  // APB block
  // --------------------------------------------------------------------------
  msb_apb u_apb (
    .pclk              (pclk),
    .pclk_rst_n        (pclk_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_launch_enable (apb_launch_enable),
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .scan_en           (scan_en),
    .empty             (empty),
    .next_tag          (release_tag),
    .write_count       (write_count),
    .meshlet_count     (meshlet_count),
    .drop_count        (drop_count),
    .oversize_count    (oversize_count),
    // verilator lint_off PINCONNECTEMPTY
    .enable_clk        (),
    // verilator lint_on PINCONNECTEMPTY
    .slot_units        (slot_units),
    .slot_count        (slot_count)
  );

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------
  assign port_valid = {wr3_valid, wr2_valid, wr1_valid, wr0_valid};
  assign port_kind  = {wr3_kind, wr2_kind, wr1_kind, wr0_kind};
  assign port_tag   = {wr3_tag, wr2_tag, wr1_tag, wr0_tag};
  assign port_index = {wr3_index, wr2_index, wr1_index, wr0_index};
  assign port_attr  = {wr3_attr, wr2_attr, wr1_attr, wr0_attr};
  assign port_data  = {wr3_data, wr2_data, wr1_data, wr0_data};

  assign {wr3_ready, wr2_ready, wr1_ready, wr0_ready} = port_ready;

  msb_ingress_port u_ingress_port0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .wr_valid   (port_valid[0]),
    .wr_ready   (port_ready[0]),
    .wr_kind    (port_kind[0]),
    .wr_tag     (port_tag[0]),
    .wr_index   (port_index[0]),
    .wr_attr    (port_attr[0]),
    .wr_data    (port_data[0]),
    .accepted   (port_accepted[0]),
    .head_valid (head_valid[0]),
    .head_kind  (head_kind[0]),
    .head_tag   (head_tag[0]),
    .head_index (head_index[0]),
    .head_attr  (head_attr[0]),
    .head_data  (head_data[0]),
    .pop        (head_pop[0])
  );

  msb_ingress_port u_ingress_port1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .wr_valid   (port_valid[1]),
    .wr_ready   (port_ready[1]),
    .wr_kind    (port_kind[1]),
    .wr_tag     (port_tag[1]),
    .wr_index   (port_index[1]),
    .wr_attr    (port_attr[1]),
    .wr_data    (port_data[1]),
    .accepted   (port_accepted[1]),
    .head_valid (head_valid[1]),
    .head_kind  (head_kind[1]),
    .head_tag   (head_tag[1]),
    .head_index (head_index[1]),
    .head_attr  (head_attr[1]),
    .head_data  (head_data[1]),
    .pop        (head_pop[1])
  );

  msb_ingress_port u_ingress_port2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .wr_valid   (port_valid[2]),
    .wr_ready   (port_ready[2]),
    .wr_kind    (port_kind[2]),
    .wr_tag     (port_tag[2]),
    .wr_index   (port_index[2]),
    .wr_attr    (port_attr[2]),
    .wr_data    (port_data[2]),
    .accepted   (port_accepted[2]),
    .head_valid (head_valid[2]),
    .head_kind  (head_kind[2]),
    .head_tag   (head_tag[2]),
    .head_index (head_index[2]),
    .head_attr  (head_attr[2]),
    .head_data  (head_data[2]),
    .pop        (head_pop[2])
  );

  msb_ingress_port u_ingress_port3 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .wr_valid   (port_valid[3]),
    .wr_ready   (port_ready[3]),
    .wr_kind    (port_kind[3]),
    .wr_tag     (port_tag[3]),
    .wr_index   (port_index[3]),
    .wr_attr    (port_attr[3]),
    .wr_data    (port_data[3]),
    .accepted   (port_accepted[3]),
    .head_valid (head_valid[3]),
    .head_kind  (head_kind[3]),
    .head_tag   (head_tag[3]),
    .head_index (head_index[3]),
    .head_attr  (head_attr[3]),
    .head_data  (head_data[3]),
    .pop        (head_pop[3])
  );

  // --------------------------------------------------------------------------
  // Address generators
  // --------------------------------------------------------------------------
  msb_address_generator u_address_generator0 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid[0]),
    .head_kind          (head_kind[0]),
    .head_tag           (head_tag[0]),
    .head_index         (head_index[0]),
    .head_attr          (head_attr[0]),
    .head_data          (head_data[0]),
    .pop                (head_pop[0]),
    .release_tag        (release_tag),
    .slot_count         (slot_count),
    .tag_valid          (tag_valid),
    .tag_slot           (tag_slot),
    .slot_vertex_count  (slot_vertex_count),
    .slot_vertex_attrs  (slot_vertex_attrs),
    .slot_prim_count    (slot_prim_count),
    .slot_prim_attrs    (slot_prim_attrs),
    .slot_base_units    (slot_base_units),
    .slot_index_address (slot_index_address),
    .slot_prim_address  (slot_prim_address),
    .head_in_window     (head_in_window[0]),
    .head_tag_valid     (head_tag_valid[0]),
    .descriptor_grant   (descriptor_grant[0]),
    .address_take       (address_take[0]),
    .drop_window        (drop_window[0]),
    .drop_bounds        (drop_bounds[0]),
    .busy               (address_busy[0]),
    .word_valid         (word_valid[0]),
    .word_keep          (word_keep[0]),
    .word_address       (word_address[0]),
    .word_slot          (word_slot[0]),
    .word_data          (word_data[0]),
    .word_ready         (word_ready[0])
  );

  msb_address_generator u_address_generator1 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid[1]),
    .head_kind          (head_kind[1]),
    .head_tag           (head_tag[1]),
    .head_index         (head_index[1]),
    .head_attr          (head_attr[1]),
    .head_data          (head_data[1]),
    .pop                (head_pop[1]),
    .release_tag        (release_tag),
    .slot_count         (slot_count),
    .tag_valid          (tag_valid),
    .tag_slot           (tag_slot),
    .slot_vertex_count  (slot_vertex_count),
    .slot_vertex_attrs  (slot_vertex_attrs),
    .slot_prim_count    (slot_prim_count),
    .slot_prim_attrs    (slot_prim_attrs),
    .slot_base_units    (slot_base_units),
    .slot_index_address (slot_index_address),
    .slot_prim_address  (slot_prim_address),
    .head_in_window     (head_in_window[1]),
    .head_tag_valid     (head_tag_valid[1]),
    .descriptor_grant   (descriptor_grant[1]),
    .address_take       (address_take[1]),
    .drop_window        (drop_window[1]),
    .drop_bounds        (drop_bounds[1]),
    .busy               (address_busy[1]),
    .word_valid         (word_valid[1]),
    .word_keep          (word_keep[1]),
    .word_address       (word_address[1]),
    .word_slot          (word_slot[1]),
    .word_data          (word_data[1]),
    .word_ready         (word_ready[1])
  );

  msb_address_generator u_address_generator2 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid[2]),
    .head_kind          (head_kind[2]),
    .head_tag           (head_tag[2]),
    .head_index         (head_index[2]),
    .head_attr          (head_attr[2]),
    .head_data          (head_data[2]),
    .pop                (head_pop[2]),
    .release_tag        (release_tag),
    .slot_count         (slot_count),
    .tag_valid          (tag_valid),
    .tag_slot           (tag_slot),
    .slot_vertex_count  (slot_vertex_count),
    .slot_vertex_attrs  (slot_vertex_attrs),
    .slot_prim_count    (slot_prim_count),
    .slot_prim_attrs    (slot_prim_attrs),
    .slot_base_units    (slot_base_units),
    .slot_index_address (slot_index_address),
    .slot_prim_address  (slot_prim_address),
    .head_in_window     (head_in_window[2]),
    .head_tag_valid     (head_tag_valid[2]),
    .descriptor_grant   (descriptor_grant[2]),
    .address_take       (address_take[2]),
    .drop_window        (drop_window[2]),
    .drop_bounds        (drop_bounds[2]),
    .busy               (address_busy[2]),
    .word_valid         (word_valid[2]),
    .word_keep          (word_keep[2]),
    .word_address       (word_address[2]),
    .word_slot          (word_slot[2]),
    .word_data          (word_data[2]),
    .word_ready         (word_ready[2])
  );

  msb_address_generator u_address_generator3 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid[3]),
    .head_kind          (head_kind[3]),
    .head_tag           (head_tag[3]),
    .head_index         (head_index[3]),
    .head_attr          (head_attr[3]),
    .head_data          (head_data[3]),
    .pop                (head_pop[3]),
    .release_tag        (release_tag),
    .slot_count         (slot_count),
    .tag_valid          (tag_valid),
    .tag_slot           (tag_slot),
    .slot_vertex_count  (slot_vertex_count),
    .slot_vertex_attrs  (slot_vertex_attrs),
    .slot_prim_count    (slot_prim_count),
    .slot_prim_attrs    (slot_prim_attrs),
    .slot_base_units    (slot_base_units),
    .slot_index_address (slot_index_address),
    .slot_prim_address  (slot_prim_address),
    .head_in_window     (head_in_window[3]),
    .head_tag_valid     (head_tag_valid[3]),
    .descriptor_grant   (descriptor_grant[3]),
    .address_take       (address_take[3]),
    .drop_window        (drop_window[3]),
    .drop_bounds        (drop_bounds[3]),
    .busy               (address_busy[3]),
    .word_valid         (word_valid[3]),
    .word_keep          (word_keep[3]),
    .word_address       (word_address[3]),
    .word_slot          (word_slot[3]),
    .word_data          (word_data[3]),
    .word_ready         (word_ready[3])
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  msb_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_keep    (word_keep),
    .word_address (word_address),
    .word_slot    (word_slot),
    .word_data    (word_data),
    .word_ready   (word_ready),
    .bus_valid    (bus_valid),
    .bus_bank     (bus_bank),
    .bus_row      (bus_row),
    .bus_slot     (bus_slot),
    .bus_data     (bus_data),
    .bus_credit   (bus_credit),
    .send         (send),
    .busy         (crossbar_busy)
  );

  // --------------------------------------------------------------------------
  // Slot allocator
  // --------------------------------------------------------------------------
  msb_slot_allocator u_slot_allocator (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .slot_units         (slot_units),
    .slot_count         (slot_count),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_tag           (head_tag),
    .head_data          (head_data),
    .head_in_window     (head_in_window),
    .head_tag_valid     (head_tag_valid),
    .descriptor_grant   (descriptor_grant),
    .tag_valid          (tag_valid),
    .tag_slot           (tag_slot),
    .any_tag_valid      (any_tag_valid),
    .slot_vertex_count  (slot_vertex_count),
    .slot_vertex_attrs  (slot_vertex_attrs),
    .slot_prim_count    (slot_prim_count),
    .slot_prim_attrs    (slot_prim_attrs),
    .slot_base_units    (slot_base_units),
    .slot_index_address (slot_index_address),
    .slot_prim_address  (slot_prim_address),
    .retire_valid       (issue_valid & issue_last),
    .retire_tag         (issue_tag),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_total         (load_total),
    .table_read_request (table_read_request),
    .table_read_tag     (table_read_tag),
    .table_read_grant   (table_read_grant),
    .table_read_data    (table_read_data),
    .table_slot         (table_slot),
    .table_total        (table_total),
    .table_group        (table_group),
    .table_enable       (table_enable),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .header_read_valid  (header_read_valid),
    .header_read_tag    (header_read_tag),
    .header_enable      (header_enable),
    .header_write       (header_write),
    .header_address     (header_address),
    .header_write_data  (header_write_data),
    .drop_descriptor    (drop_descriptor),
    .oversize           (oversize),
    .busy               (allocator_busy)
  );

  // --------------------------------------------------------------------------
  // Descriptor memory and release-order table
  // --------------------------------------------------------------------------
  msb_sram_128x64 u_descriptor_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (header_enable),
    .we_in   (header_write),
    .addr_in (header_address),
    .wd_in   (header_write_data),
    .rd_out  (header_read_data)
  );

  msb_sram_128x64 u_release_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (table_enable),
    .we_in   (table_write),
    .addr_in (table_address),
    .wd_in   (table_write_data),
    .rd_out  (table_read_data)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  msb_scoreboard u_scoreboard (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .ack_valid  (ack_valid),
    .ack_slot   (ack_slot),
    .load_valid (load_valid),
    .load_slot  (load_slot),
    .load_total (load_total),
    .free_valid (free_valid),
    .free_slot  (free_slot),
    .send       (send),
    .complete   (complete),
    .busy       (scoreboard_busy)
  );

  // --------------------------------------------------------------------------
  // Release engine
  // --------------------------------------------------------------------------
  msb_release_engine u_release_engine (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .tag_valid          (tag_valid),
    .any_tag_valid      (any_tag_valid),
    .complete           (complete),
    .room_available     (room_available),
    .table_read_request (table_read_request),
    .table_read_tag     (table_read_tag),
    .table_read_grant   (table_read_grant),
    .table_slot         (table_slot),
    .table_total        (table_total),
    .table_group        (table_group),
    .release_tag        (release_tag),
    .issue              (issue),
    .active             (engine_active),
    .issue_valid        (issue_valid),
    .issue_read         (issue_read),
    .issue_bank         (issue_bank),
    .issue_row          (issue_row),
    .issue_tag          (issue_tag),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_keep         (issue_keep),
    .issue_lane_slice   (issue_lane_slice),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .busy               (engine_busy)
  );

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  msb_output_stage u_output_stage (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .engine_active     (engine_active),
    .issue             (issue),
    .room_available    (room_available),
    .issue_valid       (issue_valid),
    .issue_read        (issue_read),
    .issue_tag         (issue_tag),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_keep        (issue_keep),
    .issue_lane_slice  (issue_lane_slice),
    .header_read_valid (header_read_valid),
    .header_read_tag   (header_read_tag),
    .header_data       (header_read_data),
    .slice_data        (slice_data),
    .pa_valid          (pa_valid),
    .pa_ready          (pa_ready),
    .pa_data           (pa_data),
    .pa_keep           (pa_keep),
    .pa_first          (pa_first),
    .pa_last           (pa_last),
    .pa_tag            (pa_tag),
    .pa_header         (pa_header),
    .fifo_count        (fifo_count),
    .pa_valid_q        (pa_valid_q),
    .busy              (output_busy)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  msb_counters u_counters (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .write_event    (port_accepted),
    .meshlet_event  (pa_valid & pa_ready & pa_last),
    .drop_event     ({drop_descriptor, drop_bounds, drop_window}),
    .oversize_event (oversize),
    .write_count    (write_count),
    .meshlet_count  (meshlet_count),
    .drop_count     (drop_count),
    .oversize_count (oversize_count)
  );

  // --------------------------------------------------------------------------
  // Empty flag
  // --------------------------------------------------------------------------
  // Words inside the slices are covered by the in-flight count of the
  // scoreboard and by the credits of the crossbar.
  assign empty_next = ~any_tag_valid & ~(|head_valid) & ~(|address_busy) & ~crossbar_busy
                    & ~allocator_busy & ~scoreboard_busy & ~engine_busy & ~output_busy;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_next;
    end
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  msb_slice u_slice0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .wr0_valid     (bus_valid[0][0]),
    .wr0_bank      (bus_bank[0]),
    .wr0_row       (bus_row[0]),
    .wr0_slot      (bus_slot[0]),
    .wr0_data      (bus_data[0]),
    .wr0_credit    (bus_credit[0][0]),
    .wr1_valid     (bus_valid[0][1]),
    .wr1_bank      (bus_bank[1]),
    .wr1_row       (bus_row[1]),
    .wr1_slot      (bus_slot[1]),
    .wr1_data      (bus_data[1]),
    .wr1_credit    (bus_credit[0][1]),
    .wr2_valid     (bus_valid[0][2]),
    .wr2_bank      (bus_bank[2]),
    .wr2_row       (bus_row[2]),
    .wr2_slot      (bus_slot[2]),
    .wr2_data      (bus_data[2]),
    .wr2_credit    (bus_credit[0][2]),
    .wr3_valid     (bus_valid[0][3]),
    .wr3_bank      (bus_bank[3]),
    .wr3_row       (bus_row[3]),
    .wr3_slot      (bus_slot[3]),
    .wr3_data      (bus_data[3]),
    .wr3_credit    (bus_credit[0][3]),
    .rd_valid      (issue_read),
    .rd_bank       (issue_bank),
    .rd_row        (issue_row),
    .rd_data_valid (slice_data_valid[0]),
    .rd_data       (slice_data[0]),
    .ack_valid     (ack_valid[0]),
    .ack_slot      (ack_slot[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_CHAINS_TOP + 0 * SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
    .scan_out      (scan_out[SCAN_CHAINS_TOP + 0 * SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
  );

  msb_slice u_slice1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .wr0_valid     (bus_valid[1][0]),
    .wr0_bank      (bus_bank[0]),
    .wr0_row       (bus_row[0]),
    .wr0_slot      (bus_slot[0]),
    .wr0_data      (bus_data[0]),
    .wr0_credit    (bus_credit[1][0]),
    .wr1_valid     (bus_valid[1][1]),
    .wr1_bank      (bus_bank[1]),
    .wr1_row       (bus_row[1]),
    .wr1_slot      (bus_slot[1]),
    .wr1_data      (bus_data[1]),
    .wr1_credit    (bus_credit[1][1]),
    .wr2_valid     (bus_valid[1][2]),
    .wr2_bank      (bus_bank[2]),
    .wr2_row       (bus_row[2]),
    .wr2_slot      (bus_slot[2]),
    .wr2_data      (bus_data[2]),
    .wr2_credit    (bus_credit[1][2]),
    .wr3_valid     (bus_valid[1][3]),
    .wr3_bank      (bus_bank[3]),
    .wr3_row       (bus_row[3]),
    .wr3_slot      (bus_slot[3]),
    .wr3_data      (bus_data[3]),
    .wr3_credit    (bus_credit[1][3]),
    .rd_valid      (issue_read),
    .rd_bank       (issue_bank),
    .rd_row        (issue_row),
    .rd_data_valid (slice_data_valid[1]),
    .rd_data       (slice_data[1]),
    .ack_valid     (ack_valid[1]),
    .ack_slot      (ack_slot[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
    .scan_out      (scan_out[SCAN_CHAINS_TOP + 1 * SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
  );

  msb_slice u_slice2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .wr0_valid     (bus_valid[2][0]),
    .wr0_bank      (bus_bank[0]),
    .wr0_row       (bus_row[0]),
    .wr0_slot      (bus_slot[0]),
    .wr0_data      (bus_data[0]),
    .wr0_credit    (bus_credit[2][0]),
    .wr1_valid     (bus_valid[2][1]),
    .wr1_bank      (bus_bank[1]),
    .wr1_row       (bus_row[1]),
    .wr1_slot      (bus_slot[1]),
    .wr1_data      (bus_data[1]),
    .wr1_credit    (bus_credit[2][1]),
    .wr2_valid     (bus_valid[2][2]),
    .wr2_bank      (bus_bank[2]),
    .wr2_row       (bus_row[2]),
    .wr2_slot      (bus_slot[2]),
    .wr2_data      (bus_data[2]),
    .wr2_credit    (bus_credit[2][2]),
    .wr3_valid     (bus_valid[2][3]),
    .wr3_bank      (bus_bank[3]),
    .wr3_row       (bus_row[3]),
    .wr3_slot      (bus_slot[3]),
    .wr3_data      (bus_data[3]),
    .wr3_credit    (bus_credit[2][3]),
    .rd_valid      (issue_read),
    .rd_bank       (issue_bank),
    .rd_row        (issue_row),
    .rd_data_valid (slice_data_valid[2]),
    .rd_data       (slice_data[2]),
    .ack_valid     (ack_valid[2]),
    .ack_slot      (ack_slot[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
    .scan_out      (scan_out[SCAN_CHAINS_TOP + 2 * SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
  );

  msb_slice u_slice3 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .wr0_valid     (bus_valid[3][0]),
    .wr0_bank      (bus_bank[0]),
    .wr0_row       (bus_row[0]),
    .wr0_slot      (bus_slot[0]),
    .wr0_data      (bus_data[0]),
    .wr0_credit    (bus_credit[3][0]),
    .wr1_valid     (bus_valid[3][1]),
    .wr1_bank      (bus_bank[1]),
    .wr1_row       (bus_row[1]),
    .wr1_slot      (bus_slot[1]),
    .wr1_data      (bus_data[1]),
    .wr1_credit    (bus_credit[3][1]),
    .wr2_valid     (bus_valid[3][2]),
    .wr2_bank      (bus_bank[2]),
    .wr2_row       (bus_row[2]),
    .wr2_slot      (bus_slot[2]),
    .wr2_data      (bus_data[2]),
    .wr2_credit    (bus_credit[3][2]),
    .wr3_valid     (bus_valid[3][3]),
    .wr3_bank      (bus_bank[3]),
    .wr3_row       (bus_row[3]),
    .wr3_slot      (bus_slot[3]),
    .wr3_data      (bus_data[3]),
    .wr3_credit    (bus_credit[3][3]),
    .rd_valid      (issue_read),
    .rd_bank       (issue_bank),
    .rd_row        (issue_row),
    .rd_data_valid (slice_data_valid[3]),
    .rd_data       (slice_data[3]),
    .ack_valid     (ack_valid[3]),
    .ack_slot      (ack_slot[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
    .scan_out      (scan_out[SCAN_CHAINS_TOP + 3 * SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
  );

  // Top chains are stitched in the layout
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Release latency
  // A beat is uncontended when, in the cycle it sits in the return register
  // (issue + 4), the output FIFO is empty and the PA register is empty or
  // being accepted. Such a beat must be at pa_data exactly five cycles after
  // issue_valid. A reset inside the window discards the beat, so the check
  // needs a window free of reset.
  a_release_latency: assert property (@(posedge clk) disable iff (!clk_rst_n)
    !($past(issue_valid, 5) && $past(fifo_count == 3'd0 && (!pa_valid_q || pa_ready), 1)
      && $past(clk_rst_n, 1) && $past(clk_rst_n, 2) && $past(clk_rst_n, 3)
      && $past(clk_rst_n, 4) && $past(clk_rst_n, 5))
    || (pa_valid_q && pa_tag == $past(issue_tag, 5) && pa_first == $past(issue_first, 5)
        && pa_last == $past(issue_last, 5) && pa_keep == $past(issue_keep, 5)))
    else $error("uncontended beat not at the PA port 5 cycles after its issue");

  // Latency limit
  // With pa_ready high from the issue on and at most two beats waiting in the
  // output FIFO at the issue, a beat reaches pa_data no later than seven
  // cycles after issue_valid.
  a_release_limit: assert property (@(posedge clk) disable iff (!clk_rst_n)
    !($past(issue_valid, 7) && $past(fifo_count <= 3'd2, 7)
      && $past(pa_ready, 7) && $past(pa_ready, 6) && $past(pa_ready, 5) && $past(pa_ready, 4)
      && $past(pa_ready, 3) && $past(pa_ready, 2) && $past(pa_ready, 1)
      && $past(clk_rst_n, 1) && $past(clk_rst_n, 2) && $past(clk_rst_n, 3) && $past(clk_rst_n, 4)
      && $past(clk_rst_n, 5) && $past(clk_rst_n, 6) && $past(clk_rst_n, 7))
    || ($past(pa_valid_q, 2) && $past(pa_tag, 2) == $past(issue_tag, 7)
        && $past(pa_first, 2) == $past(issue_first, 7) && $past(pa_last, 2) == $past(issue_last, 7))
    || ($past(pa_valid_q, 1) && $past(pa_tag, 1) == $past(issue_tag, 7)
        && $past(pa_first, 1) == $past(issue_first, 7) && $past(pa_last, 1) == $past(issue_last, 7))
    || (pa_valid_q && pa_tag == $past(issue_tag, 7)
        && pa_first == $past(issue_first, 7) && pa_last == $past(issue_last, 7)))
    else $error("uncontended beat later than 7 cycles after its issue");

  // Slices answer a release read exactly three cycles after it
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_check_slice
    a_slice_read_latency: assert property (@(posedge clk) disable iff (!clk_rst_n)
      !($past(clk_rst_n, 1) && $past(clk_rst_n, 2) && $past(clk_rst_n, 3) && $past(clk_rst_n, 4))
      || slice_data_valid[slice] == $past(issue_read, 3))
      else $error("slice read data not three cycles after the request");
  end

  // A word takes its slot from the tag map only while its tag is valid
  for (genvar port = 0; port < 4; port++) begin : gen_check_port
    a_tag_valid_at_address: assert property (@(posedge clk) disable iff (!clk_rst_n)
      !(address_take[port] && !tag_valid[head_tag[port]]))
      else $error("attribute word addressed through an invalid tag");
  end

  // No handshake completes while a reset pin is low
  a_write_under_reset: assert property (@(posedge clk)
    !(!rst_n && ((wr0_valid && wr0_ready) || (wr1_valid && wr1_ready)
                 || (wr2_valid && wr2_ready) || (wr3_valid && wr3_ready))))
    else $error("write transfer completed with rst_n low");

  a_beat_under_reset: assert property (@(posedge clk)
    !(!rst_n && pa_valid && pa_ready))
    else $error("PA transfer completed with rst_n low");

  a_apb_under_reset: assert property (@(posedge pclk)
    !(!presetn && apb_psel && apb_penable && apb_pready))
    else $error("APB access completed with presetn low");

endmodule
