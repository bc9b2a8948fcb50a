// ----------------------------------------------------------------------
// xcheck_tb.sv    Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real Period       = 0.741;
  localparam int  ResetCycles  = 8;
  localparam int  IdleCycles   = 48;
  localparam int  AccessLimit  = 64;

  // ----------------------------------------------------------------------
  // Ports at their idle values
  // ----------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;

  wire          ring_w_tx_tvalid;
  wire  [255:0] ring_w_tx_tdata;
  wire  [31:0]  ring_w_tx_tkeep;
  wire          ring_w_tx_tlast;
  wire          ring_e_tx_tvalid;
  wire  [255:0] ring_e_tx_tdata;
  wire  [31:0]  ring_e_tx_tkeep;
  wire          ring_e_tx_tlast;

  wire          drop_eb_valid;
  wire  [383:0] drop_eb_data;
  wire  [31:0]  drop_eb_tag;
  wire          drop_wb_valid;
  wire  [383:0] drop_wb_data;
  wire  [31:0]  drop_wb_tag;
  wire          ins_eb_ready;
  wire          ins_wb_ready;

  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  wire  [15:0]  scan_out;

  pearlite dut (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .rst_n            (rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .ring_w_rx_tvalid (1'b0),
    .ring_w_rx_tdata  (256'd0),
    .ring_w_rx_tkeep  (32'd0),
    .ring_w_rx_tlast  (1'b0),
    .ring_w_tx_tvalid (ring_w_tx_tvalid),
    .ring_w_tx_tdata  (ring_w_tx_tdata),
    .ring_w_tx_tkeep  (ring_w_tx_tkeep),
    .ring_w_tx_tlast  (ring_w_tx_tlast),
    .ring_w_link_up   (1'b1),
    .ring_e_rx_tvalid (1'b0),
    .ring_e_rx_tdata  (256'd0),
    .ring_e_rx_tkeep  (32'd0),
    .ring_e_rx_tlast  (1'b0),
    .ring_e_tx_tvalid (ring_e_tx_tvalid),
    .ring_e_tx_tdata  (ring_e_tx_tdata),
    .ring_e_tx_tkeep  (ring_e_tx_tkeep),
    .ring_e_tx_tlast  (ring_e_tx_tlast),
    .ring_e_link_up   (1'b1),
    .drop_eb_valid    (drop_eb_valid),
    .drop_eb_ready    (1'b1),
    .drop_eb_data     (drop_eb_data),
    .drop_eb_tag      (drop_eb_tag),
    .drop_wb_valid    (drop_wb_valid),
    .drop_wb_ready    (1'b1),
    .drop_wb_data     (drop_wb_data),
    .drop_wb_tag      (drop_wb_tag),
    .ins_eb_valid     (1'b0),
    .ins_eb_ready     (ins_eb_ready),
    .ins_eb_data      (384'd0),
    .ins_eb_tag       (32'd0),
    .ins_wb_valid     (1'b0),
    .ins_wb_ready     (ins_wb_ready),
    .ins_wb_data      (384'd0),
    .ins_wb_tag       (32'd0),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_awprot      (3'd0),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (1'b1),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_arprot      (3'd0),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (1'b1),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // ctl_clk changes first in the step where both rise, as in the main
  // testbench.
  initial begin
    forever begin
      #(Period / 2.0);
      ctl_clk = ~ctl_clk;
      clk = 1'b1;
      #(Period / 2.0);
      clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Unknown outputs
  // ----------------------------------------------------------------------

  bit    checking = 1'b0;
  int    samples = 0;
  int    unknown [string];
  real   first_seen [string];

  function automatic void sample(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_seen[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // Outputs are read between the edges, after the last edge has settled
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample("ring_w_tx_tvalid", ring_w_tx_tvalid);
      sample("ring_w_tx_tlast", ring_w_tx_tlast);
      sample("ring_w_tx_tkeep", ring_w_tx_tkeep);
      sample("ring_e_tx_tvalid", ring_e_tx_tvalid);
      sample("ring_e_tx_tlast", ring_e_tx_tlast);
      sample("ring_e_tx_tkeep", ring_e_tx_tkeep);
      sample("drop_eb_valid", drop_eb_valid);
      sample("drop_wb_valid", drop_wb_valid);
      sample("ins_eb_ready", ins_eb_ready);
      sample("ins_wb_ready", ins_wb_ready);
      sample("axil_awready", axil_awready);
      sample("axil_wready", axil_wready);
      sample("axil_bvalid", axil_bvalid);
      sample("axil_arready", axil_arready);
      sample("axil_rvalid", axil_rvalid);
      if (axil_bvalid === 1'b1) sample("axil_bresp", axil_bresp);
      if (axil_rvalid === 1'b1) begin
        sample("axil_rresp", axil_rresp);
        sample("axil_rdata", axil_rdata);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Control port accesses
  // ----------------------------------------------------------------------

  // Returns at the falling clk edge after the next ctl_clk rising edge
  task automatic ctl_step();
    @(posedge ctl_clk);
    @(negedge clk);
  endtask

  int failures = 0;

  task automatic read_register(logic [11:0] address);
    int waited = 0;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (axil_arready !== 1'b1 && waited < AccessLimit);
    @(negedge clk);
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1 && waited < AccessLimit) begin
      ctl_step();
      waited++;
    end
    if (waited >= AccessLimit) begin
      $display("FAIL xcheck: read of 0x%03h got no response in %0d control cycles", address, AccessLimit);
      failures++;
    end else begin
      $display("read 0x%03h: data 0x%08h, response %b", address, axil_rdata, axil_rresp);
    end
    ctl_step();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < AccessLimit) begin
      @(posedge ctl_clk);
      waited++;
      if (axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
    end
    while (axil_bvalid !== 1'b1 && waited < AccessLimit) begin
      ctl_step();
      waited++;
    end
    if (waited >= AccessLimit) begin
      $display("FAIL xcheck: write of 0x%03h got no response in %0d control cycles", address, AccessLimit);
      failures++;
    end else begin
      $display("write 0x%03h: response %b", address, axil_bresp);
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    ctl_step();
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Checks start once each reset has been sampled on two edges of its
  // clock, and go on through the rest of the reset. Both resets are
  // released together at a falling clk edge after a ctl_clk rising edge.
  // The identity register is read, and the width register is written
  // with its reset value, so that the responses are seen without a change
  // of function.
  initial begin
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (ResetCycles - 4) @(negedge clk);
    @(posedge ctl_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    repeat (IdleCycles) @(negedge clk);
    read_register(12'h000);
    write_register(12'h004, 32'h0000_0808);
    read_register(12'h004);
    repeat (IdleCycles) @(negedge clk);
    checking = 1'b0;

    foreach (unknown[name]) begin
      $display("FAIL xcheck: %s unknown in %0d of %0d samples, first at %0.3f ns",
               name, unknown[name], samples, first_seen[name]);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "FAIL xcheck: %0d failures", failures);
    end
    $display("PASS xcheck: control outputs known in all %0d core cycles checked", samples);
    $finish;
  end

endmodule
