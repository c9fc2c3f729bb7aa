// ----------------------------------------------------------------------------
// msb_bank.sv : one bank with its write queue and acknowledge
// ----------------------------------------------------------------------------
module msb_bank
  import msb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  input  logic                 request,
  input  logic                 push,
  input  logic [ROW_BITS-1:0]  push_row,
  input  logic [SLOT_BITS-1:0] push_slot,
  input  logic [WORD_BITS-1:0] push_data,
  output logic                 room,

  input  logic                 read_next,
  input  logic                 read_enable,
  input  logic [ROW_BITS-1:0]  read_row,
  output logic [WORD_BITS-1:0] read_data,

  output logic                 ack_valid,
  output logic [SLOT_BITS-1:0] ack_slot
);

  logic                 gated_clk;
  logic                 gate_enable;

  logic                 pop;
  logic                 nonempty;
  logic [ROW_BITS-1:0]  head_row;
  logic [SLOT_BITS-1:0] head_slot;
  logic [WORD_BITS-1:0] head_data;

  logic                 sram_enable;
  logic [ROW_BITS-1:0]  sram_address;

  logic                 ack_valid_q;
  logic [SLOT_BITS-1:0] ack_slot_q;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = request | nonempty | ack_valid_q | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------
  // The read owns the SRAM in its cycle, and the queue head waits
  assign pop = nonempty & ~read_enable;

  msb_bank_queue u_queue (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .push      (push),
    .push_row  (push_row),
    .push_slot (push_slot),
    .push_data (push_data),
    .pop       (pop),
    .read_next (read_next),
    .nonempty  (nonempty),
    .room      (room),
    .head_row  (head_row),
    .head_slot (head_slot),
    .head_data (head_data)
  );

  // --------------------------------------------------------------------------
  // SRAM pair
  // --------------------------------------------------------------------------
  assign sram_enable  = read_enable | pop;
  assign sram_address = read_enable ? read_row : head_row;

  msb_sram_256x64 u_sram_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (sram_enable),
    .we_in   (pop),
    .addr_in (sram_address),
    .wd_in   (head_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  msb_sram_256x64 u_sram_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (sram_enable),
    .we_in   (pop),
    .addr_in (sram_address),
    .wd_in   (head_data[127:64]),
    .rd_out  (read_data[127:64])
  );

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      ack_slot_q <= head_slot;
    end
  end

  assign ack_valid = ack_valid_q;
  assign ack_slot  = ack_slot_q;

endmodule
