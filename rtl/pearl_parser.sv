// ----------------------------------------------------------------------
// pearl_parser.sv    Ring ingress section parser and PRB aligner
// ----------------------------------------------------------------------

module pearl_parser
  import pearl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   width,

  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic [31:0]  rx_keep,
  input  logic         rx_last,
  input  logic         link_up,

  output logic         cmp_valid,
  output logic         cmp_header,
  output logic         cmp_last,
  output logic         cmp_short,
  output logic [391:0] cmp_data,
  output logic [4:0]   cmp_width,

  output logic         match_valid,
  output logic [14:0]  match_beam,
  output logic [9:0]   match_start,
  output logic [10:0]  match_end,

  output logic         rx_section,
  output logic         discard_section
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int DEPTH         = 4;
  localparam int POINTER_BITS  = 2;
  localparam int BEAT_BITS     = 8 * BEAT_BYTES;
  localparam int WINDOW_BYTES  = BEAT_BYTES - 1 + MAX_PRB_BYTES;
  localparam int TAIL_BYTES    = WINDOW_BYTES - 2 * BEAT_BYTES;
  localparam int RECORD_BYTES  = MAX_PRB_BYTES;
  localparam int OUTPUT_BITS   = 8 * RECORD_BYTES;

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_BODY,
    PHASE_SKIP,
    PHASE_CLOSE
  } phase_t;

  // ----------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------

  logic [BEAT_BITS-1:0]    beat_data [DEPTH];
  logic [5:0]              beat_size [DEPTH];
  logic                    beat_last [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic [1:0]              pops;

  logic resync;
  logic packet_open;
  logic end_pending;

  // Valid bytes of a tlast beat
  logic [5:0] keep_count;

  always_comb begin
    keep_count = 6'(BEAT_BYTES);
    for (int b = BEAT_BYTES - 1; b >= 0; b--) begin
      if (!rx_keep[b]) begin
        keep_count = 6'(b);
      end
    end
  end

  // Beat admission
  logic beat_in;
  logic buffer_full;
  logic beat_taken;
  logic beat_lost;
  logic end_written;
  logic buffer_write;

  assign beat_in      = rx_valid & link_up & ~resync;
  assign buffer_full  = occupancy == (POINTER_BITS + 1)'(DEPTH);
  assign beat_taken   = beat_in & ~end_pending & ~buffer_full;
  assign beat_lost    = beat_in & (end_pending | buffer_full);
  assign end_written  = end_pending & ~buffer_full;
  assign buffer_write = beat_taken | end_written;

  // A packet cut by link-down or overflow is closed by a zero-length tlast
  // beat written behind it, so the read side ends its section short there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync      <= 1'b1;
      packet_open <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      if (!link_up) begin
        resync <= 1'b1;
      end else if (rx_valid && resync && rx_last) begin
        resync <= 1'b0;
      end else if (beat_lost && !rx_last) begin
        resync <= 1'b1;
      end

      if (!link_up || beat_lost) begin
        packet_open <= 1'b0;
      end else if (beat_taken) begin
        packet_open <= ~rx_last;
      end

      if (packet_open && (!link_up || beat_lost)) begin
        end_pending <= 1'b1;
      end else if (end_written) begin
        end_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (buffer_write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Buffer entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = buffer_write && write_pointer == POINTER_BITS'(entry);

    always_ff @(posedge clk) begin
      if (entry_write) begin
        beat_last[entry] <= end_pending | rx_last;
        beat_size[entry] <= end_pending ? 6'd0 : (rx_last ? keep_count : 6'(BEAT_BYTES));
      end
    end

    pearl_clock_gate data_gate (
      .clk         (clk),
      .enable      (beat_taken && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    logic [BEAT_BITS-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= rx_data;
    end

    assign beat_data[entry] = entry_data;
  end

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------

  phase_t     phase;
  logic [4:0] offset;
  logic [7:0] remaining;
  logic [5:0] prb_length;
  logic [4:0] section_width;

  // Head beats
  logic [2:0] present;
  logic [2:0] head_last;
  logic [5:0] head_size [3];
  logic [2:0] tail;
  logic [7:0] head_count;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      present[k]   = occupancy > (POINTER_BITS + 1)'(k);
      head_last[k] = beat_last[read_pointer + POINTER_BITS'(k)];
      head_size[k] = beat_size[read_pointer + POINTER_BITS'(k)];
    end
    tail[0]    = present[0] & head_last[0];
    tail[1]    = present[1] & ~head_last[0] & head_last[1];
    tail[2]    = present[2] & ~head_last[0] & ~head_last[1] & head_last[2];
    head_count = beat_data[read_pointer][8*HDR_COUNT +: 8];
  end

  // Record end within the head beats
  logic [6:0] record_end;
  logic [1:0] consumed;

  assign record_end = 7'(offset) + 7'(prb_length);
  assign consumed   = record_end[6:5];

  // Body record fit, cut or wait
  logic       fit;
  logic       cut;
  logic [1:0] cut_pops;

  always_comb begin
    fit      = 1'b0;
    cut      = 1'b0;
    cut_pops = 2'd0;
    if (!present[0]) begin
      fit = 1'b0;
    end else if (head_last[0]) begin
      fit      = record_end <= 7'(head_size[0]);
      cut      = ~fit;
      cut_pops = 2'd1;
    end else if (record_end <= 7'd32) begin
      fit = 1'b1;
    end else if (!present[1]) begin
      fit = 1'b0;
    end else if (head_last[1]) begin
      fit      = record_end <= 7'd32 + 7'(head_size[1]);
      cut      = ~fit;
      cut_pops = 2'd2;
    end else if (record_end <= 7'd64) begin
      fit = 1'b1;
    end else if (!present[2]) begin
      fit = 1'b0;
    end else if (head_last[2]) begin
      fit      = record_end <= 7'd64 + 7'(head_size[2]);
      cut      = ~fit;
      cut_pops = 2'd3;
    end else begin
      fit = 1'b1;
    end
  end

  logic       emit_header;
  logic       emit_prb;
  logic       emit_marker;
  logic       discard;
  phase_t     phase_next;
  logic [4:0] offset_next;

  always_comb begin
    emit_header = 1'b0;
    emit_prb    = 1'b0;
    emit_marker = 1'b0;
    discard     = 1'b0;
    pops        = 2'd0;
    phase_next  = phase;
    offset_next = offset;

    unique case (phase)
      PHASE_HEADER: begin
        if (present[0]) begin
          if (head_last[0] && head_size[0] < 6'(HEADER_BYTES)) begin
            pops = 2'd1;
          end else if (head_count == 8'd0) begin
            discard    = 1'b1;
            pops       = 2'd1;
            phase_next = head_last[0] ? PHASE_HEADER : PHASE_SKIP;
          end else begin
            emit_header = 1'b1;
            offset_next = 5'(HEADER_BYTES);
            phase_next  = PHASE_BODY;
          end
        end
      end

      PHASE_BODY: begin
        if (cut) begin
          emit_marker = 1'b1;
          pops        = cut_pops;
          offset_next = 5'd0;
          phase_next  = PHASE_HEADER;
        end else if (fit && remaining == 8'd1) begin
          emit_prb    = 1'b1;
          offset_next = 5'd0;
          if (tail[0]) begin
            pops       = 2'd1;
            phase_next = PHASE_HEADER;
          end else if (tail[1]) begin
            pops       = 2'd2;
            phase_next = PHASE_HEADER;
          end else if (tail[2]) begin
            pops       = 2'd3;
            phase_next = PHASE_HEADER;
          end else begin
            pops       = consumed;
            phase_next = PHASE_SKIP;
          end
        end else if (fit) begin
          emit_prb    = 1'b1;
          pops        = consumed;
          offset_next = record_end[4:0];
          // A PRB that ends exactly at the end of a full tlast beat leaves
          // nothing of the packet, so the marker goes out next cycle.
          if ((tail[0] && consumed != 2'd0) || (tail[1] && consumed == 2'd2)) begin
            offset_next = 5'd0;
            phase_next  = PHASE_CLOSE;
          end
        end
      end

      PHASE_SKIP: begin
        if (present[0]) begin
          pops = 2'd1;
          if (head_last[0]) begin
            phase_next = PHASE_HEADER;
          end
        end
      end

      PHASE_CLOSE: begin
        emit_marker = 1'b1;
        phase_next  = PHASE_HEADER;
      end

      default: begin
        phase_next = PHASE_HEADER;
      end
    endcase
  end

  // Read state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= PHASE_HEADER;
      offset        <= 5'd0;
      read_pointer  <= '0;
      occupancy     <= '0;
      remaining     <= 8'd0;
      prb_length    <= 6'd0;
      section_width <= 5'(WIDTH_DEFAULT);
    end else begin
      phase        <= phase_next;
      offset       <= offset_next;
      read_pointer <= read_pointer + POINTER_BITS'(pops);
      occupancy    <= occupancy + (POINTER_BITS + 1)'(buffer_write) - (POINTER_BITS + 1)'(pops);
      if (emit_header) begin
        remaining     <= head_count;
        prb_length    <= 6'd1 + 6'd3 * 6'(width);
        section_width <= width;
      end else if (emit_prb) begin
        remaining <= remaining - 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Record window
  // ----------------------------------------------------------------------

  logic                      record_valid;
  logic                      record_header;
  logic                      record_last;
  logic                      record_short;
  logic [4:0]                record_offset;
  logic [8*WINDOW_BYTES-1:0] window;
  logic                      window_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid    <= 1'b0;
      match_valid     <= 1'b0;
      rx_section      <= 1'b0;
      discard_section <= 1'b0;
    end else begin
      record_valid    <= emit_header | emit_prb | emit_marker;
      match_valid     <= emit_header;
      rx_section      <= emit_header;
      discard_section <= discard;
    end
  end

  always_ff @(posedge clk) begin
    record_header <= emit_header;
    record_last   <= emit_marker | (emit_prb && remaining == 8'd1);
    record_short  <= emit_marker;
    record_offset <= offset;
  end

  pearl_clock_gate window_gate (
    .clk         (clk),
    .enable      (emit_header | emit_prb),
    .test_enable (scan_en),
    .clk_gated   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {beat_data[read_pointer + POINTER_BITS'(2)][8*TAIL_BYTES-1:0],
               beat_data[read_pointer + POINTER_BITS'(1)],
               beat_data[read_pointer]};
  end

  // Match request, one cycle ahead of the header record. The section's
  // last PRB is added here on 11 bits, which keeps the adder out of the
  // matcher's compare stage.
  logic [9:0] head_start;

  assign head_start = {beat_data[read_pointer][8*HDR_START_HIGH +: 2], beat_data[read_pointer][8*HDR_START_LOW +: 8]};

  always_ff @(posedge clk) begin
    if (emit_header) begin
      match_end <= 11'(head_start) + 11'(head_count) - 11'd1;
    end
  end

  assign match_start = {window[8*HDR_START_HIGH +: 2], window[8*HDR_START_LOW +: 8]};
  assign match_beam  = {window[8*HDR_BEAM_HIGH +: 7], window[8*HDR_BEAM_LOW +: 8]};

  // ----------------------------------------------------------------------
  // Byte aligner
  // ----------------------------------------------------------------------

  logic [OUTPUT_BITS-1:0]    shifted;
  logic                      output_clk;

  assign shifted = OUTPUT_BITS'(window >> (8 * record_offset));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmp_header <= record_header;
    cmp_last   <= record_last;
    cmp_short  <= record_short;
    cmp_width  <= section_width;
  end

  pearl_clock_gate output_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .clk_gated   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cmp_data <= record_short ? '0 : shifted;
  end

endmodule
