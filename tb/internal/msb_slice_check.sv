// ============================================================================
// msb_slice_check.sv : bank grant and queue checks at the slice ports
// ============================================================================

`timescale 1ns/1ps

module msb_slice_check
  import msb_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 wr0_valid,
  input logic [BANK_BITS-1:0] wr0_bank,
  input logic                 wr0_credit,
  input logic                 wr1_valid,
  input logic [BANK_BITS-1:0] wr1_bank,
  input logic                 wr1_credit,
  input logic                 wr2_valid,
  input logic [BANK_BITS-1:0] wr2_bank,
  input logic                 wr2_credit,
  input logic                 wr3_valid,
  input logic [BANK_BITS-1:0] wr3_bank,
  input logic                 wr3_credit,
  input logic                 rd_valid,
  input logic [BANK_BITS-1:0] rd_bank,
  input logic [BANKS-1:0]     ack_valid
);

  import msb_tb_pkg::*;

  localparam int INPUTS = 4;
  localparam int DEPTH  = WRITE_QUEUE_DEPTH;

  string            name;

  // Ports at the previous edge
  logic [2:0]       reset_history = '1;
  logic [INPUTS-1:0] arrived      = '0;
  int               arrived_bank[INPUTS];
  logic [BANKS-1:0] read_next     = '0;

  // Slice state ahead of the previous edge, rebuilt from the ports: the
  // target bank of each word held at an input, head first, the words in
  // each bank queue, the bank read in that cycle, and the grants to other
  // inputs that each head has waited for
  int               held[INPUTS][$];
  int               occupancy[BANKS];
  logic [BANKS-1:0] read_enable   = '0;
  int               waited[INPUTS];

  initial begin
    name = $sformatf("%m");
    slice_checkers++;
    clear();
  end

  function automatic void clear();
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      held[input_index].delete();
      waited[input_index] = 0;
    end
    foreach (occupancy[bank])
      occupancy[bank] = 0;
    read_enable = '0;
  endfunction

  // --------------------------------------------------------------------------
  // One edge, judged from the credits and acknowledges that followed it
  // --------------------------------------------------------------------------
  function automatic void judge(logic [INPUTS-1:0] credit);
    int grants[BANKS];
    int granted[BANKS];

    foreach (grants[bank]) begin
      grants[bank]  = 0;
      granted[bank] = -1;
    end

    // Each credit returns one granted head
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      if (credit[input_index]) begin
        if (held[input_index].size() == 0) begin
          fail($sformatf("%s: credit on input %0d, which held no word", name, input_index));
        end
        else begin
          grants[held[input_index][0]]++;
          granted[held[input_index][0]] = input_index;
        end
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      logic [INPUTS-1:0] requests = '0;
      bit                room;
      bit                write;

      for (int input_index = 0; input_index < INPUTS; input_index++)
        if (held[input_index].size() > 0 && held[input_index][0] == bank)
          requests[input_index] = 1'b1;
      room  = occupancy[bank] < DEPTH || !read_enable[bank];
      write = occupancy[bank] > 0 && !read_enable[bank];

      // Grant against the queue's room
      if (grants[bank] > 1)
        fail($sformatf("%s: %0d grants to bank %0d at one edge", name, grants[bank], bank));
      else if (grants[bank] == 1 && !room)
        fail($sformatf("%s: grant to bank %0d, whose queue held %0d words and was read", name,
                       bank, occupancy[bank]));
      else if (grants[bank] == 0 && room && requests != '0)
        fail($sformatf("%s: no grant to bank %0d with %0d of %0d entries in use, read %b, requests %b",
                       name, bank, occupancy[bank], DEPTH, read_enable[bank], requests));

      // Queue head into the SRAM in every cycle without a read
      if (ack_valid[bank] !== write)
        fail($sformatf("%s: bank %0d acknowledged %b with %0d words queued and read %b", name,
                       bank, ack_valid[bank], occupancy[bank], read_enable[bank]));

      // Round robin
      if (grants[bank] == 1)
        for (int input_index = 0; input_index < INPUTS; input_index++)
          if (requests[input_index] && input_index != granted[bank]) begin
            waited[input_index]++;
            if (waited[input_index] > bank_wait_max)
              bank_wait_max = waited[input_index];
            if (waited[input_index] == BANK_WAIT_GRANTS + 1)
              fail($sformatf("%s: input %0d waited for %0d grants of bank %0d to other inputs",
                             name, input_index, waited[input_index], bank));
          end

      if (occupancy[bank] == DEPTH) begin
        queue_full++;
        if (read_enable[bank])
          queue_full_read++;
      end
      if (requests == '1)
        bank_contended++;

      occupancy[bank] += grants[bank] - (ack_valid[bank] === 1'b1 ? 1 : 0);
    end

    // Words leave and enter the holding buffers
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      if (credit[input_index] && held[input_index].size() > 0) begin
        void'(held[input_index].pop_front());
        waited[input_index] = 0;
      end
      if (arrived[input_index]) begin
        if (held[input_index].size() == 2)
          fail($sformatf("%s: word on input %0d with both entries full", name, input_index));
        else
          held[input_index].push_back(arrived_bank[input_index]);
      end
    end
    read_enable = read_next;
  endfunction

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------
  // The slice registers its reset once more, so the model restarts only
  // once the pin has been high for two edges.
  always @(posedge clk) begin
    reset_history = {reset_history[1:0], rst_n !== 1'b1};
    if (reset_history != '0)
      clear();
    else
      judge({wr3_credit === 1'b1, wr2_credit === 1'b1, wr1_credit === 1'b1, wr0_credit === 1'b1});

    arrived         = {wr3_valid === 1'b1, wr2_valid === 1'b1, wr1_valid === 1'b1,
                       wr0_valid === 1'b1};
    arrived_bank[0] = int'(wr0_bank);
    arrived_bank[1] = int'(wr1_bank);
    arrived_bank[2] = int'(wr2_bank);
    arrived_bank[3] = int'(wr3_bank);
    for (int bank = 0; bank < BANKS; bank++)
      read_next[bank] = rd_valid === 1'b1 && rd_bank == BANK_BITS'(bank);
  end

endmodule

bind msb_slice msb_slice_check u_slice_check (.*);
