// ----------------------------------------------------------------------
// seq_cells.v    Zero-delay models of the sequential ASAP7 cells
// ----------------------------------------------------------------------

// The kit's own models build these cells from primitive tables whose
// outputs change in the active region. Flops here update by
// non-blocking assignment instead, so that a flop behind a deeper
// branch of a buffered clock tree still samples the value from before
// the edge. The names carry the RVT suffix and are renamed per Vt.

`timescale 1ns/1ps

// ----------------------------------------------------------------------
// Flip-flops
// ----------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

// ----------------------------------------------------------------------
// Scan flip-flops
// ----------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// ----------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule
