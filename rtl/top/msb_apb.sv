// ----------------------------------------------------------------------------
// msb_apb.sv : APB configuration slave and its clock crossings
// ----------------------------------------------------------------------------
module msb_apb
  import msb_pkg::*;
(
  input  logic                 pclk,
  input  logic                 pclk_rst_n,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [7:0]           apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_launch_enable,

  input  logic                 clk,
  input  logic                 clk_rst_n,
  input  logic                 scan_en,
  input  logic                 empty,
  input  logic [TAG_BITS-1:0]  next_tag,
  input  logic [31:0]          write_count,
  input  logic [31:0]          meshlet_count,
  input  logic [31:0]          drop_count,
  input  logic [31:0]          oversize_count,
  output logic                 enable_clk,
  output logic [6:0]           slot_units,
  output logic [4:0]           slot_count
);

  // Register addresses and the clk-domain read selects
  localparam logic [7:0] ADDRESS_CTRL           = 8'h00;
  localparam logic [7:0] ADDRESS_SLOT_SIZE      = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h08;
  localparam logic [7:0] ADDRESS_WRITE_COUNT    = 8'h0C;
  localparam logic [7:0] ADDRESS_MESHLET_COUNT  = 8'h10;
  localparam logic [7:0] ADDRESS_DROP_COUNT     = 8'h14;
  localparam logic [7:0] ADDRESS_OVERSIZE_COUNT = 8'h18;

  localparam logic [2:0] SELECT_STATUS          = 3'd0;
  localparam logic [2:0] SELECT_WRITE_COUNT     = 3'd1;
  localparam logic [2:0] SELECT_MESHLET_COUNT   = 3'd2;
  localparam logic [2:0] SELECT_DROP_COUNT      = 3'd3;
  localparam logic [2:0] SELECT_OVERSIZE_COUNT  = 3'd4;

  // pclk domain
  logic        pclk_gated;
  logic        pclk_gate_enable;

  logic        ctrl_enable_q;
  logic [6:0]  slot_size_q;
  logic        request_toggle_q;
  logic [2:0]  read_select_q;
  logic        issued_q;
  logic        done_q;
  logic [31:0] read_data_q;
  logic        read_error_q;

  logic        ack_pclk;
  logic        empty_pclk;
  logic        clk_running_pclk;
  logic        both_reset_pclk;

  logic        size_request_pclk;
  logic        size_ack_q;
  logic        size_serve;
  logic [6:0]  size_units_hold_q;
  logic [4:0]  size_slots_hold_q;

  logic        is_ctrl;
  logic        is_slot_size;
  logic        is_clk_register;
  logic [2:0]  clk_register_select;
  logic        access;
  logic        slow_read;
  logic        outstanding;
  logic        issue;
  logic        capture;
  logic        slot_size_refused;
  logic        ready;
  logic        error;
  logic [31:0] read_value;

  // clk domain
  logic        clk_gated;
  logic        clk_gate_enable;

  logic        request_clk;
  logic        ack_toggle_q;
  logic [31:0] holding_data_q;
  logic        holding_valid_q;
  logic [3:0]  after_reset_q;
  logic        serve;
  logic [31:0] snapshot;
  logic        load_slot;
  logic        empty_q;
  logic [6:0]  slot_units_q;
  logic [4:0]  slot_count_q;

  logic        pclk_running_clk;
  logic        both_reset_clk;
  logic        size_request_q;
  logic        size_ack_clk;
  logic        size_ack_seen_q;
  logic        size_arrived;
  logic        size_outstanding;

  // ==========================================================================
  // pclk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // Every pclk register changes only while the slave is selected, except
  // for the slot size offered to clk
  assign pclk_gate_enable = apb_psel | ~pclk_rst_n | size_serve;

  msb_clock_gate u_pclk_gate (
    .clk         (pclk),
    .enable      (pclk_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (pclk_gated)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  always_comb begin
    is_ctrl             = apb_paddr == ADDRESS_CTRL;
    is_slot_size        = apb_paddr == ADDRESS_SLOT_SIZE;
    is_clk_register     = 1'b1;
    clk_register_select = SELECT_STATUS;
    case (apb_paddr)
      ADDRESS_STATUS:         clk_register_select = SELECT_STATUS;
      ADDRESS_WRITE_COUNT:    clk_register_select = SELECT_WRITE_COUNT;
      ADDRESS_MESHLET_COUNT:  clk_register_select = SELECT_MESHLET_COUNT;
      ADDRESS_DROP_COUNT:     clk_register_select = SELECT_DROP_COUNT;
      ADDRESS_OVERSIZE_COUNT: clk_register_select = SELECT_OVERSIZE_COUNT;
      default:                is_clk_register = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake to the clk domain
  // --------------------------------------------------------------------------
  // A request is a toggle, echoed by the clk domain once the holding
  // register is loaded. A request left over from an access that ended on a
  // reset is still outstanding, and the next one waits for its echo. The
  // toggle and the select are cleared only while both domains are in reset,
  // so that a reset of one side never makes the other side serve or capture
  // a request that was not issued.
  assign access          = apb_psel & apb_penable;
  assign slow_read       = apb_psel & ~apb_pwrite & is_clk_register;
  assign outstanding     = request_toggle_q ^ ack_pclk;
  assign issue           = slow_read & ~issued_q & ~outstanding & clk_running_pclk;
  assign capture         = access & issued_q & ~done_q & ~outstanding;
  assign both_reset_pclk = ~pclk_rst_n & ~clk_running_pclk;

  always_ff @(posedge pclk_gated) begin
    if (!pclk_rst_n) begin
      if (both_reset_pclk) begin
        request_toggle_q <= 1'b0;
        read_select_q    <= SELECT_STATUS;
      end
      issued_q <= 1'b0;
      done_q   <= 1'b0;
    end else if (access && apb_pready) begin
      issued_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      if (issue) begin
        request_toggle_q <= ~request_toggle_q;
        read_select_q    <= clk_register_select;
        issued_q         <= 1'b1;
      end
      if (capture) begin
        done_q <= 1'b1;
      end
    end
  end

  // The holding register is stable here, because its echo has passed the
  // synchronizer. An invalid holding register means a clk reset hit it.
  always_ff @(posedge pclk_gated) begin
    if (capture) begin
      read_data_q  <= holding_data_q;
      read_error_q <= ~holding_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  assign slot_size_refused = (apb_pwdata < 32'(SLOT_UNITS_MIN)) | (apb_pwdata > 32'(SLOT_UNITS_MAX))
                             | ctrl_enable_q | ~empty_pclk;

  always_ff @(posedge pclk_gated) begin
    if (!pclk_rst_n) begin
      ctrl_enable_q <= 1'b0;
      slot_size_q   <= SLOT_UNITS_RESET;
    end else if (access && apb_pwrite) begin
      if (is_ctrl) begin
        ctrl_enable_q <= apb_pwdata[0];
      end
      if (is_slot_size && !slot_size_refused) begin
        slot_size_q <= apb_pwdata[6:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot size offered to clk
  // --------------------------------------------------------------------------
  // The clk domain asks for the slot size with a toggle and takes this copy
  // once the echo has passed its synchronizer. The copy changes only for a
  // request, so it is stable whenever clk samples it.
  assign size_serve = size_request_pclk ^ size_ack_q;

  always_ff @(posedge pclk_gated) begin
    size_ack_q <= size_request_pclk;
  end

  always_ff @(posedge pclk_gated) begin
    if (size_serve) begin
      size_units_hold_q <= slot_size_q;
      size_slots_hold_q <= slots_of(slot_size_q);
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  // A clk-domain read completes when its data is captured, or at once with
  // an error while the clk domain is seen in reset. Every other access
  // completes with no wait state.
  always_comb begin
    ready      = 1'b1;
    error      = 1'b0;
    read_value = '0;

    if (apb_pwrite) begin
      error = ~(is_ctrl | is_slot_size) | (is_slot_size & slot_size_refused);
    end else if (is_ctrl) begin
      read_value = {31'b0, ctrl_enable_q};
    end else if (is_slot_size) begin
      read_value = {25'b0, slot_size_q};
    end else if (is_clk_register) begin
      if (done_q) begin
        error      = read_error_q;
        read_value = read_data_q;
      end else if (!clk_running_pclk) begin
        error = 1'b1;
      end else begin
        ready = 1'b0;
      end
    end else begin
      error = 1'b1;
    end
  end

  assign apb_pready        = ready & pclk_rst_n;
  assign apb_pslverr       = error;
  assign apb_prdata        = error ? '0 : read_value;
  assign apb_launch_enable = ctrl_enable_q & pclk_rst_n;

  // --------------------------------------------------------------------------
  // Synchronizers into pclk
  // --------------------------------------------------------------------------
  // These keep sampling through a pclk reset, so the first access after it
  // sees the clk domain as it is.
  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_toggle_q),
    .q     (ack_pclk)
  );

  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_empty (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (empty_q),
    .q     (empty_pclk)
  );

  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_clk_running (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (clk_rst_n),
    .q     (clk_running_pclk)
  );

  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_size_request (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (size_request_q),
    .q     (size_request_pclk)
  );

  // ==========================================================================
  // clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronizers into clk
  // --------------------------------------------------------------------------
  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_enable (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (ctrl_enable_q),
    .q     (enable_clk)
  );

  // The request and both acknowledges keep sampling through a clk reset,
  // so that a reset alone never changes a handshake
  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle_q),
    .q     (request_clk)
  );

  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_size_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (size_ack_q),
    .q     (size_ack_clk)
  );

  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_pclk_running (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pclk_rst_n),
    .q     (pclk_running_clk)
  );

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign serve            = request_clk ^ ack_toggle_q;
  assign load_slot        = (~enable_clk & empty) | ~clk_rst_n;
  assign size_arrived     = size_ack_clk ^ size_ack_seen_q;
  assign size_outstanding = size_request_q ^ size_ack_clk;
  assign both_reset_clk   = ~clk_rst_n & ~pclk_running_clk;

  assign clk_gate_enable = serve | size_arrived | (load_slot & ~size_outstanding) | (empty ^ empty_q)
                         | (|after_reset_q) | ~clk_rst_n;

  msb_clock_gate u_clk_gate (
    .clk         (clk),
    .enable      (clk_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------
  // The read select is held by pclk while its request is outstanding
  always_comb begin
    case (read_select_q)
      SELECT_WRITE_COUNT:    snapshot = write_count;
      SELECT_MESHLET_COUNT:  snapshot = meshlet_count;
      SELECT_DROP_COUNT:     snapshot = drop_count;
      SELECT_OVERSIZE_COUNT: snapshot = oversize_count;
      default:               snapshot = {1'b0, next_tag, 6'b0, enable_clk, empty, 3'b0, slot_count_q,
                                         1'b0, slot_units_q};
    endcase
  end

  // The holding register and its flag change only to serve a request. A
  // request served in reset or in the four cycles after it is answered
  // invalid, so that a read that meets a clk reset ends in pslverr.
  always_ff @(posedge clk_gated) begin
    if (!clk_rst_n) begin
      after_reset_q <= '1;
    end else begin
      after_reset_q <= {after_reset_q[2:0], 1'b0};
    end
  end

  always_ff @(posedge clk_gated) begin
    ack_toggle_q <= request_clk;
  end

  always_ff @(posedge clk_gated) begin
    if (serve) begin
      holding_data_q  <= snapshot;
      holding_valid_q <= clk_rst_n & ~after_reset_q[3];
    end
  end

  // --------------------------------------------------------------------------
  // Slot size in use
  // --------------------------------------------------------------------------
  // While disabled and empty, or in reset, clk keeps asking pclk for the
  // slot size and loads the size and the slot count together from each
  // answer. The request toggle is cleared only while both domains are in
  // reset, for the reason given at the read request.
  always_ff @(posedge clk_gated) begin
    if (both_reset_clk) begin
      size_request_q <= 1'b0;
    end else if (load_slot && !size_outstanding) begin
      size_request_q <= ~size_request_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    size_ack_seen_q <= size_ack_clk;
  end

  // A power-on reset starts from the reset value of SLOT_SIZE, because a
  // descriptor can arrive before the first answer
  always_ff @(posedge clk_gated) begin
    if (both_reset_clk) begin
      slot_units_q <= SLOT_UNITS_RESET;
      slot_count_q <= slots_of(SLOT_UNITS_RESET);
    end else if (size_arrived && load_slot) begin
      slot_units_q <= size_units_hold_q;
      slot_count_q <= size_slots_hold_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!clk_rst_n) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= empty;
    end
  end

  // floor(64 / units) over the legal range 4 to 64
  function automatic logic [4:0] slots_of(input logic [6:0] units);
    if (units <= 7'd4) begin
      slots_of = 5'd16;
    end else if (units == 7'd5) begin
      slots_of = 5'd12;
    end else if (units == 7'd6) begin
      slots_of = 5'd10;
    end else if (units == 7'd7) begin
      slots_of = 5'd9;
    end else if (units == 7'd8) begin
      slots_of = 5'd8;
    end else if (units == 7'd9) begin
      slots_of = 5'd7;
    end else if (units == 7'd10) begin
      slots_of = 5'd6;
    end else if (units <= 7'd12) begin
      slots_of = 5'd5;
    end else if (units <= 7'd16) begin
      slots_of = 5'd4;
    end else if (units <= 7'd21) begin
      slots_of = 5'd3;
    end else if (units <= 7'd32) begin
      slots_of = 5'd2;
    end else begin
      slots_of = 5'd1;
    end
  endfunction

  assign slot_units = slot_units_q;
  assign slot_count = slot_count_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge pclk) disable iff (!pclk_rst_n) !done_q || issued_q);

  assert property (@(posedge pclk) disable iff (!pclk_rst_n) !(issue && outstanding));

  // The holding register and its flag must not move between the pclk edge
  // that first sees the acknowledge and the capture
  a_holding_stable: assert property (@(posedge pclk) disable iff (!pclk_rst_n)
    !(capture && (holding_data_q != $past(holding_data_q) || holding_valid_q != $past(holding_valid_q)
                  || $past(holding_data_q) != $past(holding_data_q, 2)
                  || $past(holding_valid_q) != $past(holding_valid_q, 2))))
    else $error("holding register changed between the acknowledge and the capture");

  // A request served in a clk reset or in the four cycles after it is
  // answered invalid
  a_served_after_reset: assert property (@(posedge clk)
    !($past(serve) === 1'b1 && holding_valid_q === 1'b1
      && (!$past(clk_rst_n) || !$past(clk_rst_n, 2) || !$past(clk_rst_n, 3)
          || !$past(clk_rst_n, 4) || !$past(clk_rst_n, 5))))
    else $error("read served within four cycles of a clk reset answered valid");

  // The slot size in use is loaded only from a pclk value that has held for
  // the two edges of a synchronizer
  a_slot_size_settled: assert property (@(posedge clk) disable iff (!clk_rst_n)
    !(size_arrived && load_slot
      && (size_units_hold_q != $past(size_units_hold_q) || size_slots_hold_q != $past(size_slots_hold_q)
          || $past(size_units_hold_q) != $past(size_units_hold_q, 2)
          || $past(size_slots_hold_q) != $past(size_slots_hold_q, 2))))
    else $error("slot size loaded from a value that had not settled");

endmodule
