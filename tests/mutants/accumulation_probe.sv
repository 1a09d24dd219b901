// the signals come from the instances named original and
// original_accumulation in the module around this one
`include "fetch_stages.svh"

module accumulation_probe #(
  parameter int DONE_STAGE = 3
) ();

  accumulation_facts #(
    .DONE_STAGE (DONE_STAGE)
  ) facts (
    .state               (original.u_sequencer.state),
    .config_take         (original.u_sequencer.config_take),
    .initialize          (original.u_sequencer.initialize),
    .gather_loading      (original.u_sequencer.gather_loading),
    .gather_waiting      (original.u_sequencer.gather_waiting),
    .gather_accumulating (original.u_sequencer.gather_accumulating),
    .issue_valid         (original_accumulation.u_delay_fetch.issue_valid),
    .issue_waiting       (original_accumulation.u_delay_fetch.issue_waiting),
    .issue_voxel         (original_accumulation.u_delay_fetch.issue_voxel),
    .issue_pair          (original_accumulation.u_delay_fetch.issue_pair),
    .fetch_busy          (`FETCH_BUSY(original_accumulation.u_delay_fetch)),
    .lane_valid          (original_accumulation.lane_valid),
    .lane_last           (original_accumulation.lane_last),
    .tag_valid           (original_accumulation.u_adder_tree.tag_valid[DONE_STAGE:1]),
    .tag_last            (original_accumulation.u_adder_tree.tag_last[DONE_STAGE:1]),
    .acc_done            (original_accumulation.acc_done)
  );

endmodule
