// ----------------------------------------------------------------------------
// msb_ingress_port.sv : write port register and skid FIFO
// ----------------------------------------------------------------------------
module msb_ingress_port
  import msb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [1:0]            wr_kind,
  input  logic [TAG_BITS-1:0]   wr_tag,
  input  logic [INDEX_BITS-1:0] wr_index,
  input  logic [ATTR_BITS-1:0]  wr_attr,
  input  logic [WORD_BITS-1:0]  wr_data,

  output logic                  accepted,

  output logic                  head_valid,
  output logic [1:0]            head_kind,
  output logic [TAG_BITS-1:0]   head_tag,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [ATTR_BITS-1:0]  head_attr,
  output logic [WORD_BITS-1:0]  head_data,
  input  logic                  pop
);

  localparam int ENTRIES     = 2;
  localparam int ENTRY_BITS  = 2 + TAG_BITS + INDEX_BITS + ATTR_BITS + WORD_BITS;

  logic                  gated_clk;
  logic                  gate_enable;

  logic                  transfer;
  logic                  ready_q;

  logic                  port_valid;
  logic [ENTRY_BITS-1:0] port_entry;

  logic [ENTRY_BITS-1:0] fifo_entry [ENTRIES];
  logic [1:0]            fifo_count;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  read_pointer_next;

  logic                  fifo_empty;
  logic [2:0]            head_select;
  logic                  fifo_pop;
  logic                  fifo_push;
  logic [1:0]            fifo_count_next;
  logic [2:0]            held_words;
  logic [ENTRY_BITS-1:0] head_entry;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = wr_valid | port_valid | ~fifo_empty | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  // Ready falls with the reset pin, so no transfer completes under reset
  assign wr_ready = ready_q & rst_n;
  assign transfer = wr_valid & wr_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (transfer) begin
      port_entry <= {wr_kind, wr_tag, wr_index, wr_attr, wr_data};
    end
  end

  assign accepted = port_valid;

  // --------------------------------------------------------------------------
  // Skid FIFO
  // --------------------------------------------------------------------------
  // The port register feeds the address generator directly while the FIFO
  // is empty, and otherwise drains into the FIFO behind the older words.
  assign fifo_empty = fifo_count == 2'd0;
  assign fifo_pop   = pop & ~fifo_empty;
  assign fifo_push  = port_valid & ~(fifo_empty & pop);

  assign fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};

  assign read_pointer_next = read_pointer ^ fifo_pop;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fifo_count    <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      fifo_count   <= fifo_count_next;
      read_pointer <= read_pointer_next;
      if (fifo_push) begin
        write_pointer <= ~write_pointer;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    always_ff @(posedge gated_clk) begin
      if (fifo_push && write_pointer == 1'(entry)) begin
        fifo_entry[entry] <= port_entry;
      end
    end
  end

  // Registered one-hot head select keeps the tag lookups short
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head_select <= 3'b001;
    end else if (fifo_count_next == 2'd0) begin
      head_select <= 3'b001;
    end else begin
      head_select <= read_pointer_next ? 3'b100 : 3'b010;
    end
  end

  assign head_valid = port_valid | ~fifo_empty;
  assign head_entry = ({ENTRY_BITS{head_select[0]}} & port_entry)
                    | ({ENTRY_BITS{head_select[1]}} & fifo_entry[0])
                    | ({ENTRY_BITS{head_select[2]}} & fifo_entry[1]);

  assign {head_kind, head_tag, head_index, head_attr, head_data} = head_entry;

  // --------------------------------------------------------------------------
  // Ready register
  // --------------------------------------------------------------------------
  // A word accepted while ready is high lands in the port register and must
  // find a FIFO entry one edge later even if nothing is popped meanwhile.
  // Ready therefore stays high only while the FIFO after this edge, plus the
  // word now arriving, leaves one entry free.
  assign held_words = {1'b0, fifo_count_next} + {2'b0, transfer};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= held_words < 3'(ENTRIES);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_push && !fifo_pop && fifo_count == 2'(ENTRIES)))
    else $error("ingress FIFO overflow");

  a_head_select: assert property (@(posedge clk) disable iff (!rst_n)
    head_select == (fifo_empty ? 3'b001 : read_pointer ? 3'b100 : 3'b010))
    else $error("ingress head select out of step");

  a_pop_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !head_valid))
    else $error("ingress pop without a head");

endmodule
