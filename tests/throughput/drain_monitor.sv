module drain_monitor (
  input logic core_clk,
  input logic drain_start,
  input logic voxel_tvalid,
  input logic voxel_tready,
  input logic voxel_tlast
);

  longint cycle = 0;
  longint started = 0;
  longint first_beat = 0;
  int     beats = 0;
  int     packet = 0;
  logic   waiting = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (drain_start) begin
      started <= cycle;
      beats <= 0;
      waiting <= 1'b1;
    end else if (waiting && voxel_tvalid) begin
      $display("FIGURE first_beat_cycles %0d packet %0d", cycle - started, packet);
      waiting <= 1'b0;
    end
    if (voxel_tvalid && voxel_tready) begin
      if (beats == 0) begin
        first_beat <= cycle;
      end
      beats <= beats + 1;
      if (voxel_tlast) begin
        $display("FIGURE drain_cycles %0d packet %0d, %0d beats, %.2f cycles a voxel from the first beat",
                 cycle - started + 1, packet, beats + 1, real'(cycle - first_beat) / real'(beats));
        packet <= packet + 1;
      end
    end
  end

endmodule

bind tfm_voxel_drain drain_monitor u_drain_monitor (.*);
