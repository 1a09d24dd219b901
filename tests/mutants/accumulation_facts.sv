module accumulation_facts #(
  parameter int DONE_STAGE = 3
) (
  input logic [1:0]          state,
  input logic                config_take,
  input logic                initialize,
  input logic                gather_loading,
  input logic                gather_waiting,
  input logic                gather_accumulating,
  input logic                issue_valid,
  input logic                issue_waiting,
  input logic [5:0]          issue_voxel,
  input logic [1:0]          issue_pair,
  input logic                fetch_busy,
  input logic                lane_valid,
  input logic                lane_last,
  input logic [DONE_STAGE:1] tag_valid,
  input logic [DONE_STAGE:1] tag_last,
  input logic                acc_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;

  // the last lane request of a gather, from the fetch to acc_done
  logic [DONE_STAGE+1:0] last_at;
  logic                  fetching;
  logic                  last_in_flight;

  assign last_at = {acc_done, tag_valid & tag_last, lane_valid && lane_last};
  assign fetching = fetch_busy;
  assign last_in_flight = |last_at;

  always_comb begin
    // the fetch runs only inside an accumulation, which acc_done ends
    assert (!(fetching || last_in_flight) || gather_accumulating);
    assert (!last_in_flight || !fetching);

    // the fetch waits for the banks only before voxel 1
    assert (!issue_waiting || (!issue_valid && issue_voxel == 6'd1 && issue_pair == 2'd0));
    assert (issue_pair != 2'd3);
    for (int k = 0; k <= DONE_STAGE + 1; k++) begin
      for (int j = 0; j < k; j++) begin
        assert (!(last_at[k] && last_at[j]));
      end
    end

    // no gather before the first load of a run
    assert (!(state == IDLE) || !gather_accumulating);
    assert (!((state == RUN && config_take) || initialize)
            || !(gather_loading || gather_waiting || gather_accumulating));
  end

endmodule
