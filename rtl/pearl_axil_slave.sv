// ----------------------------------------------------------------------
// pearl_axil_slave.sv    AXI4-Lite slave for the register map
// ----------------------------------------------------------------------

module pearl_axil_slave
  import pearl_pkg::*;
(
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        write_valid,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [1:0]  write_response,
  output logic [11:2] read_address,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_response
);

  // ----------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------

  logic        awvalid_pin;
  logic [11:2] awaddr_pin;
  logic        wvalid_pin;
  logic [31:0] wdata_pin;
  logic [3:0]  wstrb_pin;
  logic        arvalid_pin;
  logic [11:2] araddr_pin;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      awvalid_pin <= 1'b0;
      wvalid_pin  <= 1'b0;
      arvalid_pin <= 1'b0;
    end else begin
      awvalid_pin <= axil_awvalid;
      wvalid_pin  <= axil_wvalid;
      arvalid_pin <= axil_arvalid;
    end
  end

  always_ff @(posedge ctl_clk) begin
    awaddr_pin <= axil_awaddr[11:2];
    wdata_pin  <= axil_wdata;
    wstrb_pin  <= axil_wstrb;
    araddr_pin <= axil_araddr[11:2];
  end

  // ----------------------------------------------------------------------
  // Ready offers
  // ----------------------------------------------------------------------

  // Each ready is held for one cycle and then dropped for one, because the
  // valid pins are only seen one cycle after the edge that samples them.
  // The offered flags remember which edge a ready was driven at.

  logic aw_offered;
  logic w_offered;
  logic ar_offered;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_offered <= 1'b0;
      w_offered  <= 1'b0;
      ar_offered <= 1'b0;
    end else begin
      aw_offered <= axil_awready;
      w_offered  <= axil_wready;
      ar_offered <= axil_arready;
    end
  end

  // ----------------------------------------------------------------------
  // Write channel
  // ----------------------------------------------------------------------

  logic        aw_accept;
  logic        w_accept;
  logic        aw_held;
  logic        w_held;
  logic        aw_pending;
  logic        w_pending;
  logic [11:2] aw_address_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strobe_held;

  assign aw_accept  = awvalid_pin & aw_offered;
  assign w_accept   = wvalid_pin & w_offered;
  assign aw_pending = aw_held | aw_accept;
  assign w_pending  = w_held | w_accept;

  assign write_valid   = aw_pending & w_pending;
  assign write_address = aw_held ? aw_address_held : awaddr_pin;
  assign write_data    = w_held ? w_data_held : wdata_pin;
  assign write_strobe  = w_held ? w_strobe_held : wstrb_pin;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      aw_held <= aw_pending & ~write_valid;
      w_held  <= w_pending & ~write_valid;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_accept) begin
      aw_address_held <= awaddr_pin;
    end
    if (w_accept) begin
      w_data_held   <= wdata_pin;
      w_strobe_held <= wstrb_pin;
    end
  end

  // bready and rready reach the valid flops without a pin register, because
  // a registered copy would come a cycle after the response was taken.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axil_bvalid <= 1'b0;
    end else if (write_valid) begin
      axil_bvalid <= 1'b1;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (write_valid) begin
      axil_bresp <= write_response;
    end
  end

  // Write readies
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
    end else begin
      axil_awready <= ~axil_awready & ~aw_pending & ~axil_bvalid;
      axil_wready  <= ~axil_wready & ~w_pending & ~axil_bvalid;
    end
  end

  // ----------------------------------------------------------------------
  // Read channel
  // ----------------------------------------------------------------------

  logic read_accept;

  assign read_accept  = arvalid_pin & ar_offered;
  assign read_address = araddr_pin;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axil_rvalid <= 1'b0;
    end else if (read_accept) begin
      axil_rvalid <= 1'b1;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axil_rresp <= RESP_OKAY;
    end else if (read_accept) begin
      axil_rresp <= read_response;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_accept) begin
      axil_rdata <= read_data;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axil_arready <= 1'b0;
    end else begin
      axil_arready <= ~axil_arready & ~read_accept & ~axil_rvalid;
    end
  end

endmodule
