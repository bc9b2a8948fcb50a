// ----------------------------------------------------------------------
// pearl_ring_rx.sv    Ring ingress pin register
// ----------------------------------------------------------------------

module pearl_ring_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ring_tvalid,
  input  logic [255:0] ring_tdata,
  input  logic [31:0]  ring_tkeep,
  input  logic         ring_tlast,
  input  logic         ring_link_up,

  output logic         rx_valid,
  output logic [255:0] rx_data,
  output logic [31:0]  rx_keep,
  output logic         rx_last,
  output logic         link_up
);

  logic beat_clk;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      link_up  <= 1'b0;
    end else begin
      rx_valid <= ring_tvalid;
      link_up  <= ring_link_up;
    end
  end

  // Beat contents
  pearl_clock_gate beat_gate (
    .clk         (clk),
    .enable      (ring_tvalid),
    .test_enable (scan_en),
    .clk_gated   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    rx_data <= ring_tdata;
    rx_keep <= ring_tkeep;
    rx_last <= ring_tlast;
  end

endmodule
