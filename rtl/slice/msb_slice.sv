// ----------------------------------------------------------------------------
// msb_slice.sv : storage slice with four banks
// ----------------------------------------------------------------------------
module msb_slice
  import msb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         wr0_valid,
  input  logic [BANK_BITS-1:0]         wr0_bank,
  input  logic [ROW_BITS-1:0]          wr0_row,
  input  logic [SLOT_BITS-1:0]         wr0_slot,
  input  logic [WORD_BITS-1:0]         wr0_data,
  output logic                         wr0_credit,

  input  logic                         wr1_valid,
  input  logic [BANK_BITS-1:0]         wr1_bank,
  input  logic [ROW_BITS-1:0]          wr1_row,
  input  logic [SLOT_BITS-1:0]         wr1_slot,
  input  logic [WORD_BITS-1:0]         wr1_data,
  output logic                         wr1_credit,

  input  logic                         wr2_valid,
  input  logic [BANK_BITS-1:0]         wr2_bank,
  input  logic [ROW_BITS-1:0]          wr2_row,
  input  logic [SLOT_BITS-1:0]         wr2_slot,
  input  logic [WORD_BITS-1:0]         wr2_data,
  output logic                         wr2_credit,

  input  logic                         wr3_valid,
  input  logic [BANK_BITS-1:0]         wr3_bank,
  input  logic [ROW_BITS-1:0]          wr3_row,
  input  logic [SLOT_BITS-1:0]         wr3_slot,
  input  logic [WORD_BITS-1:0]         wr3_data,
  output logic                         wr3_credit,

  input  logic                         rd_valid,
  input  logic [BANK_BITS-1:0]         rd_bank,
  input  logic [ROW_BITS-1:0]          rd_row,
  output logic                         rd_data_valid,
  output logic [WORD_BITS-1:0]         rd_data,

  output logic [BANKS-1:0]             ack_valid,
  output logic [BANKS*SLOT_BITS-1:0]   ack_slot,

  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS_SLICE-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS_SLICE-1:0] scan_out
);

  logic                                 slice_rst_n;

  logic [3:0][BANKS-1:0]                head_request;
  logic [3:0][ROW_BITS-1:0]             head_row;
  logic [3:0][SLOT_BITS-1:0]            head_slot;
  logic [3:0][WORD_BITS-1:0]            head_data;
  logic [3:0]                           pop;

  logic [BANKS-1:0]                     bank_room;
  logic [BANKS-1:0]                     bank_request;
  logic [BANKS-1:0]                     push;
  logic [BANKS-1:0][ROW_BITS-1:0]       push_row;
  logic [BANKS-1:0][SLOT_BITS-1:0]      push_slot;
  logic [BANKS-1:0][WORD_BITS-1:0]      push_data;

  logic [BANKS-1:0]                     read_next;
  logic [BANKS-1:0]                     read_enable;
  logic [ROW_BITS-1:0]                  read_row;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_data;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The reset is registered once here to give its fan-out tree a full
  // cycle. The slice therefore enters and leaves reset one cycle after the
  // top, while the top's own reset keeps the slice inputs idle.
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Holding buffers
  // --------------------------------------------------------------------------
  msb_slice_input u_input0 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr0_valid),
    .wr_bank      (wr0_bank),
    .wr_row       (wr0_row),
    .wr_slot      (wr0_slot),
    .wr_data      (wr0_data),
    .wr_credit    (wr0_credit),
    .head_request (head_request[0]),
    .head_row     (head_row[0]),
    .head_slot    (head_slot[0]),
    .head_data    (head_data[0]),
    .pop          (pop[0])
  );

  msb_slice_input u_input1 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr1_valid),
    .wr_bank      (wr1_bank),
    .wr_row       (wr1_row),
    .wr_slot      (wr1_slot),
    .wr_data      (wr1_data),
    .wr_credit    (wr1_credit),
    .head_request (head_request[1]),
    .head_row     (head_row[1]),
    .head_slot    (head_slot[1]),
    .head_data    (head_data[1]),
    .pop          (pop[1])
  );

  msb_slice_input u_input2 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr2_valid),
    .wr_bank      (wr2_bank),
    .wr_row       (wr2_row),
    .wr_slot      (wr2_slot),
    .wr_data      (wr2_data),
    .wr_credit    (wr2_credit),
    .head_request (head_request[2]),
    .head_row     (head_row[2]),
    .head_slot    (head_slot[2]),
    .head_data    (head_data[2]),
    .pop          (pop[2])
  );

  msb_slice_input u_input3 (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr3_valid),
    .wr_bank      (wr3_bank),
    .wr_row       (wr3_row),
    .wr_slot      (wr3_slot),
    .wr_data      (wr3_data),
    .wr_credit    (wr3_credit),
    .head_request (head_request[3]),
    .head_row     (head_row[3]),
    .head_slot    (head_slot[3]),
    .head_data    (head_data[3]),
    .pop          (pop[3])
  );

  // --------------------------------------------------------------------------
  // Bank arbiter
  // --------------------------------------------------------------------------
  msb_bank_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .head_request (head_request),
    .head_row     (head_row),
    .head_slot    (head_slot),
    .head_data    (head_data),
    .pop          (pop),
    .bank_room    (bank_room),
    .bank_request (bank_request),
    .push         (push),
    .push_row     (push_row),
    .push_slot    (push_slot),
    .push_data    (push_data)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  msb_bank u_bank0 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .request     (bank_request[0]),
    .push        (push[0]),
    .push_row    (push_row[0]),
    .push_slot   (push_slot[0]),
    .push_data   (push_data[0]),
    .room        (bank_room[0]),
    .read_next   (read_next[0]),
    .read_enable (read_enable[0]),
    .read_row    (read_row),
    .read_data   (bank_data[0]),
    .ack_valid   (ack_valid[0]),
    .ack_slot    (ack_slot[3:0])
  );

  msb_bank u_bank1 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .request     (bank_request[1]),
    .push        (push[1]),
    .push_row    (push_row[1]),
    .push_slot   (push_slot[1]),
    .push_data   (push_data[1]),
    .room        (bank_room[1]),
    .read_next   (read_next[1]),
    .read_enable (read_enable[1]),
    .read_row    (read_row),
    .read_data   (bank_data[1]),
    .ack_valid   (ack_valid[1]),
    .ack_slot    (ack_slot[7:4])
  );

  msb_bank u_bank2 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .request     (bank_request[2]),
    .push        (push[2]),
    .push_row    (push_row[2]),
    .push_slot   (push_slot[2]),
    .push_data   (push_data[2]),
    .room        (bank_room[2]),
    .read_next   (read_next[2]),
    .read_enable (read_enable[2]),
    .read_row    (read_row),
    .read_data   (bank_data[2]),
    .ack_valid   (ack_valid[2]),
    .ack_slot    (ack_slot[11:8])
  );

  msb_bank u_bank3 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .request     (bank_request[3]),
    .push        (push[3]),
    .push_row    (push_row[3]),
    .push_slot   (push_slot[3]),
    .push_data   (push_data[3]),
    .room        (bank_room[3]),
    .read_next   (read_next[3]),
    .read_enable (read_enable[3]),
    .read_row    (read_row),
    .read_data   (bank_data[3]),
    .ack_valid   (ack_valid[3]),
    .ack_slot    (ack_slot[15:12])
  );

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  msb_read_port u_read_port (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .read_next     (read_next),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .bank_data     (bank_data)
  );

endmodule
