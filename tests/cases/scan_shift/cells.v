// Sequential cells of the ASAP7 kit for the scan shift simulation
// Outputs change 50 ps after the clock, so that flops on gated and ungated branches of a zero-delay clock tree
// all sample before any scan input moves.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.05 ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.05 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.05 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.05 ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= #0.05 1'b1;
    else if (!SETN) QN <= #0.05 1'b0;
    else QN <= #0.05 ~D;
  end
endmodule

// Lockup latches, upsized by repair where they drive a long wire
module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q <= #0.05 D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q <= #0.05 D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q <= #0.05 D;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
