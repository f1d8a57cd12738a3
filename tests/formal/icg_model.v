// Clock gate cell for formal runs
//
// Formal use only. formalff -declockgate recognizes an enable register on
// the gated edge and rewrites every flip-flop behind the gate into an enable
// flip-flop of CLK with ENA | SE as the enable, which is what the latch-based
// cell does at each rising edge when ENA is settled before it. The
// glitch that this model would show in simulation never reaches the proof.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_q;

  always @(posedge CLK) enable_q <= ENA | SE;

  assign GCLK = CLK & enable_q;

endmodule
