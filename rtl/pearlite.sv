// ----------------------------------------------------------------------
// pearlite.sv    Fronthaul ring add-drop engine top level
// ----------------------------------------------------------------------

module pearlite
  import pearl_pkg::*;
(
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  // West ring port
  input  logic         ring_w_rx_tvalid,
  input  logic [255:0] ring_w_rx_tdata,
  input  logic [31:0]  ring_w_rx_tkeep,
  input  logic         ring_w_rx_tlast,
  output logic         ring_w_tx_tvalid,
  output logic [255:0] ring_w_tx_tdata,
  output logic [31:0]  ring_w_tx_tkeep,
  output logic         ring_w_tx_tlast,
  input  logic         ring_w_link_up,

  // East ring port
  input  logic         ring_e_rx_tvalid,
  input  logic [255:0] ring_e_rx_tdata,
  input  logic [31:0]  ring_e_rx_tkeep,
  input  logic         ring_e_rx_tlast,
  output logic         ring_e_tx_tvalid,
  output logic [255:0] ring_e_tx_tdata,
  output logic [31:0]  ring_e_tx_tkeep,
  output logic         ring_e_tx_tlast,
  input  logic         ring_e_link_up,

  // Drop ports
  output logic         drop_eb_valid,
  input  logic         drop_eb_ready,
  output logic [383:0] drop_eb_data,
  output logic [31:0]  drop_eb_tag,
  output logic         drop_wb_valid,
  input  logic         drop_wb_ready,
  output logic [383:0] drop_wb_data,
  output logic [31:0]  drop_wb_tag,

  // Insert ports
  input  logic         ins_eb_valid,
  output logic         ins_eb_ready,
  input  logic [383:0] ins_eb_data,
  input  logic [31:0]  ins_eb_tag,
  input  logic         ins_wb_valid,
  output logic         ins_wb_ready,
  input  logic [383:0] ins_wb_data,
  input  logic [31:0]  ins_wb_tag,

  // AXI4-Lite slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic [2:0]   axil_awprot,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  input  logic [2:0]   axil_arprot,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------

  logic [11:2]                write_address;
  logic                       write_valid;
  logic [31:0]                write_data;
  logic [3:0]                 write_strobe;
  logic [1:0]                 write_response;
  logic [11:2]                read_address;
  logic [31:0]                read_data;
  logic [1:0]                 read_response;

  logic [4:0]                 width_west;
  logic [4:0]                 width_east;
  logic [RULES-1:0]           rule_enable;
  logic [RULES*BEAM_BITS-1:0] rule_beam;
  logic [RULES*PRB_BITS-1:0]  rule_low;
  logic [RULES*PRB_BITS-1:0]  rule_high;
  logic [COUNTERS*32-1:0]     counts;

  pearl_axil_slave u_axil (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_response  (read_response)
  );

  pearl_regs u_regs (
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_response  (read_response),
    .rst_n          (rst_n),
    .west_link_up   (ring_w_link_up),
    .east_link_up   (ring_e_link_up),
    .counts         (counts),
    .width_west     (width_west),
    .width_east     (width_east),
    .rule_enable    (rule_enable),
    .rule_beam      (rule_beam),
    .rule_low       (rule_low),
    .rule_high      (rule_high)
  );

  // ----------------------------------------------------------------------
  // Directions
  // ----------------------------------------------------------------------

  logic                    eb_idle;
  logic                    eb_own_valid;
  logic                    eb_own_ready;
  logic [8*BEAT_BYTES-1:0] eb_own_data;
  logic [BEAT_BYTES-1:0]   eb_own_keep;
  logic                    eb_own_last;
  logic                    eb_wrap_valid;
  logic                    eb_wrap_ready;
  logic [8*BEAT_BYTES-1:0] eb_wrap_data;
  logic [BEAT_BYTES-1:0]   eb_wrap_keep;
  logic                    eb_wrap_last;
  logic                    eb_rx_section;
  logic                    eb_drop_section;
  logic                    eb_insert_section;
  logic [4:0]              eb_discard_section;
  logic [1:0]              eb_short_section;

  logic                    wb_idle;
  logic                    wb_own_valid;
  logic                    wb_own_ready;
  logic [8*BEAT_BYTES-1:0] wb_own_data;
  logic [BEAT_BYTES-1:0]   wb_own_keep;
  logic                    wb_own_last;
  logic                    wb_wrap_valid;
  logic                    wb_wrap_ready;
  logic [8*BEAT_BYTES-1:0] wb_wrap_data;
  logic [BEAT_BYTES-1:0]   wb_wrap_keep;
  logic                    wb_wrap_last;
  logic                    wb_rx_section;
  logic                    wb_drop_section;
  logic                    wb_insert_section;
  logic [4:0]              wb_discard_section;
  logic [1:0]              wb_short_section;

  logic                    eb_carry_valid;
  logic                    eb_carry_ready;
  logic [8*BEAT_BYTES-1:0] eb_carry_data;
  logic [BEAT_BYTES-1:0]   eb_carry_keep;
  logic                    eb_carry_last;

  logic                    wb_carry_valid;
  logic                    wb_carry_ready;
  logic [8*BEAT_BYTES-1:0] wb_carry_data;
  logic [BEAT_BYTES-1:0]   wb_carry_keep;
  logic                    wb_carry_last;

  logic                    west_link_up;
  logic                    east_link_up;

  // A direction wraps onto the other ring port while its own port is down and
  // the other is up.
  logic eb_wrapping;
  logic wb_wrapping;

  assign eb_wrapping = ~east_link_up & west_link_up;
  assign wb_wrapping = ~west_link_up & east_link_up;

  // A direction is quiet for the other's inserts when its merge is idle and
  // no wrapped beat waits on its wrap bus.
  logic eb_quiet;
  logic wb_quiet;

  assign eb_quiet = eb_idle & ~eb_wrap_valid & ~eb_carry_valid;
  assign wb_quiet = wb_idle & ~wb_wrap_valid & ~wb_carry_valid;

  pearl_direction u_eb (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ring_tvalid         (ring_w_rx_tvalid),
    .ring_tdata          (ring_w_rx_tdata),
    .ring_tkeep          (ring_w_rx_tkeep),
    .ring_tlast          (ring_w_rx_tlast),
    .ring_link_up        (ring_w_link_up),
    .drop_valid          (drop_eb_valid),
    .drop_ready          (drop_eb_ready),
    .drop_data           (drop_eb_data),
    .drop_tag            (drop_eb_tag),
    .ins_valid           (ins_eb_valid),
    .ins_ready           (ins_eb_ready),
    .ins_data            (ins_eb_data),
    .ins_tag             (ins_eb_tag),
    .rx_width            (width_west),
    .own_width           (width_east),
    .other_width         (width_west),
    .rule_enable         (rule_enable),
    .rule_beam           (rule_beam),
    .rule_low            (rule_low),
    .rule_high           (rule_high),
    .link_up             (west_link_up),
    .own_link_up         (east_link_up),
    .other_wrapping_here (wb_wrapping),
    .other_idle          (wb_quiet),
    .idle                (eb_idle),
    .own_valid           (eb_own_valid),
    .own_ready           (eb_own_ready),
    .own_data            (eb_own_data),
    .own_keep            (eb_own_keep),
    .own_last            (eb_own_last),
    .wrap_valid          (eb_wrap_valid),
    .wrap_ready          (eb_wrap_ready),
    .wrap_data           (eb_wrap_data),
    .wrap_keep           (eb_wrap_keep),
    .wrap_last           (eb_wrap_last),
    .rx_section          (eb_rx_section),
    .drop_section        (eb_drop_section),
    .insert_section      (eb_insert_section),
    .discard_section     (eb_discard_section),
    .short_section       (eb_short_section)
  );

  pearl_direction u_wb (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ring_tvalid         (ring_e_rx_tvalid),
    .ring_tdata          (ring_e_rx_tdata),
    .ring_tkeep          (ring_e_rx_tkeep),
    .ring_tlast          (ring_e_rx_tlast),
    .ring_link_up        (ring_e_link_up),
    .drop_valid          (drop_wb_valid),
    .drop_ready          (drop_wb_ready),
    .drop_data           (drop_wb_data),
    .drop_tag            (drop_wb_tag),
    .ins_valid           (ins_wb_valid),
    .ins_ready           (ins_wb_ready),
    .ins_data            (ins_wb_data),
    .ins_tag             (ins_wb_tag),
    .rx_width            (width_east),
    .own_width           (width_west),
    .other_width         (width_east),
    .rule_enable         (rule_enable),
    .rule_beam           (rule_beam),
    .rule_low            (rule_low),
    .rule_high           (rule_high),
    .link_up             (east_link_up),
    .own_link_up         (west_link_up),
    .other_wrapping_here (eb_wrapping),
    .other_idle          (eb_quiet),
    .idle                (wb_idle),
    .own_valid           (wb_own_valid),
    .own_ready           (wb_own_ready),
    .own_data            (wb_own_data),
    .own_keep            (wb_own_keep),
    .own_last            (wb_own_last),
    .wrap_valid          (wb_wrap_valid),
    .wrap_ready          (wb_wrap_ready),
    .wrap_data           (wb_wrap_data),
    .wrap_keep           (wb_wrap_keep),
    .wrap_last           (wb_wrap_last),
    .rx_section          (wb_rx_section),
    .drop_section        (wb_drop_section),
    .insert_section      (wb_insert_section),
    .discard_section     (wb_discard_section),
    .short_section       (wb_short_section)
  );

  // ----------------------------------------------------------------------
  // Wrap buses
  // ----------------------------------------------------------------------

  pearl_wrap_stage u_wrap_eb (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (eb_wrap_valid),
    .in_ready  (eb_wrap_ready),
    .in_data   (eb_wrap_data),
    .in_keep   (eb_wrap_keep),
    .in_last   (eb_wrap_last),
    .out_valid (eb_carry_valid),
    .out_ready (eb_carry_ready),
    .out_data  (eb_carry_data),
    .out_keep  (eb_carry_keep),
    .out_last  (eb_carry_last)
  );

  pearl_wrap_stage u_wrap_wb (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (wb_wrap_valid),
    .in_ready  (wb_wrap_ready),
    .in_data   (wb_wrap_data),
    .in_keep   (wb_wrap_keep),
    .in_last   (wb_wrap_last),
    .out_valid (wb_carry_valid),
    .out_ready (wb_carry_ready),
    .out_data  (wb_carry_data),
    .out_keep  (wb_carry_keep),
    .out_last  (wb_carry_last)
  );

  // ----------------------------------------------------------------------
  // Egress ports
  // ----------------------------------------------------------------------

  logic east_tx_own;
  logic east_tx_wrap;
  logic east_discard_own;
  logic east_discard_wrap;
  logic west_tx_own;
  logic west_tx_wrap;
  logic west_discard_own;
  logic west_discard_wrap;

  pearl_egress u_egress_east (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_up      (east_link_up),
    .own_valid    (eb_own_valid),
    .own_ready    (eb_own_ready),
    .own_data     (eb_own_data),
    .own_keep     (eb_own_keep),
    .own_last     (eb_own_last),
    .wrap_valid   (wb_carry_valid),
    .wrap_ready   (wb_carry_ready),
    .wrap_data    (wb_carry_data),
    .wrap_keep    (wb_carry_keep),
    .wrap_last    (wb_carry_last),
    .tx_tvalid    (ring_e_tx_tvalid),
    .tx_tdata     (ring_e_tx_tdata),
    .tx_tkeep     (ring_e_tx_tkeep),
    .tx_tlast     (ring_e_tx_tlast),
    .tx_own       (east_tx_own),
    .tx_wrap      (east_tx_wrap),
    .discard_own  (east_discard_own),
    .discard_wrap (east_discard_wrap)
  );

  pearl_egress u_egress_west (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_up      (west_link_up),
    .own_valid    (wb_own_valid),
    .own_ready    (wb_own_ready),
    .own_data     (wb_own_data),
    .own_keep     (wb_own_keep),
    .own_last     (wb_own_last),
    .wrap_valid   (eb_carry_valid),
    .wrap_ready   (eb_carry_ready),
    .wrap_data    (eb_carry_data),
    .wrap_keep    (eb_carry_keep),
    .wrap_last    (eb_carry_last),
    .tx_tvalid    (ring_w_tx_tvalid),
    .tx_tdata     (ring_w_tx_tdata),
    .tx_tkeep     (ring_w_tx_tkeep),
    .tx_tlast     (ring_w_tx_tlast),
    .tx_own       (west_tx_own),
    .tx_wrap      (west_tx_wrap),
    .discard_own  (west_discard_own),
    .discard_wrap (west_discard_wrap)
  );

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  // Each direction's events in the order RX, DROP, INSERT, TX, DISCARD and
  // SHORT, EB in the low half.
  logic [2*EVENT_BITS-1:0] events;

  assign events = {
    wb_short_section,
    east_discard_wrap, west_discard_own, wb_discard_section,
    east_tx_wrap, west_tx_own,
    wb_insert_section,
    wb_drop_section,
    wb_rx_section,
    eb_short_section,
    west_discard_wrap, east_discard_own, eb_discard_section,
    west_tx_wrap, east_tx_own,
    eb_insert_section,
    eb_drop_section,
    eb_rx_section
  };

  pearl_counters u_counters (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_rst_n (ctl_rst_n),
    .events    (events),
    .counts    (counts)
  );

endmodule
