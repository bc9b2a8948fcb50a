// ----------------------------------------------------------------------
// pearl_regs.sv    Register map, rule bank and status
// ----------------------------------------------------------------------

module pearl_regs
  import pearl_pkg::*;
(
  input  logic                          ctl_clk,
  input  logic                          ctl_rst_n,
  input  logic                          scan_en,

  input  logic                          write_valid,
  input  logic [11:2]                   write_address,
  input  logic [31:0]                   write_data,
  input  logic [3:0]                    write_strobe,
  output logic [1:0]                    write_response,
  input  logic [11:2]                   read_address,
  output logic [31:0]                   read_data,
  output logic [1:0]                    read_response,

  input  logic                          rst_n,
  input  logic                          west_link_up,
  input  logic                          east_link_up,
  input  logic [COUNTERS*32-1:0]        counts,

  output logic [4:0]                    width_west,
  output logic [4:0]                    width_east,
  output logic [RULES-1:0]              rule_enable,
  output logic [RULES*BEAM_BITS-1:0]    rule_beam,
  output logic [RULES*PRB_BITS-1:0]     rule_low,
  output logic [RULES*PRB_BITS-1:0]     rule_high
);

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_ID,
    KIND_WIDTH,
    KIND_STATUS,
    KIND_COUNTER,
    KIND_RULE
  } kind_t;

  function automatic kind_t decode(input logic [11:2] address);
    kind_t kind;
    kind = KIND_NONE;
    if (address[11:2] == 10'h000) begin
      kind = KIND_ID;
    end
    if (address[11:2] == 10'h001) begin
      kind = KIND_WIDTH;
    end
    if (address[11:2] == 10'h002) begin
      kind = KIND_STATUS;
    end
    if ((address[11:6] == 6'h01) && (address[4:2] < 3'd6)) begin
      kind = KIND_COUNTER;
    end
    if ((address[11:3] >= 9'h020) && (address[11:3] < 9'(32 + RULES))) begin
      kind = KIND_RULE;
    end
    return kind;
  endfunction

  kind_t       write_kind;
  kind_t       read_kind;
  logic [5:0]  write_rule;
  logic [5:0]  read_rule;
  logic [3:0]  read_counter;

  assign write_kind   = decode(write_address);
  assign read_kind    = decode(read_address);
  assign write_rule   = write_address[8:3] - 6'd32;
  assign read_rule    = read_address[8:3] - 6'd32;
  assign read_counter = read_address[5] ? 4'd6 + {1'b0, read_address[4:2]} : {1'b0, read_address[4:2]};

  // ----------------------------------------------------------------------
  // WIDTH
  // ----------------------------------------------------------------------

  logic [4:0] width_west_next;
  logic [4:0] width_east_next;
  logic       width_legal;

  assign width_west_next = write_strobe[0] ? write_data[4:0] : width_west;
  assign width_east_next = write_strobe[1] ? write_data[12:8] : width_east;
  assign width_legal     = (width_west_next >= 5'(WIDTH_MIN)) && (width_west_next <= 5'(WIDTH_MAX))
                        && (width_east_next >= 5'(WIDTH_MIN)) && (width_east_next <= 5'(WIDTH_MAX));

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      width_west <= 5'(WIDTH_DEFAULT);
      width_east <= 5'(WIDTH_DEFAULT);
    end else if (write_valid && (write_kind == KIND_WIDTH) && width_legal) begin
      width_west <= width_west_next;
      width_east <= width_east_next;
    end
  end

  // ----------------------------------------------------------------------
  // Write response
  // ----------------------------------------------------------------------

  always_comb begin
    case (write_kind)
      KIND_RULE    : write_response = RESP_OKAY;
      KIND_WIDTH   : write_response = width_legal ? RESP_OKAY : RESP_SLVERR;
      KIND_ID      : write_response = RESP_SLVERR;
      KIND_STATUS  : write_response = RESP_SLVERR;
      KIND_COUNTER : write_response = RESP_SLVERR;
      default      : write_response = RESP_DECERR;
    endcase
  end

  // ----------------------------------------------------------------------
  // Rule bank
  // ----------------------------------------------------------------------

  // The gate also opens during ctl_rst_n, because the rule flops take their
  // synchronous reset through the gated clock.

  for (genvar n = 0; n < RULES; n++) begin : g_rule
    logic                 rule_select;
    logic                 write_match;
    logic                 write_range;
    logic                 rule_clk;
    logic                 enable;
    logic [BEAM_BITS-1:0] beam;
    logic [PRB_BITS-1:0]  low;
    logic [PRB_BITS-1:0]  high;

    assign rule_select = write_valid && (write_kind == KIND_RULE) && (write_rule == 6'(n));
    assign write_match = rule_select && !write_address[2];
    assign write_range = rule_select && write_address[2];

    pearl_clock_gate u_rule_gate (
      .clk         (ctl_clk),
      .enable      (rule_select | ~ctl_rst_n),
      .test_enable (scan_en),
      .clk_gated   (rule_clk)
    );

    always_ff @(posedge rule_clk) begin
      if (!ctl_rst_n) begin
        enable <= 1'b0;
        beam   <= '0;
        low    <= '0;
        high   <= '0;
      end else begin
        if (write_match && write_strobe[0]) begin
          beam[7:0] <= write_data[7:0];
        end
        if (write_match && write_strobe[1]) begin
          beam[14:8] <= write_data[14:8];
        end
        if (write_match && write_strobe[3]) begin
          enable <= write_data[31];
        end
        if (write_range && write_strobe[0]) begin
          low[7:0] <= write_data[7:0];
        end
        if (write_range && write_strobe[1]) begin
          low[9:8] <= write_data[9:8];
        end
        if (write_range && write_strobe[2]) begin
          high[7:0] <= write_data[23:16];
        end
        if (write_range && write_strobe[3]) begin
          high[9:8] <= write_data[25:24];
        end
      end
    end

    assign rule_enable[n]                      = enable;
    assign rule_beam[n*BEAM_BITS +: BEAM_BITS] = beam;
    assign rule_low[n*PRB_BITS +: PRB_BITS]    = low;
    assign rule_high[n*PRB_BITS +: PRB_BITS]   = high;
  end

  // ----------------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------------

  // The link pins are sampled here as well, so that STATUS shows them while
  // the core reset holds the ring input registers.
  logic        core_reset;
  logic        west_link;
  logic        east_link;
  logic [31:0] status;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      core_reset <= 1'b0;
      west_link  <= 1'b0;
      east_link  <= 1'b0;
    end else begin
      core_reset <= ~rst_n;
      west_link  <= west_link_up;
      east_link  <= east_link_up;
    end
  end

  assign status = {27'd0,
                   core_reset,
                   ~west_link & east_link,
                   ~east_link & west_link,
                   east_link,
                   west_link};

  // ----------------------------------------------------------------------
  // Read mux
  // ----------------------------------------------------------------------

  logic [31:0] rule_word;
  logic [31:0] counter_word;

  always_comb begin
    rule_word = '0;
    for (int n = 0; n < RULES; n++) begin
      if (read_rule == 6'(n)) begin
        if (read_address[2]) begin
          rule_word[25:16] = rule_high[n*PRB_BITS +: PRB_BITS];
          rule_word[9:0]   = rule_low[n*PRB_BITS +: PRB_BITS];
        end else begin
          rule_word[31]    = rule_enable[n];
          rule_word[14:0]  = rule_beam[n*BEAM_BITS +: BEAM_BITS];
        end
      end
    end
  end

  // Counters are read straight from the core clock domain into the read
  // data register, so a read returns the count at the edge after it is
  // accepted.
  always_comb begin
    counter_word = '0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (read_counter == 4'(c)) begin
        counter_word = counts[c*32 +: 32];
      end
    end
  end

  always_comb begin
    read_response = RESP_OKAY;
    case (read_kind)
      KIND_ID      : read_data = REGISTER_ID;
      KIND_WIDTH   : read_data = {19'd0, width_east, 3'd0, width_west};
      KIND_STATUS  : read_data = status;
      KIND_COUNTER : read_data = counter_word;
      KIND_RULE    : read_data = rule_word;
      default      : begin
        read_data     = '0;
        read_response = RESP_DECERR;
      end
    endcase
  end

endmodule
