// ----------------------------------------------------------------------
// pearl_counters.sv    Section event counters
// ----------------------------------------------------------------------

module pearl_counters
  import pearl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ctl_rst_n,
  input  logic [2*EVENT_BITS-1:0]   events,
  output logic [COUNTERS*32-1:0]    counts
);

  // Event sources of each kind, in the order of the counters
  function automatic int sources(input int kind);
    case (kind)
      3       : return TX_SOURCES;
      4       : return DISCARD_SOURCES;
      5       : return SHORT_SOURCES;
      default : return 1;
    endcase
  endfunction

  function automatic int offset(input int kind);
    int bits;
    bits = 0;
    for (int earlier = 0; earlier < kind; earlier++) begin
      bits = bits + sources(earlier);
    end
    return bits;
  endfunction

  // ctl_rst_n is sampled on clk directly, because ctl_clk rises with clk.
  logic clear;

  assign clear = ~rst_n | ~ctl_rst_n;

  // Event pulses are registered once, because their sources lie across the
  // whole block.
  logic [2*EVENT_BITS-1:0] pulses;

  always_ff @(posedge clk) begin
    if (clear) begin
      pulses <= '0;
    end else begin
      pulses <= events;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    localparam int KIND  = c % EVENT_KINDS;
    localparam int FIRST = (c / EVENT_KINDS) * EVENT_BITS + offset(KIND);

    logic [3:0] increment;

    always_comb begin
      increment = '0;
      for (int source = 0; source < sources(KIND); source++) begin
        increment = increment + {3'd0, pulses[FIRST + source]};
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        counts[c*32 +: 32] <= '0;
      end else begin
        counts[c*32 +: 32] <= counts[c*32 +: 32] + {28'd0, increment};
      end
    end
  end

endmodule
