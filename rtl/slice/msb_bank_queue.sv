// ----------------------------------------------------------------------------
// msb_bank_queue.sv : write queue ahead of one bank
// ----------------------------------------------------------------------------
module msb_bank_queue
  import msb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  input  logic                 push,
  input  logic [ROW_BITS-1:0]  push_row,
  input  logic [SLOT_BITS-1:0] push_slot,
  input  logic [WORD_BITS-1:0] push_data,

  input  logic                 pop,
  input  logic                 read_next,
  output logic                 nonempty,
  output logic                 room,
  output logic [ROW_BITS-1:0]  head_row,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [WORD_BITS-1:0] head_data
);

  localparam int DEPTH      = WRITE_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  full_next;
  logic                  nonempty_q;
  logic                  room_q;

  logic [ROW_BITS-1:0]   entry_row  [DEPTH];
  logic [SLOT_BITS-1:0]  entry_slot [DEPTH];
  logic [WORD_BITS-1:0]  entry_data [DEPTH];

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  // One-hot pointers keep the entry write enables one gate behind the grant.
  // Room is registered because it feeds the grant. A full queue has room
  // only when it drains, which it does unless the bank is read next cycle.
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end

    full_next = count_next == COUNT_BITS'(DEPTH);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      nonempty_q   <= 1'b0;
      room_q       <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end

      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end

      count      <= count_next;
      nonempty_q <= count_next != '0;
      room_q     <= ~full_next | ~read_next;
    end
  end

  assign nonempty = nonempty_q;
  assign room     = room_q;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (push && write_select[entry]) begin
        entry_row[entry]  <= push_row;
        entry_slot[entry] <= push_slot;
        entry_data[entry] <= push_data;
      end
    end
  end

  // Head by AND-OR on the read pointer
  always_comb begin
    head_row  = '0;
    head_slot = '0;
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_row  = head_row  | ({ROW_BITS{read_select[entry]}}  & entry_row[entry]);
      head_slot = head_slot | ({SLOT_BITS{read_select[entry]}} & entry_slot[entry]);
      head_data = head_data | ({WORD_BITS{read_select[entry]}} & entry_data[entry]);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(push && !room_q));

  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) room_q == (count != COUNT_BITS'(DEPTH) || pop));

  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) !(pop && !nonempty));

endmodule
