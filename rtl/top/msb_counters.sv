// ----------------------------------------------------------------------------
// msb_counters.sv : write, meshlet, drop and oversize counters
// ----------------------------------------------------------------------------
module msb_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  write_event,
  input  logic        meshlet_event,
  input  logic [8:0]  drop_event,
  input  logic        oversize_event,

  output logic [31:0] write_count,
  output logic [31:0] meshlet_count,
  output logic [31:0] drop_count,
  output logic [31:0] oversize_count
);

  logic       gated_clk;
  logic       gate_enable;

  logic [3:0] write_q;
  logic       meshlet_q;
  logic [8:0] drop_q;
  logic       oversize_q;
  logic       event_pending;

  logic [2:0] write_sum;
  logic [3:0] drop_sum;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign event_pending = (|write_q) | meshlet_q | (|drop_q) | oversize_q;

  assign gate_enable = (|write_event) | meshlet_event | (|drop_event) | oversize_event | event_pending
                     | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_q    <= '0;
      meshlet_q  <= 1'b0;
      drop_q     <= '0;
      oversize_q <= 1'b0;
    end else begin
      write_q    <= write_event;
      meshlet_q  <= meshlet_event;
      drop_q     <= drop_event;
      oversize_q <= oversize_event;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  always_comb begin
    write_sum = '0;
    for (int port = 0; port < 4; port++) begin
      write_sum = write_sum + 3'(write_q[port]);
    end
    drop_sum = '0;
    for (int source = 0; source < 9; source++) begin
      drop_sum = drop_sum + 4'(drop_q[source]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_count    <= '0;
      meshlet_count  <= '0;
      drop_count     <= '0;
      oversize_count <= '0;
    end else begin
      write_count    <= write_count + 32'(write_sum);
      meshlet_count  <= meshlet_count + 32'(meshlet_q);
      drop_count     <= drop_count + 32'(drop_sum);
      oversize_count <= oversize_count + 32'(oversize_q);
    end
  end

endmodule
