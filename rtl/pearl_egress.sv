// ----------------------------------------------------------------------
// pearl_egress.sv    Ring transmit port with arbitration and rate limit
// ----------------------------------------------------------------------

module pearl_egress
  import pearl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         link_up,

  input  logic                         own_valid,
  output logic                         own_ready,
  input  logic [8*BEAT_BYTES-1:0]      own_data,
  input  logic [BEAT_BYTES-1:0]        own_keep,
  input  logic                         own_last,

  input  logic                         wrap_valid,
  output logic                         wrap_ready,
  input  logic [8*BEAT_BYTES-1:0]      wrap_data,
  input  logic [BEAT_BYTES-1:0]        wrap_keep,
  input  logic                         wrap_last,

  output logic                         tx_tvalid,
  output logic [8*BEAT_BYTES-1:0]      tx_tdata,
  output logic [BEAT_BYTES-1:0]        tx_tkeep,
  output logic                         tx_tlast,

  output logic                         tx_own,
  output logic                         tx_wrap,
  output logic                         discard_own,
  output logic                         discard_wrap
);

  localparam int BEAT_BITS  = 8 * BEAT_BYTES;
  localparam int DEPTH      = 4;
  localparam int ENTRY_BITS = BEAT_BITS + BEAT_BYTES + 2;

  // ----------------------------------------------------------------------
  // Input arbitration at packet boundaries
  // ----------------------------------------------------------------------

  logic                   room;
  logic                   input_open;
  logic                   select_wrap;
  logic                   prefer_wrap;
  logic                   input_valid;
  logic                   input_take;
  logic                   input_last;
  logic [ENTRY_BITS-1:0]  input_entry;
  logic                   next_open;
  logic                   next_prefer_wrap;

  // The source of the next packet is chosen a cycle ahead from the valids, so
  // that the 290-bit input select and both readies come from flops.
  assign own_ready  = room & ~select_wrap;
  assign wrap_ready = room & select_wrap;

  assign input_valid = select_wrap ? wrap_valid : own_valid;
  assign input_last  = select_wrap ? wrap_last : own_last;
  assign input_take  = input_valid & room;
  assign input_entry = select_wrap ? {1'b1, wrap_last, wrap_keep, wrap_data}
                                   : {1'b0, own_last, own_keep, own_data};

  assign next_open        = input_take ? ~input_last : input_open;
  assign next_prefer_wrap = (input_take & ~input_open) ? ~select_wrap : prefer_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_open  <= 1'b0;
      select_wrap <= 1'b0;
      prefer_wrap <= 1'b0;
    end else begin
      input_open  <= next_open;
      prefer_wrap <= next_prefer_wrap;
      if (!next_open) begin
        select_wrap <= wrap_valid & (next_prefer_wrap | ~own_valid);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Beat FIFO with bypass when empty
  // ----------------------------------------------------------------------

  logic [ENTRY_BITS-1:0]  fifo_entry [DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fifo_count;
  logic                   fifo_empty;
  logic                   head_valid;
  logic [ENTRY_BITS-1:0]  head_entry;
  logic                   head_wrap;
  logic                   head_last;
  logic                   consume;
  logic                   fifo_write;
  logic                   fifo_read;

  assign head_valid = ~fifo_empty | input_take;
  assign head_entry = fifo_empty ? input_entry : fifo_entry[read_pointer];
  assign head_wrap  = head_entry[ENTRY_BITS-1];
  assign head_last  = head_entry[ENTRY_BITS-2];

  assign fifo_write = input_take & ~(fifo_empty & consume);
  assign fifo_read  = consume & ~fifo_empty;

  logic [2:0] next_count;

  assign next_count = fifo_count + 3'(fifo_write) - 3'(fifo_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      fifo_empty    <= 1'b1;
      room          <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= next_count;
      fifo_empty <= (next_count == '0);
      room       <= (next_count < 3'(DEPTH));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;

    pearl_clock_gate entry_gate (
      .clk         (clk),
      .enable      (fifo_write & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= input_entry;
    end

    assign fifo_entry[i] = stored;
  end

  // ----------------------------------------------------------------------
  // Link rules and closing beat
  // ----------------------------------------------------------------------

  logic started;
  logic need_close;
  logic allow;
  logic output_open;
  logic output_wrap;
  logic drop_rest;
  logic head_first;
  logic cut;
  logic drop_beat;
  logic send_close;
  logic send_head;
  logic send_beat;

  assign head_first = ~output_open & ~drop_rest;
  assign cut        = output_open & ~link_up;
  assign drop_beat  = head_valid & (~link_up | drop_rest);
  assign send_close = need_close & link_up & started & allow;
  assign send_head  = head_valid & link_up & ~drop_rest & ~need_close & started & allow;
  assign consume    = drop_beat | send_head;
  assign send_beat  = send_close | send_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started     <= 1'b0;
      need_close  <= 1'b1;
      output_open <= 1'b0;
      output_wrap <= 1'b0;
      drop_rest   <= 1'b0;
    end else begin
      started <= 1'b1;

      if (!link_up) begin
        need_close <= 1'b1;
      end else if (send_close) begin
        need_close <= 1'b0;
      end

      if (cut) begin
        output_open <= 1'b0;
      end else if (send_head) begin
        output_open <= ~head_last;
        if (head_first) begin
          output_wrap <= head_wrap;
        end
      end

      if (drop_beat && head_last) begin
        drop_rest <= 1'b0;
      end else if (cut || (drop_beat && head_first)) begin
        drop_rest <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Ring output register and 5 in 8 limit
  // ----------------------------------------------------------------------

  // The send decision loads the pin register directly, and the limit counts
  // the pin's own valid cycles.
  logic [4:0] history;
  logic [2:0] recent;

  always_comb begin
    recent = 3'(tx_tvalid);
    for (int i = 0; i < 5; i++) begin
      recent = recent + 3'(history[i]);
    end
  end

  // Keep and last are reset so that the pins are never unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
      tx_tkeep  <= '0;
      tx_tlast  <= 1'b0;
      history   <= '0;
      allow     <= 1'b1;
    end else begin
      tx_tvalid <= send_beat;
      history   <= {history[3:0], tx_tvalid};
      allow     <= send_beat ? (recent <= 3'd3) : (recent <= 3'd4);
      if (send_close) begin
        tx_tkeep <= '0;
        tx_tlast <= 1'b1;
      end else if (send_head) begin
        tx_tkeep <= head_entry[BEAT_BITS +: BEAT_BYTES];
        tx_tlast <= head_last;
      end
    end
  end

  logic output_clock;

  pearl_clock_gate output_gate (
    .clk         (clk),
    .enable      (send_beat),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    tx_tdata <= send_close ? '0 : head_entry[BEAT_BITS-1:0];
  end

  // ----------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_own       <= 1'b0;
      tx_wrap      <= 1'b0;
      discard_own  <= 1'b0;
      discard_wrap <= 1'b0;
    end else begin
      tx_own       <= send_head & head_first & ~head_wrap;
      tx_wrap      <= send_head & head_first & head_wrap;
      discard_own  <= (cut & ~output_wrap) | (drop_beat & head_first & ~head_wrap);
      discard_wrap <= (cut & output_wrap) | (drop_beat & head_first & head_wrap);
    end
  end

endmodule
