// ----------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    Chains      = 16;
  localparam int    PrefixBits  = 16;
  localparam int    WalkBits    = 128;
  localparam int    ExtraBits   = 320;
  localparam real   ShiftPeriod = 10.0;

  logic               clk = 1'b0;
  logic               ctl_clk = 1'b0;
  logic               scan_en = 1'b1;
  logic [Chains-1:0]  scan_in = '0;
  wire  [Chains-1:0]  scan_out;

  int                 length [Chains];
  bit                 inversion [Chains];
  bit                 stream [Chains][];
  int                 compared [Chains];
  int                 mismatches [Chains];
  int                 first_mismatch [Chains];
  int                 shifts;

  // Functional inputs are left open, so the shift must not depend on
  // them. Both clocks run at the shift period in phase.
  pearlite dut (
    .clk       (clk),
    .ctl_clk   (ctl_clk),
    .rst_n     (1'b0),
    .ctl_rst_n (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------
  // Chain table
  // ----------------------------------------------------------------------

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    odd;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan_shift: no +chains= table given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan_shift: cannot open %s", path);
    end
    for (int row = 0; row < Chains; row++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, odd) != 3 || chain != row || flops < 1) begin
        $fatal(1, "FAIL scan_shift: bad row %0d in %s", row, path);
      end
      length[row] = flops;
      inversion[row] = odd[0];
    end
    $fclose(file);
  endtask

  // ----------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------

  // Each chain gets a prefix holding its number, a walking one and a
  // walking zero, then a pseudo-random tail seeded by its number.
  task automatic build_streams();
    int longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    shifts = longest + PrefixBits + WalkBits + ExtraBits;

    for (int chain = 0; chain < Chains; chain++) begin
      logic [15:0] prefix;
      logic [15:0] lfsr;

      prefix = {4'b1010, 4'(chain), 4'b0110, ~4'(chain)};
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      stream[chain] = new[shifts];
      for (int index = 0; index < shifts; index++) begin
        if (index < PrefixBits) begin
          stream[chain][index] = prefix[PrefixBits - 1 - index];
        end else if (index < PrefixBits + WalkBits / 2) begin
          stream[chain][index] = ((index - PrefixBits) % 8) == ((index - PrefixBits) / 8) % 8;
        end else if (index < PrefixBits + WalkBits) begin
          stream[chain][index] = ((index - PrefixBits) % 8) != ((index - PrefixBits) / 8) % 8;
        end else begin
          stream[chain][index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  always #(ShiftPeriod / 2.0) begin
    clk = ~clk;
    ctl_clk = ~ctl_clk;
  end

  initial begin
    read_table();
    build_streams();
    for (int chain = 0; chain < Chains; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Bit s enters at edge s + 1, so the sample taken before edge s + 1
    // shows the bit that entered length edges earlier.
    for (int step = 0; step < shifts; step++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = stream[chain][step];
      end
      #(ShiftPeriod / 2.0 - 1.0);
      for (int chain = 0; chain < Chains; chain++) begin
        if (step >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[chain][step - length[chain]] ^ inversion[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = step;
          end
        end
      end
      @(negedge clk);
    end

    report();
  end

  // ----------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------

  task automatic report();
    int failed = 0;
    int flops = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      flops += length[chain];
      if (mismatches[chain] != 0 || compared[chain] < PrefixBits + WalkBits) begin
        failed++;
        $display("FAIL chain %2d: %0d flops, inversion %0d, %0d of %0d bits wrong, first at shift %0d",
                 chain, length[chain], inversion[chain], mismatches[chain], compared[chain],
                 first_mismatch[chain]);
      end else begin
        $display("PASS chain %2d: %0d flops, inversion %0d, %0d bits", chain, length[chain],
                 inversion[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL scan_shift: %0d of %0d chains", failed, Chains);
    end
    $display("PASS scan_shift: %0d chains, %0d flops, %0d shifts", Chains, flops, shifts);
    $finish;
  endtask

endmodule
