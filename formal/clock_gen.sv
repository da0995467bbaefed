// Top of the invariant job for mutant 25: the clock turns over in every step of the solver, as the block's clock
// does, so that k steps of the induction cover k/2 cycles and no step repeats the state before it.
module clock_gen (output reg clk);
  always @($global_clock) clk <= !clk;
endmodule

module proof25_top;
  wire clk;

  clock_gen u_clock (.clk (clk));
  proof25 u_proof (.clk (clk));
endmodule
