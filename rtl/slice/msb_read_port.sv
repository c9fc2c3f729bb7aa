// ----------------------------------------------------------------------------
// msb_read_port.sv : release read request and read data registers
// ----------------------------------------------------------------------------
module msb_read_port
  import msb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            rd_valid,
  input  logic [BANK_BITS-1:0]            rd_bank,
  input  logic [ROW_BITS-1:0]             rd_row,
  output logic                            rd_data_valid,
  output logic [WORD_BITS-1:0]            rd_data,

  output logic [BANKS-1:0]                read_next,
  output logic [BANKS-1:0]                read_enable,
  output logic [ROW_BITS-1:0]             read_row,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_data
);

  logic                 gated_clk;
  logic                 gate_enable;

  logic [BANKS-1:0]     request_select;
  logic [ROW_BITS-1:0]  request_row;
  logic [BANKS-1:0]     output_select;
  logic                 data_valid_q;
  logic [WORD_BITS-1:0] data_q;
  logic [WORD_BITS-1:0] selected_data;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = rd_valid | (|request_select) | (|output_select) | data_valid_q | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  // The bank is held one-hot so each bank's enable comes straight from a flop
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_next[bank] = rd_valid && rd_bank == BANK_BITS'(bank);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      request_select <= '0;
    end else begin
      request_select <= read_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rd_valid) begin
      request_row <= rd_row;
    end
  end

  assign read_enable = request_select;
  assign read_row    = request_row;

  // --------------------------------------------------------------------------
  // SRAM cycle
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      output_select <= '0;
    end else begin
      output_select <= request_select;
    end
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  always_comb begin
    selected_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected_data = selected_data | ({WORD_BITS{output_select[bank]}} & bank_data[bank]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= |output_select;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|output_select) begin
      data_q <= selected_data;
    end
  end

  assign rd_data_valid = data_valid_q;
  assign rd_data       = data_q;

endmodule
