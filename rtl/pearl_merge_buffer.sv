// ----------------------------------------------------------------------
// pearl_merge_buffer.sv    Merge buffer, 512 records over seven macros
// ----------------------------------------------------------------------

module pearl_merge_buffer
  import pearl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push_offer,
  input  logic                   push_valid,
  input  logic [RECORD_BITS-1:0] push_data,
  input  logic [2:0]             push_flags,

  output logic                   pop_valid,
  input  logic                   pop,
  output logic [RECORD_BITS-1:0] pop_data,
  output logic [2:0]             pop_flags,

  input  logic [7:0]             section_count,
  output logic                   section_fits,
  output logic                   empty
);

  localparam int WORD_BITS      = 2 * RECORD_BITS;
  localparam int DATA_MACROS    = WORD_BITS / 128;
  localparam int BUFFER_RECORDS = 512;

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------

  logic                   stage_low_clk;
  logic                   stage_high_clk;
  logic [1:0]             stage_count;
  logic [RECORD_BITS-1:0] stage_low_data;
  logic [RECORD_BITS-1:0] stage_high_data;
  logic [2:0]             stage_low_flags;
  logic [2:0]             stage_high_flags;

  logic                   port_enable;
  logic                   port_write;
  logic                   port_read;
  logic                   port_slot;
  logic [7:0]             port_address;
  logic [7:0]             write_pointer;
  logic [7:0]             read_pointer;
  logic [7:0]             read_address;
  logic [8:0]             stored_words;
  logic                   words_waiting;
  logic                   fill_slot;

  logic [WORD_BITS-1:0]   read_word;
  logic [63:0]            read_tags;
  logic [WORD_BITS-1:0]   write_word;
  logic [63:0]            write_tags;

  logic [1:0]             capture_pending;
  logic [1:0]             word_valid;
  logic                   head_slot;
  logic                   head_half;

  logic                   head_in_capture;
  logic                   lone;
  logic                   pop_capture;
  logic                   pop_lone;
  logic                   push_low;
  logic                   push_high;
  logic                   stage_low_open;
  logic                   stage_high_open;
  logic                   word_freed;
  logic [2:0]             words_held;
  logic                   read_next;
  logic                   pushed;
  logic                   popped;
  logic [9:0]             free_settled;
  logic [9:0]             free_records;
  logic [9:0]             free_fewer;

  logic [WORD_BITS-1:0]   head_word;
  logic [5:0]             head_word_flags;
  logic [RECORD_BITS-1:0] head_record;
  logic [2:0]             head_record_flags;

  // ----------------------------------------------------------------------
  // Head of the queue
  // ----------------------------------------------------------------------

  // A lone record in the low stage is the oldest once nothing is held in
  // the macros, in flight or in capture, so it is handed out from there.
  assign head_in_capture = word_valid[head_slot];
  assign lone            = (stage_count == 2'd1) & ~|word_valid & ~|capture_pending & ~port_read & ~port_write & (stored_words == '0);

  assign pop_valid   = head_in_capture | lone;
  assign pop_capture = pop & head_in_capture;
  assign pop_lone    = pop & ~head_in_capture;
  assign word_freed  = pop_capture & head_half;

  // Pair select
  assign head_word         = head_slot ? g_capture[1].data : g_capture[0].data;
  assign head_word_flags   = head_slot ? g_capture[1].flags : g_capture[0].flags;
  assign head_record       = head_half ? head_word[WORD_BITS-1:RECORD_BITS] : head_word[RECORD_BITS-1:0];
  assign head_record_flags = head_half ? head_word_flags[5:3] : head_word_flags[2:0];

  assign pop_data  = head_in_capture ? head_record : stage_low_data;
  assign pop_flags = head_in_capture ? head_record_flags : stage_low_flags;

  // ----------------------------------------------------------------------
  // Write staging
  // ----------------------------------------------------------------------

  // A record goes to the high half only when it completes a pair. The word
  // is written in the next cycle, and pairs complete at most every other
  // cycle, so a write never meets another write.
  assign push_high = push_valid & (stage_count == 2'd1) & ~pop_lone;
  assign push_low  = push_valid & ~push_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
    end else if (push_high) begin
      stage_count <= 2'd2;
    end else if (push_low) begin
      stage_count <= 2'd1;
    end else if (pop_lone || stage_count == 2'd2) begin
      stage_count <= '0;
    end
  end

  // The stage gates open on any offered record while their half holds
  // nothing live, so that the late admission result stays off the gate
  // enables. A record that is then refused leaves the count unchanged.
  assign stage_low_open  = push_offer & ((stage_count != 2'd1) | pop_lone);
  assign stage_high_open = push_offer;

  pearl_clock_gate u_stage_low_gate (
    .clk         (clk),
    .enable      (stage_low_open),
    .test_enable (scan_en),
    .clk_gated   (stage_low_clk)
  );

  pearl_clock_gate u_stage_high_gate (
    .clk         (clk),
    .enable      (stage_high_open),
    .test_enable (scan_en),
    .clk_gated   (stage_high_clk)
  );

  always_ff @(posedge stage_low_clk) begin
    stage_low_data  <= push_data;
    stage_low_flags <= push_flags;
  end

  always_ff @(posedge stage_high_clk) begin
    stage_high_data  <= push_data;
    stage_high_flags <= push_flags;
  end

  // ----------------------------------------------------------------------
  // Port slots
  // ----------------------------------------------------------------------

  // Pointers and the word count follow the port flops a cycle late, so that
  // no count sits behind the late push and pop decisions.
  assign words_waiting = port_write | (stored_words > {8'd0, port_read});
  assign read_address  = port_read ? read_pointer + 8'd1 : read_pointer;

  // Reads are issued only while capture has room for the word two cycles on:
  // at most two words may be captured or in flight at once.
  assign words_held = {2'd0, word_valid[0]} + {2'd0, word_valid[1]} + {2'd0, |capture_pending} + {2'd0, port_read} - {2'd0, word_freed};
  assign read_next  = ~push_high & words_waiting & (words_held <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable   <= 1'b0;
      port_write    <= 1'b0;
      port_read     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_words  <= '0;
      fill_slot     <= 1'b0;
    end else begin
      port_enable   <= push_high | read_next;
      port_write    <= push_high;
      port_read     <= read_next;
      write_pointer <= write_pointer + {7'd0, port_write};
      read_pointer  <= read_pointer + {7'd0, port_read};
      stored_words  <= stored_words + {8'd0, port_write} - {8'd0, port_read};
      if (read_next) begin
        fill_slot <= ~fill_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_high) begin
      port_address <= write_pointer;
    end else if (read_next) begin
      port_address <= read_address;
      port_slot    <= fill_slot;
    end
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  assign write_word = {stage_high_data, stage_low_data};
  assign write_tags = {stage_high_flags, 29'd0, stage_low_flags, 29'd0};

  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data
    pearl_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (port_enable),
      .write_enable (port_write),
      .address      (port_address),
      .write_data   (write_word[m*128 +: 128]),
      .read_data    (read_word[m*128 +: 128])
    );
  end

  pearl_sram_256x64 u_tag_sram (
    .clk          (clk),
    .chip_enable  (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (write_tags),
    .read_data    (read_tags)
  );

  // ----------------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending <= '0;
    end else begin
      capture_pending <= {port_read & port_slot, port_read & ~port_slot};
    end
  end

  // The macro output is unknown in any cycle after a cycle without a read,
  // so the capture flops take nothing but the macro pins and an enable.
  for (genvar s = 0; s < 2; s++) begin : g_capture
    logic                 capture_clk;
    logic [WORD_BITS-1:0] data;
    logic [5:0]           flags;

    pearl_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_pending[s]),
      .test_enable (scan_en),
      .clk_gated   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      data  <= read_word;
      flags <= {read_tags[63:61], read_tags[31:29]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      head_slot  <= 1'b0;
      head_half  <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (capture_pending[s]) begin
          word_valid[s] <= 1'b1;
        end else if (word_freed && head_slot == 1'(s)) begin
          word_valid[s] <= 1'b0;
        end
      end
      if (pop_capture) begin
        head_half <= ~head_half;
      end
      if (word_freed) begin
        head_slot <= ~head_slot;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Fill count
  // ----------------------------------------------------------------------

  // The count also follows a cycle late. The output adds back the push and
  // pop of the last cycle, so it is exact and still formed from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed       <= 1'b0;
      popped       <= 1'b0;
      free_settled <= 10'(BUFFER_RECORDS);
      empty        <= 1'b1;
    end else begin
      pushed       <= push_valid;
      popped       <= pop;
      free_settled <= free_records;
      empty        <= ~push_valid & (empty | (pop & (free_records == 10'(BUFFER_RECORDS - 1))));
    end
  end

  assign free_records = free_settled - {9'd0, pushed} + {9'd0, popped};
  assign free_fewer   = free_settled - 10'd1;

  // A section fits when numPrb + 1 <= free. The three cases of the last
  // cycle's push and pop are compared apart and then selected.
  always_comb begin
    case ({pushed, popped})
      2'b01:   section_fits = {2'd0, section_count} <= free_settled;
      2'b10:   section_fits = {2'd0, section_count} < free_fewer;
      default: section_fits = {2'd0, section_count} < free_settled;
    endcase
  end

endmodule
