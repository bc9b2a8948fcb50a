// ----------------------------------------------------------------------
// pearl_drop_fifo.sv    Eight-record FIFO for the local drop port
// ----------------------------------------------------------------------

module pearl_drop_fifo
  import pearl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic [RECORD_BITS-1:0] write_data,
  input  logic [2:0]             write_kind,
  input  logic [5:0]             write_rule,
  output logic [3:0]             free,

  output logic                   drop_valid,
  input  logic                   drop_ready,
  output logic [RECORD_BITS-1:0] drop_data,
  output logic [TAG_BITS-1:0]    drop_tag
);

  // Seven stored records and the output register make the eight
  localparam int STORE    = 7;
  localparam int CAPACITY = STORE + 1;

  // ----------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------

  logic [RECORD_BITS-1:0] store_data [STORE];
  logic [8:0]             store_tag  [STORE];
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             stored;
  logic [2:0]             stored_next;
  logic                   drop_valid_next;
  logic                   backlog;
  logic                   refill;
  logic                   take;
  logic                   popped;

  // drop_ready arrives late in the cycle from the pin, so the load enable is
  // one AND-OR gate on it with both other terms taken from flops.
  assign popped = drop_valid & drop_ready;
  assign take   = refill | (backlog & drop_ready);

  assign stored_next     = stored + 3'(write_valid) - 3'(take);
  assign drop_valid_next = take | (drop_valid & ~drop_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      stored        <= 3'd0;
      backlog       <= 1'b0;
      refill        <= 1'b0;
      free          <= 4'(CAPACITY);
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer == 3'(STORE - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer == 3'(STORE - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      stored  <= stored_next;
      backlog <= stored_next != 3'd0;
      refill  <= (stored_next != 3'd0) & ~drop_valid_next;
      free    <= free - 4'(write_valid) + 4'(popped);
    end
  end

  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic entry_clk;

    pearl_clock_gate data_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    logic [RECORD_BITS-1:0] entry_data;
    logic [8:0]             entry_tag;

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
      entry_tag  <= {write_kind, write_rule};
    end

    assign store_data[entry] = entry_data;
    assign store_tag[entry]  = entry_tag;
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  logic [8:0] output_tag;
  logic       output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop_valid_next;
    end
  end

  // Head entry
  logic [RECORD_BITS-1:0] head_data;
  logic [8:0]             head_tag;

  always_comb begin
    head_data = '0;
    head_tag  = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      if (read_pointer == 3'(entry)) begin
        head_data = store_data[entry];
        head_tag  = store_tag[entry];
      end
    end
  end

  pearl_clock_gate output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_gated   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drop_data  <= head_data;
    output_tag <= head_tag;
  end

  // Tag bits other than the record kind and the rule index are zero
  assign drop_tag = {output_tag[8:6], 23'd0, output_tag[5:0]};

endmodule
