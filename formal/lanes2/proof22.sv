// The mutant 22 job at LANES = 2, where step bit 1 reaches bit 0 of the read beat and the parking macro select
module proof22 (input logic clk);

  // The miter's other inputs stay open and are free in every cycle
  gather_miter u_miter (.clk (clk));

  // At LANES = 2 the read beat is {step[2], step[1] | step[0]}. The read tags run three deep, because even beats
  // wait one more cycle in the data register, and the parking store registers the macro select in every cycle.
  always_comb begin
    step_when_active: assert (!u_miter.u_frozen.active || u_miter.u_frozen.step[1] == u_miter.u_mutant.step[1]);
    tag1_beat_when_valid: assert (!u_miter.u_frozen.tag1.valid
                                  || u_miter.u_frozen.tag1.beat[0] == u_miter.u_mutant.tag1.beat[0]);
    tag2_beat_when_valid: assert (!u_miter.u_frozen.tag2.valid
                                  || u_miter.u_frozen.tag2.beat[0] == u_miter.u_mutant.tag2.beat[0]);
    tag3_beat_when_valid: assert (!u_miter.u_frozen.tag3.valid
                                  || u_miter.u_frozen.tag3.beat[0] == u_miter.u_mutant.tag3.beat[0]);
    macro_when_pending: assert (!u_miter.u_frozen_park.read_pending
                                || u_miter.u_frozen_park.read_macro[0] == u_miter.u_mutant_park.read_macro[0]);

    // First read tag against the pending parking read
    tag1_is_pending: assert (u_miter.u_frozen.tag1.valid == u_miter.u_frozen_park.read_pending);

    // A reset loads the parking data register through the registered macro select, and the beat bus from that
    // register, so the two agree again only once a read has returned
    park_data_when_tagged: assert (!(u_miter.u_frozen.tag2.valid || u_miter.u_frozen.tag3.valid)
                                   || u_miter.u_frozen_park.park_read_data == u_miter.u_mutant_park.park_read_data);
    beat_data_when_valid: assert (!u_miter.u_frozen.beat_valid
                                  || u_miter.u_frozen.beat_data == u_miter.u_mutant.beat_data);
  end

endmodule
