module queue_proof_invariant (
  input       clk,
  input [4:0] entry_clocks,         // clocks of the five registers below

  // ENTRY 8 NOW
  input       valid,
  input       write_pending,
  input       stage_candidate,
  input       here,
  input       partial,
  input       mutant_here,
  input       mutant_partial,

  // ENTRY 8 NEXT
  input       valid_next,
  input       write_pending_next,
  input       stage_candidate_next,
  input       here_next,
  input       partial_next,
  input       mutant_here_next,
  input       mutant_partial_next
);

  // An entry retires only with its write done, so a free entry never waits for a write. The mutant can then only
  // mark data as arrived in a free entry, and the entry's next allocation overwrites that mark.
  always @* begin
    assume (valid || !write_pending);
    assume ((here == mutant_here && partial == mutant_partial) || (!valid && !stage_candidate));

    assert (entry_clocks == {5{clk}});
    assert (valid_next || !write_pending_next);
    assert ((here_next == mutant_here_next && partial_next == mutant_partial_next)
            || (!valid_next && !stage_candidate_next));
  end

endmodule
