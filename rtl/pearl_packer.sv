// ----------------------------------------------------------------------
// pearl_packer.sv    Packs headers and compressed PRBs into ring beats
// ----------------------------------------------------------------------

module pearl_packer
  import pearl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         rcp_valid,
  output logic                         rcp_ready,
  input  logic [8*MAX_PRB_BYTES-1:0]   rcp_data,
  input  logic [5:0]                   rcp_count,
  input  logic                         rcp_header,
  input  logic                         rcp_end,
  input  logic                         rcp_wrap,
  input  logic [3:0]                   rcp_width_code,

  output logic                         own_valid,
  input  logic                         own_ready,
  output logic [8*BEAT_BYTES-1:0]      own_data,
  output logic [BEAT_BYTES-1:0]        own_keep,
  output logic                         own_last,

  output logic                         wrap_valid,
  input  logic                         wrap_ready,
  output logic [8*BEAT_BYTES-1:0]      wrap_data,
  output logic [BEAT_BYTES-1:0]        wrap_keep,
  output logic                         wrap_last
);

  localparam int BEAT_BITS   = 8 * BEAT_BYTES;
  localparam int WINDOW_BITS = 8 * (BEAT_BYTES - 1 + MAX_PRB_BYTES);
  localparam int SPILL_BITS  = WINDOW_BITS - 2 * BEAT_BITS;
  localparam int SLOTS       = 4;

  // ----------------------------------------------------------------------
  // Stage 1: align the item at the running byte offset
  // ----------------------------------------------------------------------

  logic                   place_valid;
  logic                   place_ready;
  logic                   place_load;
  logic [6:0]             write_position;
  logic [4:0]             shift_offset [3];
  logic [1:0]             tail_beat;
  logic [BEAT_BITS-1:0]   window0;
  logic [BEAT_BITS-1:0]   window1;
  logic [SPILL_BITS-1:0]  window2;
  logic [2:0]             place_pick [SLOTS];
  logic [2:0]             place_complete;
  logic [2:0]             place_last;
  logic [5:0]             place_tail_count;
  logic [1:0]             place_done;
  logic                   place_wrap;

  logic                   accept;

  assign place_ready = ~place_valid | accept;
  assign place_load  = rcp_valid & place_ready;
  assign rcp_ready   = place_ready;

  logic [8*MAX_PRB_BYTES-1:0] item;
  logic [4:0]                 offset;
  logic [WINDOW_BITS-1:0]     shifted;
  logic [BEAT_BITS-1:0]       partial;
  logic [BEAT_BITS-1:0]       first_beat;

  // Header byte 10 carries the egress width and block floating point
  always_comb begin
    item = rcp_data;
    if (rcp_header) begin
      item[8*HDR_COMP +: 8] = {rcp_width_code, 4'd1};
    end
  end

  // Each window beat is shifted with its own copy of the offset, which keeps
  // the fanout of the offset off the position arithmetic.
  assign offset = write_position[4:0];

  always_comb begin
    shifted = '0;
    for (int beat = 0; beat < 3; beat++) begin
      logic [WINDOW_BITS-1:0] beat_shifted;
      beat_shifted = WINDOW_BITS'(item) << {shift_offset[beat], 3'b000};
      for (int i = 0; i < BEAT_BITS; i++) begin
        if (beat * BEAT_BITS + i < WINDOW_BITS) begin
          shifted[beat * BEAT_BITS + i] = beat_shifted[beat * BEAT_BITS + i];
        end
      end
    end
  end

  always_comb begin
    case (tail_beat)
      2'd0:    partial = window0;
      2'd1:    partial = window1;
      default: partial = BEAT_BITS'(window2);
    endcase
  end

  always_comb begin
    for (int b = 0; b < BEAT_BYTES; b++) begin
      if (5'(b) < offset) begin
        first_beat[8*b +: 8] = partial[8*b +: 8];
      end else begin
        first_beat[8*b +: 8] = shifted[8*b +: 8];
      end
    end
  end

  // Slot bookkeeping
  logic [6:0] fill;
  logic [1:0] last_index;
  logic [1:0] next_slot;
  logic [2:0] complete;
  logic [2:0] last_flags;
  logic [5:0] tail_count;
  logic [1:0] done;
  logic [6:0] next_position;

  assign fill            = 7'(offset) + 7'(rcp_count);
  // The last byte of an ending item, or the open byte for a marker, sets its beat
  always_comb begin
    logic [6:0] last_byte;
    last_byte  = (rcp_count == '0) ? fill : fill - 7'd1;
    last_index = 2'(last_byte >> 5);
  end

  assign next_slot       = write_position[6:5] + last_index + 2'd1;

  always_comb begin
    if (rcp_end) begin
      for (int r = 0; r < 3; r++) begin
        complete[r]   = (2'(r) <= last_index);
        last_flags[r] = (2'(r) == last_index);
      end
      tail_count    = 6'(fill - {last_index, 5'b00000});
      done          = last_index + 2'd1;
      next_position = {next_slot, 5'b00000};
    end else begin
      for (int r = 0; r < 3; r++) begin
        complete[r]   = (2'(r) < fill[6:5]);
        last_flags[r] = 1'b0;
      end
      tail_count    = 6'(BEAT_BYTES);
      done          = fill[6:5];
      next_position = write_position + 7'(rcp_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid    <= 1'b0;
      write_position <= '0;
      for (int beat = 0; beat < 3; beat++) begin
        shift_offset[beat] <= '0;
      end
      tail_beat      <= '0;
    end else begin
      if (place_ready) begin
        place_valid <= rcp_valid;
      end
      if (place_load) begin
        write_position <= next_position;
        for (int beat = 0; beat < 3; beat++) begin
          shift_offset[beat] <= next_position[4:0];
        end
        tail_beat      <= fill[6:5];
      end
    end
  end

  logic place_clock;

  pearl_clock_gate place_gate (
    .clk         (clk),
    .enable      (place_load),
    .test_enable (scan_en),
    .clk_gated   (place_clock)
  );

  always_ff @(posedge place_clock) begin
    window0          <= first_beat;
    window1          <= shifted[BEAT_BITS +: BEAT_BITS];
    window2          <= shifted[2*BEAT_BITS +: SPILL_BITS];
    for (int j = 0; j < SLOTS; j++) begin
      for (int r = 0; r < 3; r++) begin
        place_pick[j][r] <= (write_position[6:5] + 2'(r) == 2'(j));
      end
    end
    place_complete   <= complete;
    place_last       <= last_flags;
    place_tail_count <= tail_count;
    place_done       <= done;
    place_wrap       <= rcp_wrap;
  end

  // ----------------------------------------------------------------------
  // Stage 2: beat slots
  // ----------------------------------------------------------------------

  logic [BEAT_BITS-1:0] slot_data  [SLOTS];
  logic [5:0]           slot_count [SLOTS];
  logic [SLOTS-1:0]     slot_ready;
  logic [SLOTS-1:0]     slot_last;
  logic [SLOTS-1:0]     slot_wrap;
  logic [1:0]           read_slot;
  logic [2:0]           complete_count;
  logic                 head_ready;
  logic                 head_wrap;
  logic                 emit;
  logic [SLOTS-1:0]     slot_write;

  assign head_ready = slot_ready[read_slot];
  assign head_wrap  = slot_wrap[read_slot];
  assign emit       = head_ready & (head_wrap ? wrap_ready : own_ready);

  // An item writes three slots, so at most one complete beat may wait ahead of it
  assign accept = place_valid & ((complete_count <= 3'd1) | ((complete_count == 3'd2) & emit));

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_write[j] = accept & (|place_pick[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready     <= '0;
      read_slot      <= '0;
      complete_count <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        if (slot_write[j]) begin
          slot_ready[j] <= |(place_pick[j] & place_complete);
        end else if (emit && read_slot == 2'(j)) begin
          slot_ready[j] <= 1'b0;
        end
      end
      if (emit) begin
        read_slot <= read_slot + 2'd1;
      end
      complete_count <= complete_count - 3'(emit) + (accept ? 3'(place_done) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (slot_write[j]) begin
        slot_last[j]  <= |(place_pick[j] & place_last);
        slot_count[j] <= (|(place_pick[j] & place_last)) ? place_tail_count : 6'(BEAT_BYTES);
        slot_wrap[j]  <= place_wrap;
      end
    end
  end

  for (genvar j = 0; j < SLOTS; j++) begin : slot
    logic                 slot_clock;
    logic [BEAT_BITS-1:0] data;

    pearl_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_write[j]),
      .test_enable (scan_en),
      .clk_gated   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= ({BEAT_BITS{place_pick[j][0]}} & window0)
            | ({BEAT_BITS{place_pick[j][1]}} & window1)
            | ({BEAT_BITS{place_pick[j][2]}} & BEAT_BITS'(window2));
    end

    assign slot_data[j] = data;
  end

  // ----------------------------------------------------------------------
  // Beat streams
  // ----------------------------------------------------------------------

  logic [BEAT_BYTES-1:0] head_keep;

  always_comb begin
    for (int b = 0; b < BEAT_BYTES; b++) begin
      head_keep[b] = (6'(b) < slot_count[read_slot]);
    end
  end

  assign own_valid  = head_ready & ~head_wrap;
  assign own_data   = slot_data[read_slot];
  assign own_keep   = head_keep;
  assign own_last   = slot_last[read_slot];

  assign wrap_valid = head_ready & head_wrap;
  assign wrap_data  = slot_data[read_slot];
  assign wrap_keep  = head_keep;
  assign wrap_last  = slot_last[read_slot];

endmodule
