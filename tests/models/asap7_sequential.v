// ASAP7 scan flop and clock gate models
`timescale 1ns/1ps

// Scan flop
// The state changes 10 ps after the edge. Flops behind clock gates and clock
// tree buffers see their edge a few delta cycles later than others, and with a
// zero-delay output they would capture data of the same edge. The clock is
// taken as low before time 0, as the benches drive it.
module asap7_scan_flop (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  reg state;
  reg clock_before = 1'b0;
  wire selected = SE ? SI : D;

  // Capture on a rising edge, and lose the state on an unknown one
  always @(CLK) begin
    if (clock_before === 1'b0 && CLK === 1'b1) begin
      state <= #0.01 selected;
    end else if (clock_before !== 1'b1 && CLK !== 1'b0 && clock_before !== CLK && state !== selected) begin
      state <= #0.01 1'bx;
    end
    clock_before = CLK;
  end

  assign QN = ~state;

endmodule

// Clock gate with test enable
// The enable latch is open while the clock is low. It is an always_latch so
// that it also settles at time 0, where a plain event list can miss the
// first value of scan_en.
module asap7_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable;

  // Follow the enables while the clock is low
  always_latch begin
    if (CLK === 1'b0) begin
      enable = ENA | SE;
    end else if (CLK !== 1'b1 && enable !== (ENA | SE)) begin
      enable = 1'bx;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// Library cell names
module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop core (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

// Plain flops, as the spare cells use, with the scan input held off
module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_scan_flop core (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_scan_flop core (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_scan_flop core (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate core (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
