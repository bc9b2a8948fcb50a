// ----------------------------------------------------------------------
// pearl_rule_matcher.sv    Beam and PRB range match against the rules
// ----------------------------------------------------------------------

module pearl_rule_matcher
  import pearl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [RULES-1:0]    rule_enable,
  input  logic [RULES*15-1:0] rule_beam,
  input  logic [RULES*10-1:0] rule_low,
  input  logic [RULES*10-1:0] rule_high,

  input  logic                match_valid,
  input  logic [14:0]         match_beam,
  input  logic [9:0]          match_start,
  input  logic [10:0]         match_end,

  output logic                verdict_valid,
  output logic                verdict_hit,
  output logic [5:0]          verdict_rule
);

  // ----------------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------------

  // The section end comes on 11 bits from the parser, so it cannot wrap
  logic [RULES-1:0] hit_next;

  always_comb begin
    for (int n = 0; n < RULES; n++) begin
      hit_next[n] = rule_enable[n]
                  & (rule_beam[15*n +: 15] == match_beam)
                  & (match_start >= rule_low[10*n +: 10])
                  & (match_end <= 11'(rule_high[10*n +: 10]));
    end
  end

  logic             compare_valid;
  logic [RULES-1:0] hit;
  logic             hit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= match_valid;
    end
  end

  pearl_clock_gate hit_gate (
    .clk         (clk),
    .enable      (match_valid),
    .test_enable (scan_en),
    .clk_gated   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit <= hit_next;
  end

  // ----------------------------------------------------------------------
  // Lowest hitting rule
  // ----------------------------------------------------------------------

  logic [5:0] first_rule;

  always_comb begin
    first_rule = 6'd0;
    for (int n = RULES - 1; n >= 0; n--) begin
      if (hit[n]) begin
        first_rule = 6'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_hit  <= |hit;
    verdict_rule <= first_rule;
  end

endmodule
