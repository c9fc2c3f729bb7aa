// ----------------------------------------------------------------------------
// msb_crossbar.sv : write buses to the slices and their credits
// ----------------------------------------------------------------------------
module msb_crossbar
  import msb_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic [3:0]                               word_valid,
  input  logic [3:0]                               word_keep,
  input  logic [3:0][ADDR_BITS-1:0]                word_address,
  input  logic [3:0][SLOT_BITS-1:0]                word_slot,
  input  logic [3:0][WORD_BITS-1:0]                word_data,
  output logic [3:0]                               word_ready,

  output logic [SLICES-1:0][3:0]                   bus_valid,
  output logic [3:0][BANK_BITS-1:0]                bus_bank,
  output logic [3:0][ROW_BITS-1:0]                 bus_row,
  output logic [3:0][SLOT_BITS-1:0]                bus_slot,
  output logic [3:0][WORD_BITS-1:0]                bus_data,
  input  logic [SLICES-1:0][3:0]                   bus_credit,

  output logic [3:0]                               send,
  output logic                                     busy
);

  localparam logic [1:0] CREDITS = 2'd2;

  logic                               gated_clk;
  logic                               gate_enable;

  logic [3:0]                         hold_valid;
  logic [3:0][SLICES-1:0]             hold_slice;
  logic [3:0][BANK_BITS-1:0]          hold_bank;
  logic [3:0][ROW_BITS-1:0]           hold_row;
  logic [3:0][SLOT_BITS-1:0]          hold_slot;
  logic [3:0][WORD_BITS-1:0]          hold_data;

  logic [SLICES-1:0][3:0]             credit_return;
  logic [SLICES-1:0][3:0][1:0]        credit_count;
  logic [SLICES-1:0][3:0]             credit_available;
  logic                               credits_full;

  logic [3:0]                         load;
  logic [3:0][ADDR_BITS-3:0]          word_group;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = (|word_valid) | (|hold_valid) | (|credit_return) | (|bus_credit) | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Crossbar registers
  // --------------------------------------------------------------------------
  // Each port's register drives one broadcast bus. A word leaves as soon as
  // its port holds a credit for the target slice, and the valid to that
  // slice is the only signal qualified after the register.
  for (genvar port = 0; port < 4; port++) begin : gen_port
    assign word_ready[port] = ~hold_valid[port] | send[port];
    assign load[port]       = word_valid[port] & word_keep[port] & word_ready[port];
    assign word_group[port] = word_address[port][ADDR_BITS-1:2];

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        hold_valid[port] <= 1'b0;
      end else if (word_ready[port]) begin
        hold_valid[port] <= word_valid[port] & word_keep[port];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (load[port]) begin
        hold_slice[port] <= SLICES'(1) << hash_slice(word_address[port]);
        hold_bank[port]  <= hash_bank(word_group[port]);
        hold_row[port]   <= hash_row(word_group[port]);
        hold_slot[port]  <= word_slot[port];
        hold_data[port]  <= word_data[port];
      end
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_valid
      assign bus_valid[slice][port] = hold_valid[port] & hold_slice[port][slice] & credit_available[slice][port];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      send[port] = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        send[port] = send[port] | bus_valid[slice][port];
      end
    end
  end

  assign bus_bank = hold_bank;
  assign bus_row  = hold_row;
  assign bus_slot = hold_slot;
  assign bus_data = hold_data;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bus_credit;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    for (genvar port = 0; port < 4; port++) begin : gen_credit
      assign credit_available[slice][port] = credit_count[slice][port] != 2'd0;

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          credit_count[slice][port] <= CREDITS;
        end else begin
          credit_count[slice][port] <= credit_count[slice][port]
                                       + {1'b0, credit_return[slice][port]}
                                       - {1'b0, bus_valid[slice][port]};
        end
      end

      a_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        !(credit_return[slice][port] && credit_count[slice][port] == CREDITS))
        else $error("credit returned to a full counter");
    end
  end

  always_comb begin
    credits_full = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < 4; port++) begin
        credits_full = credits_full & (credit_count[slice][port] == CREDITS);
      end
    end
  end

  assign busy = (|hold_valid) | ~credits_full;

endmodule
