  // the mutant frees transmit halves early, and never holds one that the
  // original has free
  always_comb begin
    assert ((mutant.u_sequencer.tx_free & original.u_sequencer.tx_free) == original.u_sequencer.tx_free);
  end
