// ----------------------------------------------------------------------
// pearl_decompress.sv    Block floating point PRB decompressor
// ----------------------------------------------------------------------

module pearl_decompress
  import pearl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cmp_valid,
  input  logic                   cmp_header,
  input  logic                   cmp_last,
  input  logic                   cmp_short,
  input  logic [391:0]           cmp_data,
  input  logic [4:0]             cmp_width,

  output logic                   unpack_valid,
  output logic                   unpack_header,
  output logic                   unpack_last,
  output logic                   unpack_short,
  output logic [RECORD_BITS-1:0] dec_data
);

  // ----------------------------------------------------------------------
  // Unpack
  // ----------------------------------------------------------------------

  // Width select
  logic [WIDTH_MAX:WIDTH_MIN] width_is;

  always_comb begin
    for (int w = WIDTH_MIN; w <= WIDTH_MAX; w++) begin
      width_is[w] = cmp_width == 5'(w);
    end
  end

  // Each mantissa is placed at the top of its 16-bit lane, so that the
  // shift below covers both the width and the exponent.
  logic [15:0] aligned [VALUES_PER_PRB];

  always_comb begin
    for (int k = 0; k < VALUES_PER_PRB; k++) begin
      for (int j = 0; j < 16; j++) begin
        aligned[k][15 - j] = 1'b0;
        for (int w = WIDTH_MIN; w <= WIDTH_MAX; w++) begin
          if (j < w) begin
            aligned[k][15 - j] |= width_is[w] & cmp_data[8 * (1 + (k * w + j) / 8) + 7 - (k * w + j) % 8];
          end
        end
      end
    end
  end

  // Shift by exponent plus width minus 16
  logic [4:0] scale;
  logic [3:0] left_next;
  logic [3:0] right_next;

  assign scale = 5'(cmp_data[3:0]) + cmp_width;

  always_comb begin
    left_next  = 4'd0;
    right_next = 4'd0;
    if (!cmp_header) begin
      if (scale > 5'd16) begin
        left_next = 4'(scale - 5'd16);
      end else begin
        right_next = 4'(5'd16 - scale);
      end
    end
  end

  // Stage registers
  logic [15:0] value [VALUES_PER_PRB];
  logic [3:0]  shift_left;
  logic [3:0]  shift_right;
  logic        unpack_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    unpack_header <= cmp_header;
    unpack_last   <= cmp_last;
    unpack_short  <= cmp_short;
  end

  pearl_clock_gate unpack_gate (
    .clk         (clk),
    .enable      (cmp_valid),
    .test_enable (scan_en),
    .clk_gated   (unpack_clk)
  );

  // Header records keep their bytes in the low lanes with no shift
  always_ff @(posedge unpack_clk) begin
    for (int k = 0; k < VALUES_PER_PRB; k++) begin
      if (!cmp_header) begin
        value[k] <= aligned[k];
      end else if (k < HEADER_BYTES / 2) begin
        value[k] <= cmp_data[16*k +: 16];
      end else begin
        value[k] <= 16'd0;
      end
    end
    shift_left  <= left_next;
    shift_right <= right_next;
  end

  // ----------------------------------------------------------------------
  // Scale and saturate
  // ----------------------------------------------------------------------

  logic [RECORD_BITS-1:0]    scaled;
  logic [15:0]               shifted_left  [VALUES_PER_PRB];
  logic [15:0]               shifted_right [VALUES_PER_PRB];
  logic [VALUES_PER_PRB-1:0] overflow;
  logic [14:0]               reach;

  // Any bit within the shift distance below the sign that differs from it
  // would be lost, so the value saturates.
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      reach[i] = 5'(i) + 5'(shift_left) >= 5'd15;
    end
  end

  always_comb begin
    for (int k = 0; k < VALUES_PER_PRB; k++) begin
      shifted_left[k]  = value[k] << shift_left;
      shifted_right[k] = 16'(signed'(value[k]) >>> shift_right);
      overflow[k]      = |(reach & (value[k][14:0] ^ {15{value[k][15]}}));

      if (shift_right != 4'd0) begin
        scaled[16*k +: 16] = shifted_right[k];
      end else if (overflow[k]) begin
        scaled[16*k +: 16] = value[k][15] ? 16'h8000 : 16'h7fff;
      end else begin
        scaled[16*k +: 16] = shifted_left[k];
      end
    end
  end

  // Output register
  logic output_clk;

  pearl_clock_gate output_gate (
    .clk         (clk),
    .enable      (unpack_valid),
    .test_enable (scan_en),
    .clk_gated   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dec_data <= scaled;
  end

endmodule
