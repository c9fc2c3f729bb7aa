// ----------------------------------------------------------------------------
// msb_scoreboard.sv : per-slot write counters and completion flags
// ----------------------------------------------------------------------------
module msb_scoreboard
  import msb_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [SLICES-1:0][BANKS-1:0]                ack_valid,
  input  logic [SLICES-1:0][BANKS-1:0][SLOT_BITS-1:0] ack_slot,

  input  logic                                        load_valid,
  input  logic [SLOT_BITS-1:0]                        load_slot,
  input  logic [12:0]                                 load_total,
  input  logic                                        free_valid,
  input  logic [SLOT_BITS-1:0]                        free_slot,

  input  logic [3:0]                                  send,

  output logic [MAX_SLOTS-1:0]                        complete,
  output logic                                        busy
);

  localparam int ACKS = SLICES * BANKS;

  logic                                   gated_clk;
  logic                                   gate_enable;

  logic [ACKS-1:0]                        ack_valid_q;
  logic [ACKS-1:0][SLOT_BITS-1:0]         ack_slot_q;

  logic [MAX_SLOTS-1:0][4:0]              ack_count;
  logic [MAX_SLOTS-1:0][4:0]              ack_count_q;
  logic                                   ack_count_valid;

  logic [MAX_SLOTS-1:0][12:0]             remaining;
  logic [MAX_SLOTS-1:0][12:0]             remaining_next;
  logic [MAX_SLOTS-1:0]                   live;
  logic [MAX_SLOTS-1:0]                   live_next;

  logic [8:0]                             in_flight;
  logic [2:0]                             send_count;
  logic [4:0]                             ack_total;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = (|ack_valid) | (|ack_valid_q) | ack_count_valid | load_valid | free_valid
                     | (|send) | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Acknowledge register
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ack_valid_q <= '0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int source = 0; source < ACKS; source++) begin
      if (ack_valid[source / BANKS][source % BANKS]) begin
        ack_slot_q[source] <= ack_slot[source / BANKS][source % BANKS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Count per slot
  // --------------------------------------------------------------------------
  always_comb begin
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      ack_count[slot] = '0;
      for (int source = 0; source < ACKS; source++) begin
        ack_count[slot] = ack_count[slot] + 5'(ack_valid_q[source] && ack_slot_q[source] == SLOT_BITS'(slot));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ack_count_valid <= 1'b0;
    end else begin
      ack_count_valid <= |ack_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|ack_valid_q) begin
      ack_count_q <= ack_count;
    end
  end

  // --------------------------------------------------------------------------
  // Write counters
  // --------------------------------------------------------------------------
  // Each counter starts at the word total and counts down, so completion is
  // a compare with zero. A slot's acknowledges all arrive between its load
  // and its release, so a load never meets a count of the same slot.
  always_comb begin
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      live_next[slot]      = live[slot];
      remaining_next[slot] = remaining[slot];
      if (ack_count_valid) begin
        remaining_next[slot] = remaining[slot] - 13'(ack_count_q[slot]);
      end
      if (free_valid && free_slot == SLOT_BITS'(slot)) begin
        live_next[slot] = 1'b0;
      end
      if (load_valid && load_slot == SLOT_BITS'(slot)) begin
        live_next[slot]      = 1'b1;
        remaining_next[slot] = load_total;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      live     <= '0;
      complete <= '0;
    end else begin
      live <= live_next;
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        complete[slot] <= live_next[slot] && remaining_next[slot] == 13'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    remaining <= remaining_next;
  end

  // --------------------------------------------------------------------------
  // Words in the slices
  // --------------------------------------------------------------------------
  always_comb begin
    send_count = '0;
    for (int port = 0; port < 4; port++) begin
      send_count = send_count + 3'(send[port]);
    end
    ack_total = '0;
    for (int source = 0; source < ACKS; source++) begin
      ack_total = ack_total + 5'(ack_valid_q[source]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 9'(send_count) - 9'(ack_total);
    end
  end

  assign busy = (in_flight != '0) | (|ack_valid_q) | ack_count_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  for (genvar source = 0; source < ACKS; source++) begin : gen_check_ack
    a_ack_live: assert property (@(posedge clk) disable iff (!rst_n)
      !(ack_valid_q[source] && !live[ack_slot_q[source]]))
      else $error("acknowledge for a slot with no workgroup");
  end

  for (genvar slot = 0; slot < MAX_SLOTS; slot++) begin : gen_check_count
    a_count_underflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(ack_count_valid && live[slot] && 13'(ack_count_q[slot]) > remaining[slot]))
      else $error("more acknowledges than words");
  end

endmodule
