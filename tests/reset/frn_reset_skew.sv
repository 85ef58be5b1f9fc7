// Reset flip-flops of the kit with a skewed reset tree, for netlist simulation
`timescale 1ns/1ps

package frn_reset_skew;

  // Every flop draws its own delay in [0, max_delay) from its instance name and the seed.
  int unsigned seed = 0;
  real         max_delay = 0.0;
  int          flops = 0;

  function automatic int unsigned name_hash(string name);
    int unsigned hash = 32'h811c_9dc5;
    foreach (name[i])
      hash = (hash ^ name[i]) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic real draw(int unsigned name);
    int unsigned mixed = name ^ (seed * 32'h9e37_79b9);
    mixed = (mixed ^ (mixed >> 16)) * 32'h85eb_ca6b;
    mixed = (mixed ^ (mixed >> 13)) * 32'hc2b2_ae35;
    mixed = mixed ^ (mixed >> 16);
    return max_delay * mixed / 4294967296.0;
  endfunction

endpackage

// Only the assertion of RESET_B is delayed. Release stays immediate because it is synchronous
// in this design, and recovery to the clock is the timing analysis's concern.
module frn_reset_skew_flop (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  int unsigned name;
  int unsigned falls = 0;
  int unsigned landed = 0;
  reg          cleared = 1'bx;

  initial begin
    name = frn_reset_skew::name_hash($sformatf("%m"));
    frn_reset_skew::flops++;
  end

  // reset as this flop sees it
  always @(RESET_B)
    if (RESET_B === 1'b1) begin
      falls++;
      cleared = 1'b0;
    end else if (RESET_B === 1'b0) begin
      falls++;
      landed <= #(frn_reset_skew::draw(name)) falls;
    end else begin
      falls++;
      cleared = 1'bx;
    end

  // A release in the meantime makes a pending assertion stale.
  always @(landed)
    if (landed == falls && RESET_B === 1'b0)
      cleared = 1'b1;

  always @(posedge CLK)
    if (cleared === 1'b0)
      Q <= D;
    else if (cleared === 1'b1)
      Q <= 1'b0;
    else if (!(D === 1'b0 && Q === 1'b0))
      Q <= 1'bx;

  always @(cleared)
    if (cleared === 1'b1)
      Q <= 1'b0;
    else if (cleared !== 1'b0 && Q !== 1'b0)
      Q <= 1'bx;

endmodule

module sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

// scan flops, as the layout stitches them
module sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
endmodule

module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
endmodule

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  frn_reset_skew_flop flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule
