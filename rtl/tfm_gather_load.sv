module tfm_gather_load (
  input  logic             core_clk,
  input  logic             core_rst_sync_n,

  input  logic             gather_tvalid,
  output logic             gather_tready,
  input  logic [95:0]      gather_tdata,
  input  logic             gather_tlast,
  input  logic             gather_tuser,

  input  logic             load_start,
  input  logic             volume_sync,
  input  logic             load_abort,
  output logic             load_done,
  output logic             load_idle,
  output logic             gather_error,

  output logic             bank_we,
  output logic [8:0]       bank_address,
  output logic             bank_sample_valid,
  output logic [5:0][15:0] bank_sample
);

  typedef enum logic [2:0] {
    IDLE,
    SYNC,
    LOAD,
    FILL,
    DISCARD
  } load_state_t;

  typedef struct packed {
    logic        last;
    logic        user;
    logic [95:0] data;
  } beat_t;

  localparam logic [8:0] LAST_BEAT = 9'd511;
  localparam logic [8:0] LAST_WORD = 9'd510;

  load_state_t state;
  load_state_t state_next;

  // input skid buffer
  beat_t      entry_0;
  beat_t      entry_1;
  beat_t      incoming;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic       pop;
  logic       wants_beats;
  logic       ready_next;

  assign incoming.last = gather_tlast;
  assign incoming.user = gather_tuser;
  assign incoming.data = gather_tdata;

  assign push = gather_tvalid & gather_tready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (count == 2'd0 || (count == 2'd1 && pop)) begin
      if (push) begin
        entry_0 <= incoming;
      end
    end else if (pop) begin
      entry_0 <= entry_1;
    end
    if (push && count_next == 2'd2) begin
      entry_1 <= incoming;
    end
    // no beat that an aborted run takes, or holds when the abort comes, starts a volume
    if (load_abort) begin
      entry_0.user <= 1'b0;
      entry_1.user <= 1'b0;
    end
  end

  // ready is a flop, low in reset and whenever no gather is wanted
  assign wants_beats = (state_next == SYNC) || (state_next == LOAD) || (state_next == DISCARD);
  assign ready_next = wants_beats && (count_next != 2'd2);

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      gather_tready <= 1'b0;
    end else begin
      gather_tready <= ready_next;
    end
  end

  // beat consumer
  logic       head_valid;
  logic       take;
  logic       in_flight;
  logic       at_beat_0;
  logic [8:0] beat;
  logic [8:0] fill_address;
  logic       start_pending;
  logic       sync_pending;
  logic       sync_hit;
  logic       load_beat;
  logic       start_request;
  logic       sync_request;

  assign head_valid = count != 2'd0;
  // a gather is in flight from its beat 0 in the buffer on, so an abort discards it through its tlast
  assign in_flight = head_valid || (state == DISCARD) || (state == LOAD && beat != 9'd0) || (state == SYNC && !at_beat_0);
  assign start_request = load_start || start_pending;
  assign sync_request = start_pending ? sync_pending : volume_sync;

  // on an abort between gathers with the buffer empty the loader stops at once; a beat taken on that
  // edge is held without its volume start, so the next run discards its gather
  assign take = (state == SYNC || state == LOAD || state == DISCARD) && !(load_abort && !in_flight);
  assign pop = head_valid && take;

  assign sync_hit = state == SYNC && at_beat_0 && entry_0.user;
  assign load_beat = pop && !load_abort && ((state == LOAD) || sync_hit);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load_start && !load_abort) begin
          state_next = volume_sync ? SYNC : LOAD;
        end
      end
      SYNC: begin
        if (load_abort && !in_flight) begin
          state_next = IDLE;
        end else if (load_abort && pop) begin
          state_next = entry_0.last ? IDLE : DISCARD;
        end else if (load_abort) begin
          state_next = DISCARD;
        end else if (sync_hit && pop) begin
          state_next = entry_0.last ? FILL : LOAD;
        end
      end
      LOAD: begin
        if (load_abort && !in_flight) begin
          state_next = IDLE;
        end else if (load_abort && pop) begin
          state_next = entry_0.last ? IDLE : DISCARD;
        end else if (load_abort) begin
          state_next = DISCARD;
        end else if (pop && entry_0.last && beat != LAST_BEAT) begin
          state_next = FILL;
        end else if (pop && entry_0.last) begin
          state_next = IDLE;
        end else if (pop && beat == LAST_BEAT) begin
          state_next = DISCARD;
        end
      end
      FILL: begin
        if (load_abort || fill_address == LAST_WORD) begin
          state_next = IDLE;
        end
      end
      DISCARD: begin
        if (pop && entry_0.last && start_request && !load_abort) begin
          state_next = sync_request ? SYNC : LOAD;
        end else if (pop && entry_0.last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state <= IDLE;
      beat <= 9'd0;
      at_beat_0 <= 1'b1;
      fill_address <= 9'd0;
      start_pending <= 1'b0;
      sync_pending <= 1'b0;
    end else begin
      state <= state_next;

      if (state != LOAD && state_next == LOAD && !sync_hit) begin
        beat <= 9'd0;
      end else if (load_beat) begin
        beat <= (state == SYNC) ? 9'd1 : beat + 9'd1;
      end

      if (state != SYNC) begin
        at_beat_0 <= 1'b1;
      end else if (pop) begin
        at_beat_0 <= entry_0.last;
      end

      if (load_beat && entry_0.last) begin
        fill_address <= (state == SYNC) ? 9'd0 : beat;
      end else if (state == FILL) begin
        fill_address <= fill_address + 9'd1;
      end

      // a start during the discard after a missing tlast waits for its end
      if (load_abort || (state == DISCARD && state_next != DISCARD)) begin
        start_pending <= 1'b0;
      end else if (load_start && state == DISCARD) begin
        start_pending <= 1'b1;
        sync_pending <= volume_sync;
      end
    end
  end

  // samples and bank writes
  // each accumulation lane forms the neighbour pair beside its bank, so only the samples cross the macros
  logic [5:0][15:0] current;
  logic             word_write;
  logic             fill_write;

  assign current = entry_0.data;
  assign word_write = load_beat && (state == LOAD) && beat != 9'd0;
  assign fill_write = (state == FILL) && !load_abort;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      bank_we <= 1'b0;
      bank_sample_valid <= 1'b0;
    end else begin
      bank_we <= word_write || fill_write;
      bank_sample_valid <= load_beat || fill_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_beat) begin
      bank_sample <= current;
    end else if (fill_write) begin
      bank_sample <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_write) begin
      bank_address <= beat - 9'd1;
    end else if (fill_write) begin
      bank_address <= fill_address;
    end
  end

  // status pulses
  logic early_last;
  logic missing_last;
  logic full_gather;
  logic fill_end;

  assign early_last = load_beat && entry_0.last && ((state == SYNC) || beat != LAST_BEAT);
  assign missing_last = load_beat && !entry_0.last && (state == LOAD) && beat == LAST_BEAT;
  assign full_gather = load_beat && (state == LOAD) && beat == LAST_BEAT;
  assign fill_end = fill_write && fill_address == LAST_WORD;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      load_done <= 1'b0;
      gather_error <= 1'b0;
      load_idle <= 1'b1;
    end else begin
      load_done <= full_gather || fill_end;
      gather_error <= early_last || missing_last;
      load_idle <= state_next == IDLE;
    end
  end

  // a start is taken only between gathers or behind a discard
  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!load_start || state == IDLE || state == DISCARD);
    end
  end

  // beat 0 is taken at the earliest in the cycle after the start and word 0
  // is written with beat 1, so a start is followed by two cycles without a
  // bank write, on which the sequencer counts
`ifndef SYNTHESIS
  logic check_start_1;
  logic check_start_2;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      check_start_1 <= 1'b0;
      check_start_2 <= 1'b0;
    end else begin
      check_start_1 <= load_start;
      check_start_2 <= check_start_1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert (!(bank_we && (check_start_1 || check_start_2)));
    end
  end
`endif

endmodule
