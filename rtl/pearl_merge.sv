// ----------------------------------------------------------------------
// pearl_merge.sv    Merge of passing and inserted sections
// ----------------------------------------------------------------------

module pearl_merge
  import pearl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   pass_valid,
  input  logic [RECORD_BITS-1:0] pass_data,
  input  logic [TAG_BITS-1:0]    pass_tag,

  input  logic                   ins_rec_valid,
  output logic                   ins_rec_ready,
  input  logic [RECORD_BITS-1:0] ins_rec_data,
  input  logic [TAG_BITS-1:0]    ins_rec_tag,

  input  logic                   own_link_up,
  input  logic                   other_link_up,
  input  logic [4:0]             own_width,
  input  logic [4:0]             other_width,

  input  logic                   other_wrapping_here,
  input  logic                   other_idle,
  output logic                   idle,

  output logic                   mrg_valid,
  input  logic                   mrg_ready,
  output logic [RECORD_BITS-1:0] mrg_data,
  output logic [TAG_BITS-1:0]    mrg_tag,
  output logic                   mrg_wrap,
  output logic [4:0]             mrg_width,

  output logic                   insert_section,
  output logic [1:0]             discard_section
);

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------

  logic                   in_open;
  logic                   in_header;
  logic                   in_last;
  logic [7:0]             in_count;
  logic                   admit;
  logic                   in_accept;

  logic                   bypass;
  logic                   buffer_push;
  logic                   buffer_pop;
  logic                   buffer_pop_valid;
  logic [RECORD_BITS-1:0] buffer_pop_data;
  logic [2:0]             buffer_pop_flags;
  logic                   buffer_empty;
  logic                   buffer_fits;

  logic                   pass_head_valid;
  logic [RECORD_BITS-1:0] pass_head_data;
  logic [2:0]             pass_head_flags;

  logic                   out_open;
  logic                   out_insert;
  logic                   out_drop;
  logic                   out_free;
  logic                   take_ready;
  logic                   gap;
  logic                   select_insert;
  logic                   take_pass;
  logic                   take_insert;
  logic                   take;
  logic [RECORD_BITS-1:0] taken_data;
  logic [2:0]             taken_flags;
  logic                   route_wrap;
  logic                   route_none;
  logic                   out_load;
  logic                   out_capture;
  logic                   out_clk;
  logic [2:0]             out_flags;

  // ----------------------------------------------------------------------
  // Admission
  // ----------------------------------------------------------------------

  // Passing sections arrive one after another, so the free count at a header
  // already holds every earlier reservation. A section is admitted when its
  // numPrb records and header fit.
  assign in_header = pass_tag[TAG_HEADER];
  assign in_last   = pass_tag[TAG_LAST];
  assign in_count  = pass_data[HDR_COUNT*8 +: 8];
  assign admit     = buffer_fits;
  assign in_accept = pass_valid & (in_header ? admit : in_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_open <= 1'b0;
    end else if (pass_valid) begin
      if (in_last) begin
        in_open <= 1'b0;
      end else if (in_header) begin
        in_open <= admit;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Buffer
  // ----------------------------------------------------------------------

  // Bypass and pop are written out from their terms rather than from take,
  // which keeps the gap logic off the buffer's slot decision.
  assign bypass      = buffer_empty & take_ready & ~(out_open & out_insert);
  assign buffer_push = in_accept & ~bypass;
  assign buffer_pop  = ~buffer_empty & buffer_pop_valid & take_ready & ~(out_open & out_insert);

  pearl_merge_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push_offer    (pass_valid),
    .push_valid    (buffer_push),
    .push_data     (pass_data),
    .push_flags    (pass_tag[TAG_HEADER:TAG_SHORT]),
    .pop_valid     (buffer_pop_valid),
    .pop           (buffer_pop),
    .pop_data      (buffer_pop_data),
    .pop_flags     (buffer_pop_flags),
    .section_count (in_count),
    .section_fits  (buffer_fits),
    .empty         (buffer_empty)
  );

  // Bypass while the buffer is empty
  assign pass_head_valid = buffer_empty ? in_accept : buffer_pop_valid;
  assign pass_head_data  = buffer_empty ? pass_data : buffer_pop_data;
  assign pass_head_flags = buffer_empty ? pass_tag[TAG_HEADER:TAG_SHORT] : buffer_pop_flags;

  // ----------------------------------------------------------------------
  // Output selection
  // ----------------------------------------------------------------------

  // An insert starts only in a gap. While the other direction wraps onto
  // this egress port, that direction must be idle as well.
  assign gap = buffer_empty & ~in_open & ~pass_valid & (~other_wrapping_here | other_idle);

  assign out_free      = ~mrg_valid | mrg_ready;
  assign take_ready    = out_free | (out_open & out_drop);
  assign select_insert = out_open ? out_insert : gap;

  assign ins_rec_ready = take_ready & select_insert;
  assign take_insert   = ins_rec_valid & ins_rec_ready;
  assign take_pass     = pass_head_valid & take_ready & ~select_insert;
  assign take          = take_pass | take_insert;

  assign taken_data  = select_insert ? ins_rec_data : pass_head_data;
  assign taken_flags = select_insert ? ins_rec_tag[TAG_HEADER:TAG_SHORT] : pass_head_flags;

  // Destination at each header
  assign route_wrap = ~own_link_up & other_link_up;
  assign route_none = ~own_link_up & ~other_link_up;
  assign out_load   = take & (out_open ? ~out_drop : ~route_none);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_open   <= 1'b0;
      out_insert <= 1'b0;
      out_drop   <= 1'b0;
    end else if (take) begin
      if (!out_open) begin
        out_insert <= take_insert;
        out_drop   <= route_none;
      end
      out_open <= ~taken_flags[1];
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_valid <= 1'b0;
    end else if (out_free) begin
      mrg_valid <= out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && !out_open) begin
      mrg_wrap  <= route_wrap;
      mrg_width <= route_wrap ? other_width : own_width;
    end
  end

  // The data register loads on any offered record while the output is
  // free, which keeps admission and routing off the gate enable. Only
  // mrg_valid follows the exact load.
  assign out_capture = out_free & (pass_valid | buffer_pop_valid | ins_rec_valid);

  pearl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_capture),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mrg_data  <= taken_data;
    out_flags <= taken_flags;
  end

  assign mrg_tag = {out_flags, 29'd0};

  // ----------------------------------------------------------------------
  // Status and events
  // ----------------------------------------------------------------------

  assign idle = buffer_empty & ~in_open & ~pass_valid & ~out_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_section  <= 1'b0;
      discard_section <= '0;
    end else begin
      insert_section     <= take_insert & ~out_open;
      discard_section[0] <= pass_valid & in_header & ~admit;
      discard_section[1] <= take & ~out_open & route_none;
    end
  end

endmodule
