// ----------------------------------------------------------------------
// pearl_wrap_stage.sv    Register slice on the wrap bus
// ----------------------------------------------------------------------

module pearl_wrap_stage
  import pearl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [8*BEAT_BYTES-1:0]      in_data,
  input  logic [BEAT_BYTES-1:0]        in_keep,
  input  logic                         in_last,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [8*BEAT_BYTES-1:0]      out_data,
  output logic [BEAT_BYTES-1:0]        out_keep,
  output logic                         out_last
);

  localparam int ENTRY_BITS = 8 * BEAT_BYTES + BEAT_BYTES + 1;

  logic                  spare_valid;
  logic [ENTRY_BITS-1:0] spare_entry;
  logic                  main_free;
  logic                  main_load;
  logic                  spare_load;

  // Both sides see only flops, so neither ready nor valid crosses the slice
  assign in_ready   = ~spare_valid;
  assign main_free  = ~out_valid | out_ready;
  assign main_load  = main_free & (spare_valid | in_valid);
  assign spare_load = ~main_free & in_valid & ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid   <= spare_valid | in_valid;
        spare_valid <= 1'b0;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  logic main_clock;
  logic spare_clock;

  pearl_clock_gate main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .clk_gated   (main_clock)
  );

  pearl_clock_gate spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .clk_gated   (spare_clock)
  );

  always_ff @(posedge main_clock) begin
    if (spare_valid) begin
      {out_last, out_keep, out_data} <= spare_entry;
    end else begin
      {out_last, out_keep, out_data} <= {in_last, in_keep, in_data};
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_entry <= {in_last, in_keep, in_data};
  end

endmodule
