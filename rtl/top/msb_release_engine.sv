// ----------------------------------------------------------------------------
// msb_release_engine.sv : in-order meshlet release and beat issue
// ----------------------------------------------------------------------------
module msb_release_engine
  import msb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [TAGS-1:0]                 tag_valid,
  input  logic                            any_tag_valid,
  input  logic [MAX_SLOTS-1:0]            complete,
  input  logic                            room_available,

  output logic                            table_read_request,
  output logic [TAG_BITS-1:0]             table_read_tag,
  input  logic                            table_read_grant,
  input  logic [SLOT_BITS-1:0]            table_slot,
  input  logic [12:0]                     table_total,
  input  logic [ADDR_BITS-3:0]            table_group,

  output logic [TAG_BITS-1:0]             release_tag,
  output logic                            issue,
  output logic                            active,

  output logic                            issue_valid,
  output logic                            issue_read,
  output logic [BANK_BITS-1:0]            issue_bank,
  output logic [ROW_BITS-1:0]             issue_row,
  output logic [TAG_BITS-1:0]             issue_tag,
  output logic                            issue_first,
  output logic                            issue_last,
  output logic [3:0]                      issue_keep,
  output logic [3:0][1:0]                 issue_lane_slice,

  output logic                            free_valid,
  output logic [SLOT_BITS-1:0]            free_slot,
  output logic                            busy
);

  logic                      gated_clk;
  logic                      gate_enable;

  // Current and next meshlet
  logic                      current_loaded;
  logic [SLOT_BITS-1:0]      current_slot;
  logic [ADDR_BITS-3:0]      current_group;
  logic [12:0]               current_remaining;
  logic                      current_first;

  logic                      next_loaded;
  logic [SLOT_BITS-1:0]      next_slot;
  logic [ADDR_BITS-3:0]      next_group;
  logic [12:0]               next_total;

  logic                      read_pending;
  logic [TAG_BITS-1:0]       read_tag;
  logic [TAG_BITS-1:0]       release_tag_next;
  logic                      want_current;
  logic                      want_next;
  logic                      return_current;
  logic                      return_next;

  logic                      beat_last;
  logic                      advance;
  logic [3:0]                beat_keep;

  logic [SLOT_BITS-1:0]      issue_slot;
  logic [2:0]                free_delay;
  logic [2:0][SLOT_BITS-1:0] free_delay_slot;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = any_tag_valid | current_loaded | read_pending | issue_valid | (|free_delay) | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Table prefetch
  // --------------------------------------------------------------------------
  // One read is in flight at a time. Its data goes to the current meshlet
  // when the read's tag is the release tag after this edge, else to the next.
  // The following tag is kept in its own register to keep the adder off the
  // lookup path.
  assign want_current = ~current_loaded & tag_valid[release_tag];
  assign want_next    = current_loaded & ~next_loaded & tag_valid[release_tag_next];

  assign table_read_request = ~read_pending & (want_current | want_next);
  assign table_read_tag     = want_current ? release_tag : release_tag_next;

  assign return_current = read_pending & (read_tag == (advance ? release_tag_next : release_tag));
  assign return_next    = read_pending & ~advance & (read_tag == release_tag_next);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= table_read_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (table_read_grant) begin
      read_tag <= table_read_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Beat issue
  // --------------------------------------------------------------------------
  assign beat_last = current_remaining <= 13'd4;
  assign issue     = current_loaded & complete[current_slot] & room_available;
  assign advance   = issue & beat_last;

  always_comb begin
    case (current_remaining)
      13'd0:   beat_keep = 4'b0000;
      13'd1:   beat_keep = 4'b0001;
      13'd2:   beat_keep = 4'b0011;
      13'd3:   beat_keep = 4'b0111;
      default: beat_keep = 4'b1111;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      release_tag      <= 7'd0;
      release_tag_next <= 7'd1;
      current_loaded   <= 1'b0;
      next_loaded      <= 1'b0;
    end else begin
      if (advance) begin
        release_tag      <= release_tag_next;
        release_tag_next <= release_tag_next + 7'd1;
        current_loaded   <= return_current | next_loaded;
        next_loaded      <= 1'b0;
      end else begin
        current_loaded   <= current_loaded | return_current;
        next_loaded      <= next_loaded | return_next;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_current) begin
      current_slot      <= table_slot;
      current_group     <= table_group;
      current_remaining <= table_total;
      current_first     <= 1'b1;
    end else if (advance) begin
      current_slot      <= next_slot;
      current_group     <= next_group;
      current_remaining <= next_total;
      current_first     <= 1'b1;
    end else if (issue) begin
      current_group     <= current_group + 10'd1;
      current_remaining <= current_remaining - 13'd4;
      current_first     <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_next) begin
      next_slot  <= table_slot;
      next_group <= table_group;
      next_total <= table_total;
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read  <= 1'b0;
      issue_last  <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_read  <= issue & (current_remaining != 13'd0);
      issue_last  <= issue & beat_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      issue_bank  <= hash_bank(current_group);
      issue_row   <= hash_row(current_group);
      issue_tag   <= release_tag;
      issue_first <= current_first;
      issue_keep  <= beat_keep;
      issue_slot  <= current_slot;
      for (int lane = 0; lane < 4; lane++) begin
        issue_lane_slice[lane] <= hash_slice({current_group, 2'(lane)});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot return
  // --------------------------------------------------------------------------
  // The slot goes back to the free list three cycles after the issue
  // register held its last beat, once that beat's reads have passed the SRAM.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      free_delay <= '0;
    end else begin
      free_delay <= {free_delay[1:0], issue_valid & issue_last};
    end
  end

  always_ff @(posedge gated_clk) begin
    free_delay_slot <= {free_delay_slot[1:0], issue_slot};
  end

  assign free_valid = free_delay[2];
  assign free_slot  = free_delay_slot[2];

  assign active = current_loaded;
  assign busy   = current_loaded | next_loaded | read_pending | issue_valid | (|free_delay);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_read_lost: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_pending && !return_current && !return_next))
    else $error("table read returned for a tag that is not due");

endmodule
