// Mutant 22 against the frozen gather: the miter and the relations of the bits the mutation changes
module proof22 (input logic clk);

  // The miter's other inputs stay open and are free in every cycle
  gather_miter u_miter (.clk (clk));

  // Step bit 1 and the read beat it drives count only while the engine or its tag is active
  always_comb begin
    step_when_active: assert (!u_miter.u_frozen.active || u_miter.u_frozen.step[1] == u_miter.u_mutant.step[1]);
    tag1_beat_when_valid: assert (!u_miter.u_frozen.tag1.valid
                                  || u_miter.u_frozen.tag1.beat[1] == u_miter.u_mutant.tag1.beat[1]);
    tag2_beat_when_valid: assert (!u_miter.u_frozen.tag2.valid
                                  || u_miter.u_frozen.tag2.beat[1] == u_miter.u_mutant.tag2.beat[1]);
  end

endmodule
