// ----------------------------------------------------------------------
// pearl_recompress.sv    Block floating point recompression to egress width
// ----------------------------------------------------------------------

module pearl_recompress
  import pearl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         mrg_valid,
  output logic                         mrg_ready,
  input  logic [RECORD_BITS-1:0]       mrg_data,
  input  logic [TAG_BITS-1:0]          mrg_tag,
  input  logic                         mrg_wrap,
  input  logic [4:0]                   mrg_width,

  output logic                         rcp_valid,
  input  logic                         rcp_ready,
  output logic [8*MAX_PRB_BYTES-1:0]   rcp_data,
  output logic [5:0]                   rcp_count,
  output logic                         rcp_header,
  output logic                         rcp_end,
  output logic                         rcp_wrap,
  output logic [3:0]                   rcp_width_code
);

  localparam int WIDTHS       = WIDTH_MAX - WIDTH_MIN + 1;
  localparam int EXPONENTS    = WIDTH_MAX - WIDTH_MIN + 1;
  localparam int GROUP_VALUES = 4;
  localparam int GROUPS       = VALUES_PER_PRB / GROUP_VALUES;
  localparam int STREAM_BITS  = 8 * MAX_PRB_BYTES;

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage1_ready;
  logic stage2_ready;
  logic stage3_ready;
  logic stage1_load;
  logic stage2_load;
  logic stage3_load;

  assign stage3_ready = ~stage3_valid | rcp_ready;
  assign stage2_ready = ~stage2_valid | stage3_ready;
  assign stage1_ready = ~stage1_valid | stage2_ready;
  assign mrg_ready    = stage1_ready;

  assign stage1_load = mrg_valid & stage1_ready;
  assign stage2_load = stage1_valid & stage2_ready;
  assign stage3_load = stage2_valid & stage3_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (stage1_ready) begin
        stage1_valid <= mrg_valid;
      end
      if (stage2_ready) begin
        stage2_valid <= stage1_valid;
      end
      if (stage3_ready) begin
        stage3_valid <= stage2_valid;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1: sign change mask
  // ----------------------------------------------------------------------

  logic              input_header;
  logic              input_marker;
  logic              input_prb;
  logic [WIDTHS-1:0] input_width_select;
  logic [WIDTHS-1:0] input_width_at_most;
  logic [5:0]        input_count;
  logic [14:0]       sign_change;

  assign input_header = mrg_tag[TAG_HEADER];
  assign input_marker = mrg_tag[TAG_SHORT] & ~mrg_tag[TAG_HEADER];
  assign input_prb    = ~input_header & ~input_marker;

  // Headers and markers select no width, which gives them exponent 0
  always_comb begin
    for (int w = 0; w < WIDTHS; w++) begin
      input_width_select[w]  = input_prb & (mrg_width == 5'(w + WIDTH_MIN));
      input_width_at_most[w] = input_prb & (mrg_width <= 5'(w + WIDTH_MIN));
    end
  end

  always_comb begin
    if (input_header) begin
      input_count = 6'(HEADER_BYTES);
    end else if (input_prb) begin
      input_count = 6'(1 + 3 * mrg_width);
    end else begin
      input_count = '0;
    end
  end

  // Bit i is set when some value needs more than i + 1 bits
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      logic [VALUES_PER_PRB-1:0] column;
      for (int k = 0; k < VALUES_PER_PRB; k++) begin
        column[k] = mrg_data[16*k+i+1] ^ mrg_data[16*k+i];
      end
      sign_change[i] = |column;
    end
  end

  logic                   stage1_clock;
  logic [RECORD_BITS-1:0] stage1_value;
  logic [14:0]            stage1_change       [GROUPS];
  logic [WIDTHS-1:0]      stage1_width_at_most [GROUPS];
  logic [WIDTHS-1:0]      stage1_width_select;
  logic                   stage1_header;
  logic                   stage1_prb;
  logic                   stage1_end;
  logic                   stage1_wrap;
  logic [3:0]             stage1_width_code;
  logic [5:0]             stage1_count;

  pearl_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .clk_gated   (stage1_clock)
  );

  // Mask and width are registered once per group of four values, so that each
  // group finds its own copy of the exponent without a PRB-wide fanout.
  always_ff @(posedge stage1_clock) begin
    stage1_value        <= mrg_data;
    for (int g = 0; g < GROUPS; g++) begin
      stage1_change[g]        <= sign_change;
      stage1_width_at_most[g] <= input_width_at_most;
    end
    stage1_width_select <= input_width_select;
    stage1_header       <= input_header;
    stage1_prb          <= input_prb;
    stage1_end          <= mrg_tag[TAG_LAST] | input_marker;
    stage1_wrap         <= mrg_wrap;
    stage1_width_code   <= mrg_width[3:0];
    stage1_count        <= input_count;
  end

  // ----------------------------------------------------------------------
  // Stage 2: exponent and shift
  // ----------------------------------------------------------------------

  logic [EXPONENTS-1:0]      exponent_select [GROUPS];
  logic [RECORD_BITS-1:0]    shifted;
  logic [VALUES_PER_PRB-1:0] round_bits;
  logic [3:0]                exponent_code;

  // The exponent is at least j when a value needing i + 2 bits meets W' <= i + 2 - j
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [EXPONENTS-1:1] at_least;
      at_least = '0;
      for (int j = 1; j < EXPONENTS; j++) begin
        for (int i = j + WIDTH_MIN - 2; i < 15; i++) begin
          at_least[j] = at_least[j] | (stage1_change[g][i] & stage1_width_at_most[g][i+2-j-WIDTH_MIN]);
        end
      end
      exponent_select[g][0] = ~at_least[1];
      for (int j = 1; j < EXPONENTS - 1; j++) begin
        exponent_select[g][j] = at_least[j] & ~at_least[j+1];
      end
      exponent_select[g][EXPONENTS-1] = at_least[EXPONENTS-1];
    end
  end

  always_comb begin
    for (int k = 0; k < VALUES_PER_PRB; k++) begin
      logic [15:0] value;
      logic [15:0] result;
      logic        round_bit;
      value     = stage1_value[16*k +: 16];
      result    = '0;
      round_bit = 1'b0;
      for (int j = 0; j < EXPONENTS; j++) begin
        if (exponent_select[k/GROUP_VALUES][j]) begin
          result = result | 16'($signed(value) >>> j);
        end
      end
      for (int j = 1; j < EXPONENTS; j++) begin
        round_bit = round_bit | (exponent_select[k/GROUP_VALUES][j] & value[j-1]);
      end
      shifted[16*k +: 16] = result;
      round_bits[k]       = round_bit;
    end
  end

  always_comb begin
    exponent_code = '0;
    for (int j = 0; j < EXPONENTS; j++) begin
      if (exponent_select[0][j]) begin
        exponent_code = exponent_code | 4'(j);
      end
    end
  end

  logic                      stage2_clock;
  logic [RECORD_BITS-1:0]    stage2_value;
  logic [VALUES_PER_PRB-1:0] stage2_round;
  logic [3:0]                stage2_exponent;
  logic [WIDTHS-1:0]         stage2_width_select [GROUPS];
  logic                      stage2_header;
  logic                      stage2_prb;
  logic                      stage2_end;
  logic                      stage2_wrap;
  logic [3:0]                stage2_width_code;
  logic [5:0]                stage2_count;

  pearl_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .clk_gated   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_value      <= shifted;
    stage2_round      <= round_bits;
    stage2_exponent   <= exponent_code;
    for (int g = 0; g < GROUPS; g++) begin
      stage2_width_select[g] <= stage1_width_select;
    end
    stage2_header     <= stage1_header;
    stage2_prb        <= stage1_prb;
    stage2_end        <= stage1_end;
    stage2_wrap       <= stage1_wrap;
    stage2_width_code <= stage1_width_code;
    stage2_count      <= stage1_count;
  end

  // ----------------------------------------------------------------------
  // Stage 3: round, saturate and pack the mantissa stream
  // ----------------------------------------------------------------------

  logic [RECORD_BITS-1:0]    rounded;
  logic [VALUES_PER_PRB-1:0] overflow [WIDTHS];
  logic [STREAM_BITS-1:0]    packed_item;

  // A shifted mantissa fits in W' bits, so a positive one overflows exactly when
  // the round carry reaches bit W' - 1. It then lands on 2^(W'-1), and inverting
  // its low W' bits gives the saturated 2^(W'-1) - 1. Each width keeps its own
  // overflow bit so that no width select sits between the carry and the pack,
  // and the carry looks ahead over 4-bit blocks.
  always_comb begin
    for (int k = 0; k < VALUES_PER_PRB; k++) begin
      logic [15:0] value;
      logic [15:0] carry;
      logic [3:0]  block_ones;
      value = stage2_value[16*k +: 16];
      for (int q = 0; q < 4; q++) begin
        block_ones[q] = &value[4*q +: 4];
      end
      for (int b = 0; b < 16; b++) begin
        carry[b] = stage2_round[k];
        for (int q = 0; q < b / 4; q++) begin
          carry[b] = carry[b] & block_ones[q];
        end
        for (int i = 4 * (b / 4); i < b; i++) begin
          carry[b] = carry[b] & value[i];
        end
      end
      rounded[16*k +: 16] = value ^ carry;
      for (int w = WIDTH_MIN; w <= WIDTH_MAX; w++) begin
        overflow[w-WIDTH_MIN][k] = ~value[15] & carry[w-1];
      end
    end
  end

  // Stream bit s lands in bit 7 - s mod 8 of byte 1 + s / 8
  always_comb begin
    packed_item = '0;
    for (int w = WIDTH_MIN; w <= WIDTH_MAX; w++) begin
      for (int s = 0; s < VALUES_PER_PRB * w; s++) begin
        packed_item[8 + 8*(s/8) + 7 - s%8] = packed_item[8 + 8*(s/8) + 7 - s%8]
          | (stage2_width_select[(s/w)/GROUP_VALUES][w-WIDTH_MIN]
             & (rounded[16*(s/w) + w - 1 - s%w] ^ overflow[w-WIDTH_MIN][s/w]));
      end
    end
    for (int b = 0; b < 4; b++) begin
      packed_item[b] = packed_item[b] | (stage2_prb & stage2_exponent[b]);
    end
    for (int i = 0; i < 8 * HEADER_BYTES; i++) begin
      packed_item[i] = packed_item[i] | (stage2_header & stage2_value[i]);
    end
  end

  logic stage3_clock;

  pearl_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (stage3_load),
    .test_enable (scan_en),
    .clk_gated   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    rcp_data   <= packed_item;
    rcp_count  <= stage2_count;
    rcp_header <= stage2_header;
    rcp_end    <= stage2_end;
    rcp_wrap   <= stage2_wrap;
    rcp_width_code <= stage2_width_code;
  end

  assign rcp_valid = stage3_valid;

endmodule
