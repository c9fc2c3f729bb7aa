// ----------------------------------------------------------------------------
// msb_bank_arbiter.sv : round-robin grant of bus heads to bank queues
// ----------------------------------------------------------------------------
module msb_bank_arbiter
  import msb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,

  input  logic [3:0][BANKS-1:0]           head_request,
  input  logic [3:0][ROW_BITS-1:0]        head_row,
  input  logic [3:0][SLOT_BITS-1:0]       head_slot,
  input  logic [3:0][WORD_BITS-1:0]       head_data,
  output logic [3:0]                      pop,

  input  logic [BANKS-1:0]                bank_room,
  output logic [BANKS-1:0]                bank_request,
  output logic [BANKS-1:0]                push,
  output logic [BANKS-1:0][ROW_BITS-1:0]  push_row,
  output logic [BANKS-1:0][SLOT_BITS-1:0] push_slot,
  output logic [BANKS-1:0][WORD_BITS-1:0] push_data
);

  logic                  gated_clk;
  logic                  gate_enable;

  logic [BANKS-1:0][3:0] request;
  logic [BANKS-1:0][3:0] grant;
  logic [BANKS-1:0][5:0] ahead;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = (|head_request) | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int bus = 0; bus < 4; bus++) begin
        request[bank][bus] = head_request[bus][bank];
      end
      bank_request[bank] = |request[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------
  // Round-robin order is held as a priority matrix with one bit for each pair
  // of buses, which keeps the grant two gate levels behind the requests. Bit
  // pair(j, k) is set while bus j (j < k) goes ahead of bus k.
  function automatic int pair(input int j, input int k);
    pair = (j == 0) ? k - 1 : j + k;
  endfunction

  // After a grant to bus g the order is g+1, g+2, g+3, g
  function automatic logic goes_ahead(input int g, input int j, input int k);
    goes_ahead = ((j - g + 3) % 4) < ((k - g + 3) % 4);
  endfunction

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int bus = 0; bus < 4; bus++) begin
        logic blocked;

        blocked = 1'b0;
        for (int other = 0; other < 4; other++) begin
          if (other < bus) begin
            blocked = blocked | (request[bank][other] & ahead[bank][pair(other, bus)]);
          end else if (other > bus) begin
            blocked = blocked | (request[bank][other] & ~ahead[bank][pair(bus, other)]);
          end
        end
        grant[bank][bus] = request[bank][bus] & ~blocked & bank_room[bank];
      end
    end
  end

  // Reset order is bus 0 first
  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        ahead[bank] <= '1;
      end else if (|grant[bank]) begin
        for (int j = 0; j < 3; j++) begin
          for (int k = j + 1; k < 4; k++) begin
            logic order;

            order = 1'b0;
            for (int g = 0; g < 4; g++) begin
              order = order | (grant[bank][g] & goes_ahead(g, j, k));
            end
            ahead[bank][pair(j, k)] <= order;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pops and queue words
  // --------------------------------------------------------------------------
  always_comb begin
    for (int bus = 0; bus < 4; bus++) begin
      pop[bus] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        pop[bus] = pop[bus] | grant[bank][bus];
      end
    end
  end

  // AND-OR selection on the one-hot grant
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      push[bank]      = |grant[bank];
      push_row[bank]  = '0;
      push_slot[bank] = '0;
      push_data[bank] = '0;
      for (int bus = 0; bus < 4; bus++) begin
        push_row[bank]  = push_row[bank]  | ({ROW_BITS{grant[bank][bus]}}  & head_row[bus]);
        push_slot[bank] = push_slot[bank] | ({SLOT_BITS{grant[bank][bus]}} & head_slot[bus]);
        push_data[bank] = push_data[bank] | ({WORD_BITS{grant[bank][bus]}} & head_data[bus]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) (grant[bank] & (grant[bank] - 4'd1)) == 4'd0);
  end

endmodule
