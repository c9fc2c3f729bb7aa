// ----------------------------------------------------------------------------
// msb_output_stage.sv : beat return, output FIFO and PA port register
// ----------------------------------------------------------------------------
module msb_output_stage
  import msb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               engine_active,
  input  logic                               issue,
  output logic                               room_available,

  input  logic                               issue_valid,
  input  logic                               issue_read,
  input  logic [TAG_BITS-1:0]                issue_tag,
  input  logic                               issue_first,
  input  logic                               issue_last,
  input  logic [3:0]                         issue_keep,
  input  logic [3:0][1:0]                    issue_lane_slice,

  output logic                               header_read_valid,
  output logic [TAG_BITS-1:0]                header_read_tag,
  input  logic [HEADER_BITS-1:0]             header_data,

  input  logic [SLICES-1:0][WORD_BITS-1:0]   slice_data,

  output logic                               pa_valid,
  input  logic                               pa_ready,
  output logic [4*WORD_BITS-1:0]             pa_data,
  output logic [3:0]                         pa_keep,
  output logic                               pa_first,
  output logic                               pa_last,
  output logic [TAG_BITS-1:0]                pa_tag,
  output logic [HEADER_BITS-1:0]             pa_header,

  output logic [2:0]                         fifo_count,
  output logic                               pa_valid_q,
  output logic                               busy
);

  localparam int FIFO_ENTRIES = 7;
  localparam int BEAT_BITS    = 4 * WORD_BITS + 4 + 1 + 1 + TAG_BITS + HEADER_BITS;

  // Stages between the issue register and the return register
  localparam int RETURN_STAGES = 3;

  logic                                 gated_clk;
  logic                                 gate_enable;

  logic [RETURN_STAGES-1:0]             stage_valid;
  logic [RETURN_STAGES-1:0]             stage_read;
  logic [RETURN_STAGES-1:0][TAG_BITS-1:0] stage_tag;
  logic [RETURN_STAGES-1:0]             stage_first;
  logic [RETURN_STAGES-1:0]             stage_last;
  logic [RETURN_STAGES-1:0][3:0]        stage_keep;
  logic [RETURN_STAGES-1:0][3:0][1:0]   stage_lane_slice;

  logic                                 return_valid;
  logic [3:0][WORD_BITS-1:0]            return_data;
  logic [3:0]                           return_keep;
  logic                                 return_first;
  logic                                 return_last;
  logic [TAG_BITS-1:0]                  return_tag;
  logic [HEADER_BITS-1:0]               return_header;
  logic [BEAT_BITS-1:0]                 return_beat;

  logic [BEAT_BITS-1:0]                 fifo_entry [FIFO_ENTRIES];
  logic                                 fifo_empty;
  logic [2:0]                           write_pointer;
  logic [2:0]                           read_pointer;
  logic [BEAT_BITS-1:0]                 fifo_head;
  logic                                 fifo_push;
  logic                                 fifo_pop;

  logic                                 pa_free;
  logic                                 pa_load;
  logic [BEAT_BITS-1:0]                 pa_beat_next;

  logic [2:0]                           room;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = engine_active | issue_valid | (|stage_valid) | return_valid | ~fifo_empty
                     | pa_valid_q | ~rst_n;

  msb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Beat control through the slice read
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_read  <= '0;
    end else begin
      stage_valid <= {stage_valid[RETURN_STAGES-2:0], issue_valid};
      stage_read  <= {stage_read[RETURN_STAGES-2:0], issue_read};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_valid) begin
      stage_tag[0]        <= issue_tag;
      stage_first[0]      <= issue_first;
      stage_last[0]       <= issue_last;
      stage_keep[0]       <= issue_keep;
      stage_lane_slice[0] <= issue_lane_slice;
    end
    for (int stage = 1; stage < RETURN_STAGES; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_tag[stage]        <= stage_tag[stage-1];
        stage_first[stage]      <= stage_first[stage-1];
        stage_last[stage]       <= stage_last[stage-1];
        stage_keep[stage]       <= stage_keep[stage-1];
        stage_lane_slice[stage] <= stage_lane_slice[stage-1];
      end
    end
  end

  // The header is read two cycles after the issue, so that the descriptor
  // memory answers in the same cycle as the slices.
  assign header_read_valid = stage_valid[1] & stage_first[1];
  assign header_read_tag   = stage_tag[1];

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      return_keep  <= stage_keep[2];
      return_first <= stage_first[2];
      return_last  <= stage_last[2];
      return_tag   <= stage_tag[2];
    end
    if (stage_valid[2] && stage_first[2]) begin
      return_header <= header_data;
    end
  end

  // Words in beat order
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge gated_clk) begin
      if (stage_read[2]) begin
        return_data[lane] <= slice_data[stage_lane_slice[2][lane]];
      end
    end
  end

  assign return_beat = {return_data, return_keep, return_first, return_last, return_tag, return_header};

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------
  // A beat passes straight from the return register to the PA register when
  // the FIFO is empty and the PA register is free, which gives 5 cycles.
  assign pa_free   = ~pa_valid_q | pa_ready;
  assign fifo_pop  = pa_free & ~fifo_empty;
  assign fifo_push = return_valid & (~fifo_empty | ~pa_free);
  assign pa_load   = pa_free & (~fifo_empty | return_valid);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fifo_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        write_pointer <= (write_pointer == 3'(FIFO_ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == 3'(FIFO_ENTRIES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : gen_entry
    always_ff @(posedge gated_clk) begin
      if (fifo_push && write_pointer == 3'(entry)) begin
        fifo_entry[entry] <= return_beat;
      end
    end
  end

  assign fifo_empty = fifo_count == 3'd0;

  // --------------------------------------------------------------------------
  // Room count
  // --------------------------------------------------------------------------
  // Every beat between the issue register and the PA register holds one
  // unit of room, taken at issue and returned when the beat enters the PA
  // register. The count is a register, so the loop takes six cycles and
  // seven entries keep one beat per cycle.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      room <= 3'(FIFO_ENTRIES);
    end else begin
      room <= room + 3'(pa_load) - 3'(issue);
    end
  end

  assign room_available = room != 3'd0;

  // --------------------------------------------------------------------------
  // PA register
  // --------------------------------------------------------------------------
  always_comb begin
    fifo_head = '0;
    for (int entry = 0; entry < FIFO_ENTRIES; entry++) begin
      fifo_head = fifo_head | ({BEAT_BITS{read_pointer == 3'(entry)}} & fifo_entry[entry]);
    end
  end

  assign pa_beat_next = fifo_empty ? return_beat : fifo_head;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pa_valid_q <= 1'b0;
    end else if (pa_free) begin
      pa_valid_q <= ~fifo_empty | return_valid;
    end
  end

  // Control fields are reset so that they are never unknown at the port
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pa_keep  <= '0;
      pa_first <= 1'b0;
      pa_last  <= 1'b0;
      pa_tag   <= '0;
    end else if (pa_load) begin
      {pa_keep, pa_first, pa_last, pa_tag} <= pa_beat_next[HEADER_BITS +: 4 + 1 + 1 + TAG_BITS];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pa_load) begin
      pa_data   <= pa_beat_next[BEAT_BITS-1 -: 4 * WORD_BITS];
      pa_header <= pa_beat_next[HEADER_BITS-1:0];
    end
  end

  assign pa_valid = pa_valid_q & rst_n;

  assign busy = issue_valid | (|stage_valid) | return_valid | ~fifo_empty | pa_valid_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  a_fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_push && !fifo_pop && fifo_count == 3'(FIFO_ENTRIES)))
    else $error("output FIFO overflow");

  a_room_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue && room == 3'd0))
    else $error("beat issued without room");

endmodule
