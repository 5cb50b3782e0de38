// Four-state cell models for the reset check

`timescale 1ns/1ps

// ASAP7 integrated clock gate
module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg open;

  // Hold the latch unknown when the clock itself is unknown and the enable would change it
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open = ENA | SE;
    end else if (CLK !== 1'b1 && open !== (ENA | SE)) begin
      open = 1'bx;
    end
  end

  assign GCLK = CLK & open;

endmodule

// Rising-edge register for every generic flop
module xreset_register #(
  parameter WIDTH = 1,
  // Written by Yosys on every register, and always 1 because the netlist script rejects falling edges
  parameter CLK_POLARITY = 1'b1
) (
  input                  CLK,
  input      [WIDTH-1:0] D,
  output reg [WIDTH-1:0] Q
);

  // Start the clock history low, because a clock that rests at its initial value gives no event
  reg last_clock = 1'b0;

  // Treat an edge to or from an unknown clock as a possible capture, so a register behind an
  // unknown gate keeps only the bits where D already equals it. A plain posedge would load D, and
  // a gate that is not forced open during a reset would then pass unseen.
  always @(CLK) begin
    if (last_clock === 1'b0 && CLK === 1'b1) begin
      Q <= D;
    end else if (last_clock !== 1'b1 && CLK !== 1'b0 && last_clock !== CLK) begin
      Q <= Q ^ ((Q ^ D) & {WIDTH{1'bx}});
    end
    last_clock = CLK;
  end

endmodule
