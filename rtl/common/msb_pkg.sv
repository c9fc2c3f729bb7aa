// ----------------------------------------------------------------------------
// msb_pkg.sv : sizes, encodings and address hash
// ----------------------------------------------------------------------------
package msb_pkg;

  // Sizing
  localparam int WRITE_QUEUE_DEPTH = 6;
  localparam int SLICES            = 4;
  localparam int BANKS             = 4;
  localparam int ROWS              = 256;
  localparam int WORD_BITS         = 128;
  localparam int HEADER_BITS       = 64;
  localparam int ADDR_BITS         = 12;
  localparam int ROW_BITS          = 8;
  localparam int BANK_BITS         = 2;
  localparam int TAG_BITS          = 7;
  localparam int TAGS              = 128;
  localparam int MAX_SLOTS         = 16;
  localparam int SLOT_BITS         = 4;
  localparam int INDEX_BITS        = 7;
  localparam int ATTR_BITS         = 3;
  localparam int SCAN_CHAINS_SLICE = 6;
  localparam int SCAN_CHAINS_TOP   = 13;
  localparam int SCAN_PORTS_TOP    = SCAN_CHAINS_TOP + SLICES * SCAN_CHAINS_SLICE;

  // Write kinds
  localparam logic [1:0] KIND_VERTEX     = 2'd0;
  localparam logic [1:0] KIND_INDEX      = 2'd1;
  localparam logic [1:0] KIND_PRIMITIVE  = 2'd2;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd3;

  // Slot size in units of 64 words
  localparam logic [6:0] SLOT_UNITS_MIN   = 7'd4;
  localparam logic [6:0] SLOT_UNITS_MAX   = 7'd64;
  localparam logic [6:0] SLOT_UNITS_RESET = 7'd12;

  // Address hash
  // A word address is {group[9:0], lane[1:0]}. Bank and row depend on the
  // group alone, so the four words of a release beat share bank and row and
  // lie in four different slices.
  function automatic logic [1:0] hash_slice(input logic [ADDR_BITS-1:0] address);
    hash_slice = address[1:0] ^ address[4:3];
  endfunction

  function automatic logic [1:0] hash_bank(input logic [ADDR_BITS-3:0] group);
    hash_bank = group[1:0] ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8];
  endfunction

  function automatic logic [7:0] hash_row(input logic [ADDR_BITS-3:0] group);
    hash_row = group[9:2];
  endfunction

endpackage
