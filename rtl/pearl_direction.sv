// ----------------------------------------------------------------------
// pearl_direction.sv    One ring direction from rx pins to packer
// ----------------------------------------------------------------------

module pearl_direction
  import pearl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Ring receive pins
  input  logic                         ring_tvalid,
  input  logic [8*BEAT_BYTES-1:0]      ring_tdata,
  input  logic [BEAT_BYTES-1:0]        ring_tkeep,
  input  logic                         ring_tlast,
  input  logic                         ring_link_up,

  // Local drop port
  output logic                         drop_valid,
  input  logic                         drop_ready,
  output logic [RECORD_BITS-1:0]       drop_data,
  output logic [TAG_BITS-1:0]          drop_tag,

  // Local insert port
  input  logic                         ins_valid,
  output logic                         ins_ready,
  input  logic [RECORD_BITS-1:0]       ins_data,
  input  logic [TAG_BITS-1:0]          ins_tag,

  // Configuration
  input  logic [4:0]                   rx_width,
  input  logic [4:0]                   own_width,
  input  logic [4:0]                   other_width,
  input  logic [RULES-1:0]             rule_enable,
  input  logic [RULES*BEAM_BITS-1:0]   rule_beam,
  input  logic [RULES*PRB_BITS-1:0]    rule_low,
  input  logic [RULES*PRB_BITS-1:0]    rule_high,

  // Links and the other direction
  output logic                         link_up,
  input  logic                         own_link_up,
  input  logic                         other_wrapping_here,
  input  logic                         other_idle,
  output logic                         idle,

  // Packer streams
  output logic                         own_valid,
  input  logic                         own_ready,
  output logic [8*BEAT_BYTES-1:0]      own_data,
  output logic [BEAT_BYTES-1:0]        own_keep,
  output logic                         own_last,
  output logic                         wrap_valid,
  input  logic                         wrap_ready,
  output logic [8*BEAT_BYTES-1:0]      wrap_data,
  output logic [BEAT_BYTES-1:0]        wrap_keep,
  output logic                         wrap_last,

  // Events
  output logic                         rx_section,
  output logic                         drop_section,
  output logic                         insert_section,
  output logic [4:0]                   discard_section,
  output logic [1:0]                   short_section
);

  // ----------------------------------------------------------------------
  // Ring input register
  // ----------------------------------------------------------------------

  logic                    rx_valid;
  logic [8*BEAT_BYTES-1:0] rx_data;
  logic [BEAT_BYTES-1:0]   rx_keep;
  logic                    rx_last;

  pearl_ring_rx u_ring_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ring_tvalid  (ring_tvalid),
    .ring_tdata   (ring_tdata),
    .ring_tkeep   (ring_tkeep),
    .ring_tlast   (ring_tlast),
    .ring_link_up (ring_link_up),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_keep      (rx_keep),
    .rx_last      (rx_last),
    .link_up      (link_up)
  );

  // ----------------------------------------------------------------------
  // Parser
  // ----------------------------------------------------------------------

  logic         cmp_valid;
  logic         cmp_header;
  logic         cmp_last;
  logic         cmp_short;
  logic [391:0] cmp_data;
  logic [4:0]   cmp_width;
  logic         match_valid;
  logic [14:0]  match_beam;
  logic [9:0]   match_start;
  logic [10:0]  match_end;
  logic         parser_discard;

  pearl_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .width           (rx_width),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_keep         (rx_keep),
    .rx_last         (rx_last),
    .link_up         (link_up),
    .cmp_valid       (cmp_valid),
    .cmp_header      (cmp_header),
    .cmp_last        (cmp_last),
    .cmp_short       (cmp_short),
    .cmp_data        (cmp_data),
    .cmp_width       (cmp_width),
    .match_valid     (match_valid),
    .match_beam      (match_beam),
    .match_start     (match_start),
    .match_end       (match_end),
    .rx_section      (rx_section),
    .discard_section (parser_discard)
  );

  // ----------------------------------------------------------------------
  // Decompressor and rule matcher
  // ----------------------------------------------------------------------

  logic                   unpack_valid;
  logic                   unpack_header;
  logic                   unpack_last;
  logic                   unpack_short;
  logic [RECORD_BITS-1:0] dec_data;

  pearl_decompress u_decompress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmp_valid     (cmp_valid),
    .cmp_header    (cmp_header),
    .cmp_last      (cmp_last),
    .cmp_short     (cmp_short),
    .cmp_data      (cmp_data),
    .cmp_width     (cmp_width),
    .unpack_valid  (unpack_valid),
    .unpack_header (unpack_header),
    .unpack_last   (unpack_last),
    .unpack_short  (unpack_short),
    .dec_data      (dec_data)
  );

  logic       verdict_valid;
  logic       verdict_hit;
  logic [5:0] verdict_rule;

  pearl_rule_matcher u_matcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rule_enable   (rule_enable),
    .rule_beam     (rule_beam),
    .rule_low      (rule_low),
    .rule_high     (rule_high),
    .match_valid   (match_valid),
    .match_beam    (match_beam),
    .match_start   (match_start),
    .match_end     (match_end),
    .verdict_valid (verdict_valid),
    .verdict_hit   (verdict_hit),
    .verdict_rule  (verdict_rule)
  );

  // ----------------------------------------------------------------------
  // Section filter and drop port
  // ----------------------------------------------------------------------

  logic                   pass_valid;
  logic [RECORD_BITS-1:0] pass_data;
  logic [TAG_BITS-1:0]    pass_tag;
  logic                   filter_discard;
  logic                   filter_short;

  pearl_section_filter u_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .unpack_valid    (unpack_valid),
    .unpack_header   (unpack_header),
    .unpack_last     (unpack_last),
    .unpack_short    (unpack_short),
    .dec_data        (dec_data),
    .verdict_valid   (verdict_valid),
    .verdict_hit     (verdict_hit),
    .verdict_rule    (verdict_rule),
    .pass_valid      (pass_valid),
    .pass_data       (pass_data),
    .pass_tag        (pass_tag),
    .drop_valid      (drop_valid),
    .drop_ready      (drop_ready),
    .drop_data       (drop_data),
    .drop_tag        (drop_tag),
    .drop_section    (drop_section),
    .discard_section (filter_discard),
    .short_section   (filter_short)
  );

  // ----------------------------------------------------------------------
  // Insert port
  // ----------------------------------------------------------------------

  logic                   ins_rec_valid;
  logic                   ins_rec_ready;
  logic [RECORD_BITS-1:0] ins_rec_data;
  logic [TAG_BITS-1:0]    ins_rec_tag;
  logic                   insert_short;
  logic                   insert_discard;

  pearl_insert_port u_insert (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_data        (ins_data),
    .ins_tag         (ins_tag),
    .ins_rec_valid   (ins_rec_valid),
    .ins_rec_ready   (ins_rec_ready),
    .ins_rec_data    (ins_rec_data),
    .ins_rec_tag     (ins_rec_tag),
    .short_section   (insert_short),
    .discard_section (insert_discard)
  );

  // ----------------------------------------------------------------------
  // Merge
  // ----------------------------------------------------------------------

  logic                   mrg_valid;
  logic                   mrg_ready;
  logic [RECORD_BITS-1:0] mrg_data;
  logic [TAG_BITS-1:0]    mrg_tag;
  logic                   mrg_wrap;
  logic [4:0]             mrg_width;
  logic [1:0]             merge_discard;

  pearl_merge u_merge (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pass_valid          (pass_valid),
    .pass_data           (pass_data),
    .pass_tag            (pass_tag),
    .ins_rec_valid       (ins_rec_valid),
    .ins_rec_ready       (ins_rec_ready),
    .ins_rec_data        (ins_rec_data),
    .ins_rec_tag         (ins_rec_tag),
    .own_link_up         (own_link_up),
    .other_link_up       (link_up),
    .own_width           (own_width),
    .other_width         (other_width),
    .other_wrapping_here (other_wrapping_here),
    .other_idle          (other_idle),
    .idle                (idle),
    .mrg_valid           (mrg_valid),
    .mrg_ready           (mrg_ready),
    .mrg_data            (mrg_data),
    .mrg_tag             (mrg_tag),
    .mrg_wrap            (mrg_wrap),
    .mrg_width           (mrg_width),
    .insert_section      (insert_section),
    .discard_section     (merge_discard)
  );

  // ----------------------------------------------------------------------
  // Recompressor and packer
  // ----------------------------------------------------------------------

  logic                       rcp_valid;
  logic                       rcp_ready;
  logic [8*MAX_PRB_BYTES-1:0] rcp_data;
  logic [5:0]                 rcp_count;
  logic                       rcp_header;
  logic                       rcp_end;
  logic                       rcp_wrap;
  logic [3:0]                 rcp_width_code;

  pearl_recompress u_recompress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mrg_valid      (mrg_valid),
    .mrg_ready      (mrg_ready),
    .mrg_data       (mrg_data),
    .mrg_tag        (mrg_tag),
    .mrg_wrap       (mrg_wrap),
    .mrg_width      (mrg_width),
    .rcp_valid      (rcp_valid),
    .rcp_ready      (rcp_ready),
    .rcp_data       (rcp_data),
    .rcp_count      (rcp_count),
    .rcp_header     (rcp_header),
    .rcp_end        (rcp_end),
    .rcp_wrap       (rcp_wrap),
    .rcp_width_code (rcp_width_code)
  );

  pearl_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rcp_valid      (rcp_valid),
    .rcp_ready      (rcp_ready),
    .rcp_data       (rcp_data),
    .rcp_count      (rcp_count),
    .rcp_header     (rcp_header),
    .rcp_end        (rcp_end),
    .rcp_wrap       (rcp_wrap),
    .rcp_width_code (rcp_width_code),
    .own_valid      (own_valid),
    .own_ready      (own_ready),
    .own_data       (own_data),
    .own_keep       (own_keep),
    .own_last       (own_last),
    .wrap_valid     (wrap_valid),
    .wrap_ready     (wrap_ready),
    .wrap_data      (wrap_data),
    .wrap_keep      (wrap_keep),
    .wrap_last      (wrap_last)
  );

  // ----------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------

  assign discard_section = {insert_discard, merge_discard, filter_discard, parser_discard};
  assign short_section   = {insert_short, filter_short};

endmodule
