// ----------------------------------------------------------------------
// pearl_section_filter.sv    Section routing to the merge or drop port
// ----------------------------------------------------------------------

module pearl_section_filter
  import pearl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   unpack_valid,
  input  logic                   unpack_header,
  input  logic                   unpack_last,
  input  logic                   unpack_short,
  input  logic [RECORD_BITS-1:0] dec_data,

  input  logic                   verdict_valid,
  input  logic                   verdict_hit,
  input  logic [5:0]             verdict_rule,

  output logic                   pass_valid,
  output logic [RECORD_BITS-1:0] pass_data,
  output logic [TAG_BITS-1:0]    pass_tag,

  output logic                   drop_valid,
  input  logic                   drop_ready,
  output logic [RECORD_BITS-1:0] drop_data,
  output logic [TAG_BITS-1:0]    drop_tag,

  output logic                   drop_section,
  output logic                   discard_section,
  output logic                   short_section
);

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  // The verdict arrives with the header in the unpack stage and holds for
  // the rest of the section.
  logic       header_hit;
  logic       section_hit;
  logic [5:0] section_rule;
  logic       record_hit;

  assign header_hit = verdict_valid & verdict_hit;
  assign record_hit = unpack_header ? header_hit : section_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_hit  <= 1'b0;
      section_rule <= 6'd0;
    end else if (unpack_valid && unpack_header) begin
      section_hit  <= header_hit;
      section_rule <= verdict_rule;
    end
  end

  // ----------------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------------

  logic drop_offer;
  logic record_header;
  logic record_last;
  logic record_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid   <= 1'b0;
      drop_offer   <= 1'b0;
      drop_section <= 1'b0;
    end else begin
      pass_valid   <= unpack_valid & ~record_hit;
      drop_offer   <= unpack_valid & record_hit;
      drop_section <= unpack_valid & unpack_header & header_hit;
    end
  end

  always_ff @(posedge clk) begin
    record_header <= unpack_header;
    record_last   <= unpack_last;
    record_short  <= unpack_short;
  end

  assign pass_data = dec_data;
  assign pass_tag  = {record_header, record_last, record_short, 29'd0};

  // ----------------------------------------------------------------------
  // Drop admission
  // ----------------------------------------------------------------------

  logic [3:0]             free;
  logic                   room_two;
  logic                   room_one;
  logic                   cutting;
  logic                   write_record;
  logic                   write_marker;
  logic                   fifo_write;
  logic [RECORD_BITS-1:0] fifo_data;
  logic [2:0]             fifo_kind;

  assign room_two = free >= 4'd2;
  assign room_one = free != 4'd0;

  // Every record but the last keeps one entry free for a marker
  always_comb begin
    write_record = 1'b0;
    write_marker = 1'b0;
    if (drop_offer) begin
      if (record_header) begin
        write_record = room_two;
      end else if (!cutting) begin
        write_record = record_last ? room_one : room_two;
        write_marker = ~record_last & ~room_two;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cutting         <= 1'b0;
      discard_section <= 1'b0;
      short_section   <= 1'b0;
    end else begin
      if (drop_offer && record_header) begin
        cutting <= ~room_two;
      end else if (write_marker) begin
        cutting <= 1'b1;
      end
      discard_section <= drop_offer & record_header & ~room_two;
      short_section   <= (pass_valid & record_short) | (write_record & record_short) | write_marker;
    end
  end

  assign fifo_write = write_record | write_marker;
  assign fifo_data  = write_marker ? '0 : dec_data;
  assign fifo_kind  = {record_header, record_last | write_marker, record_short | write_marker};

  pearl_drop_fifo fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (fifo_write),
    .write_data  (fifo_data),
    .write_kind  (fifo_kind),
    .write_rule  (section_rule),
    .free        (free),
    .drop_valid  (drop_valid),
    .drop_ready  (drop_ready),
    .drop_data   (drop_data),
    .drop_tag    (drop_tag)
  );

endmodule
