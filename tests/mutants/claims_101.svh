  // the mutant holds the clear through ABORTING and FIN, and the time
  // writer's counts stay at zero while the original's count the rays that the
  // lanes still finish; both are cleared at the next start
  logic running;

  assign running = original.u_sequencer.state == RUN && !original.u_sequencer.config_take;

  always_comb begin
    if (original.u_sequencer.state == RUN) begin
      assert (mutant.u_sequencer.solver_clear == original.u_sequencer.solver_clear);
    end
    for (int half = 0; half < 2; half++) begin
      assert (mutant.u_time_writer.delay_count[half] <= original.u_time_writer.delay_count[half]);
      assert (mutant.u_time_writer.tx_count[half] <= original.u_time_writer.tx_count[half]);
      if (running) begin
        assert (mutant.u_time_writer.delay_count[half] == original.u_time_writer.delay_count[half]);
        assert (mutant.u_time_writer.tx_count[half] == original.u_time_writer.tx_count[half]);
      end
    end
  end
