// ----------------------------------------------------------------------------
// msb_slice_input.sv : write bus holding buffer and credit return
// ----------------------------------------------------------------------------
module msb_slice_input
  import msb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  input  logic                 wr_valid,
  input  logic [BANK_BITS-1:0] wr_bank,
  input  logic [ROW_BITS-1:0]  wr_row,
  input  logic [SLOT_BITS-1:0] wr_slot,
  input  logic [WORD_BITS-1:0] wr_data,
  output logic                 wr_credit,

  output logic [BANKS-1:0]     head_request,
  output logic [ROW_BITS-1:0]  head_row,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [WORD_BITS-1:0] head_data,
  input  logic                 pop
);

  logic                 gated_clk;
  logic                 gate_enable;

  logic                 head_valid;
  logic                 tail_valid;
  logic                 load_head_from_bus;
  logic                 load_head_from_tail;
  logic                 load_tail;
  logic                 credit_q;

  logic [BANKS-1:0]     head_request_q;
  logic [ROW_BITS-1:0]  head_row_q;
  logic [SLOT_BITS-1:0] head_slot_q;
  logic [WORD_BITS-1:0] head_data_q;

  logic [BANK_BITS-1:0] tail_bank;
  logic [ROW_BITS-1:0]  tail_row;
  logic [SLOT_BITS-1:0] tail_slot;
  logic [WORD_BITS-1:0] tail_data;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = wr_valid | head_valid | credit_q | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Entry moves
  // --------------------------------------------------------------------------
  // The head is a fixed register, which lets the arbiter and its data muxes
  // start straight from flops. The tail moves up when the head is popped.
  assign head_valid = |head_request_q;

  assign load_head_from_bus  = wr_valid & (~head_valid | (pop & ~tail_valid));
  assign load_head_from_tail = pop & tail_valid;
  assign load_tail           = wr_valid & head_valid & (tail_valid | ~pop);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head_request_q <= '0;
      tail_valid     <= 1'b0;
      credit_q       <= 1'b0;
    end else begin
      if (load_head_from_bus) begin
        head_request_q <= BANKS'(1) << wr_bank;
      end else if (load_head_from_tail) begin
        head_request_q <= BANKS'(1) << tail_bank;
      end else if (pop) begin
        head_request_q <= '0;
      end

      tail_valid <= (tail_valid & ~pop) | load_tail;
      credit_q   <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Entry data
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (load_head_from_bus) begin
      head_row_q  <= wr_row;
      head_slot_q <= wr_slot;
      head_data_q <= wr_data;
    end else if (load_head_from_tail) begin
      head_row_q  <= tail_row;
      head_slot_q <= tail_slot;
      head_data_q <= tail_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_tail) begin
      tail_bank <= wr_bank;
      tail_row  <= wr_row;
      tail_slot <= wr_slot;
      tail_data <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign head_request = head_request_q;
  assign head_row     = head_row_q;
  assign head_slot    = head_slot_q;
  assign head_data    = head_data_q;
  assign wr_credit    = credit_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The checks also wait for the slice's reset pin, because the registered
  // reset holds an arbitrary value until the first edge of a power-up.
  // A full buffer never receives a word, because the sender holds one credit per entry
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(wr_valid && tail_valid));

  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(pop && !head_valid));

  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(tail_valid && !head_valid));

endmodule
