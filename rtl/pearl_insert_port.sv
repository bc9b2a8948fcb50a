// ----------------------------------------------------------------------
// pearl_insert_port.sv    Local insert port and section checks
// ----------------------------------------------------------------------

module pearl_insert_port
  import pearl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ins_valid,
  output logic                   ins_ready,
  input  logic [RECORD_BITS-1:0] ins_data,
  input  logic [TAG_BITS-1:0]    ins_tag,

  output logic                   ins_rec_valid,
  input  logic                   ins_rec_ready,
  output logic [RECORD_BITS-1:0] ins_rec_data,
  output logic [TAG_BITS-1:0]    ins_rec_tag,

  output logic                   short_section,
  output logic                   discard_section
);

  localparam int TIMEOUT_MARGIN = 16;

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------

  logic                   pin_clk;
  logic                   pin_full;
  logic                   pin_valid;
  logic                   pin_header;
  logic                   pin_last;
  logic [RECORD_BITS-1:0] pin_data;
  logic [7:0]             pin_count;

  logic                   open;
  logic [7:0]             remaining;
  logic [8:0]             timeout_left;

  logic                   record;
  logic                   idle_cycle;
  logic                   header_start;
  logic                   header_empty;
  logic                   body;
  logic                   body_final;
  logic                   body_early;
  logic                   timeout;
  logic                   need_entry;
  logic                   queue_room;
  logic                   pin_move;
  logic                   push;

  logic [RECORD_BITS-1:0] head_data;
  logic                   head_header;
  logic                   head_last;
  logic                   head_lead;
  logic                   head_record;
  logic                   head_tail;
  logic                   write_index;
  logic                   read_index;
  logic [1:0]             queue_count;
  logic [1:0]             queue_count_next;
  logic                   pin_full_next;

  logic                   lead_done;
  logic                   record_done;
  logic                   lead_pending;
  logic                   record_pending;
  logic                   show_record;
  logic                   final_item;
  logic                   accept;
  logic                   pop;

  // ----------------------------------------------------------------------
  // Pin register
  // ----------------------------------------------------------------------

  // The pin register holds one event, a record or an idle cycle. ins_ready
  // is raised only when that event can leave in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_full  <= 1'b0;
      pin_valid <= 1'b0;
    end else if (ins_ready) begin
      pin_full  <= 1'b1;
      pin_valid <= ins_valid;
    end else if (pin_move) begin
      pin_full  <= 1'b0;
    end
  end

  pearl_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (ins_ready),
    .test_enable (scan_en),
    .clk_gated   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data   <= ins_data;
    pin_header <= ins_tag[TAG_HEADER];
    pin_last   <= ins_tag[TAG_LAST];
  end

  assign pin_count = pin_data[HDR_COUNT*8 +: 8];

  // ----------------------------------------------------------------------
  // Section checks
  // ----------------------------------------------------------------------

  assign record       = pin_full & pin_valid;
  assign idle_cycle   = pin_full & ~pin_valid;
  assign header_start = record & pin_header & (pin_count != '0);
  assign header_empty = record & pin_header & (pin_count == '0);
  assign body         = record & ~pin_header & open;
  assign body_final   = body & (remaining == 8'd1);
  assign body_early   = body & ~body_final & pin_last;
  assign timeout      = idle_cycle & open & (timeout_left == 9'd1);

  // A header that meets an open section first ends it with a marker, which
  // travels in the header's own queue entry.
  assign need_entry = header_start | (header_empty & open) | body | timeout;
  assign queue_room = (queue_count != 2'd2) | pop;
  assign pin_move   = pin_full & (~need_entry | queue_room);
  assign push       = pin_move & need_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (pin_move) begin
      if (header_start) begin
        open <= 1'b1;
      end else if (header_empty || body_final || body_early || timeout) begin
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_move) begin
      if (header_start) begin
        remaining    <= pin_count;
        timeout_left <= {1'b0, pin_count} + 9'(TIMEOUT_MARGIN);
      end else begin
        if (body) begin
          remaining <= remaining - 8'd1;
        end
        if (idle_cycle) begin
          timeout_left <= timeout_left - 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_section   <= 1'b0;
      discard_section <= 1'b0;
    end else begin
      short_section   <= pin_move & ((record & pin_header & open) | body_early | timeout);
      discard_section <= pin_move & header_empty;
    end
  end

  // ----------------------------------------------------------------------
  // Record queue
  // ----------------------------------------------------------------------

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] data;
    logic                   header;
    logic                   last;
    logic                   lead;
    logic                   has_record;
    logic                   tail;

    pearl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == 1'(e))),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data       <= pin_data;
      header     <= pin_header;
      last       <= body_final;
      lead       <= (open & pin_header) | timeout;
      has_record <= header_start | body;
      tail       <= body_early;
    end
  end

  assign head_data   = read_index ? g_entry[1].data : g_entry[0].data;
  assign head_header = read_index ? g_entry[1].header : g_entry[0].header;
  assign head_last   = read_index ? g_entry[1].last : g_entry[0].last;
  assign head_lead   = read_index ? g_entry[1].lead : g_entry[0].lead;
  assign head_record = read_index ? g_entry[1].has_record : g_entry[0].has_record;
  assign head_tail   = read_index ? g_entry[1].tail : g_entry[0].tail;

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};
  assign pin_full_next    = ins_ready | (pin_full & ~pin_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      queue_count <= '0;
      ins_ready   <= 1'b0;
    end else begin
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
      queue_count <= queue_count_next;
      ins_ready   <= ~pin_full_next | (queue_count_next != 2'd2);
    end
  end

  // ----------------------------------------------------------------------
  // Queue head
  // ----------------------------------------------------------------------

  // An entry gives up to three items in order: a leading marker, its
  // record, and a trailing marker after a record that ended early.
  assign lead_pending   = head_lead & ~lead_done;
  assign record_pending = head_record & ~record_done;
  assign show_record    = ~lead_pending & record_pending;
  assign final_item     = lead_pending ? ~head_record : ~(record_pending & head_tail);

  assign ins_rec_valid = queue_count != '0;
  assign accept        = ins_rec_valid & ins_rec_ready;
  assign pop           = accept & final_item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_done   <= 1'b0;
      record_done <= 1'b0;
    end else if (pop) begin
      lead_done   <= 1'b0;
      record_done <= 1'b0;
    end else if (accept) begin
      if (lead_pending) begin
        lead_done <= 1'b1;
      end else begin
        record_done <= 1'b1;
      end
    end
  end

  assign ins_rec_data = head_data & {RECORD_BITS{show_record}};

  always_comb begin
    ins_rec_tag = '0;
    if (show_record) begin
      ins_rec_tag[TAG_HEADER] = head_header;
      ins_rec_tag[TAG_LAST]   = head_last;
    end else begin
      ins_rec_tag[TAG_LAST]  = 1'b1;
      ins_rec_tag[TAG_SHORT] = 1'b1;
    end
  end

endmodule
