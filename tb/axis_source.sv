module axis_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tvalid,
  input  logic        tready,
  output logic [95:0] tdata,
  output logic        tlast,
  output logic        tuser
);

  typedef struct {
    int index;
    int beats;
    int last;
    int user_beat;
    int stray_beat;
  } gather_t;

  gather_t     gathers[$];
  gather_t     current;
  logic        active;
  logic [31:0] state;
  int          beat;

  // stream controls, set by the test
  logic [31:0] seed;
  int          shift;
  int          gap_percent;
  logic        pause;
  logic        hold;
  logic        hold_through_reset;

  // progress
  longint      accepted;
  int          gathers_done;
  int          beats_in_reset;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = 1'b0;
    active = 1'b0;
    beat = 0;
    state = 1;
    seed = 0;
    shift = 0;
    gap_percent = 0;
    pause = 1'b0;
    hold = 1'b0;
    hold_through_reset = 1'b0;
    accepted = 0;
    gathers_done = 0;
    beats_in_reset = 0;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] gather_seed(input int index);
    logic [31:0] start;
    start = seed ^ (32'(index) * 32'h9E3779B9);
    return start == 0 ? 32'd1 : start;
  endfunction

  task automatic add(input int index, input int beats, input int last, input int user_beat,
                     input int stray_beat);
    gather_t gather;
    gather.index = index;
    gather.beats = beats;
    gather.last = last;
    gather.user_beat = user_beat;
    gather.stray_beat = stray_beat;
    gathers.push_back(gather);
  endtask

  task automatic add_plain(input int index, input logic user);
    add(index, 512, 511, user ? 0 : -1, -1);
  endtask

  task automatic flush();
    gathers.delete();
    active = 1'b0;
    tvalid <= 1'b0;
    tlast <= 1'b0;
    tuser <= 1'b0;
  endtask

  function automatic logic idle();
    return !active && gathers.size() == 0 && !tvalid;
  endfunction

  function automatic logic mid_gather();
    return active && beat > 0;
  endfunction

  task automatic present();
    logic [95:0] data;
    for (int r = 0; r < 6; r++) begin
      state = xorshift(state);
      data[16*r +: 16] = 16'($signed(state[31:16]) >>> shift);
    end
    tdata <= data;
    tlast <= beat == current.last;
    tuser <= beat == current.user_beat || beat == current.stray_beat;
    tvalid <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (!rst_n && !hold_through_reset) begin
      flush();
    end else begin
      if (tvalid && tready) begin
        accepted++;
        if (!rst_n) beats_in_reset++;
        beat++;
        if (beat == current.beats) begin
          active = 1'b0;
          gathers_done++;
        end
      end
      if (!tvalid || tready) begin
        if (!active && gathers.size() > 0 && !pause) begin
          current = gathers.pop_front();
          active = 1'b1;
          beat = 0;
          state = gather_seed(current.index);
        end
        // pause stops at the next gather boundary, hold at the next beat
        if (active && !hold && $urandom_range(99) >= gap_percent)
          present();
        else
          tvalid <= 1'b0;
      end
    end
  end

endmodule
